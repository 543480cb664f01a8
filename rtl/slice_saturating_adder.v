module slice_saturating_adder #(
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0] augend,
    input  wire [WIDTH-1:0] addend,
    output wire [WIDTH-1:0] sum,
    output wire             saturated
);

    localparam LEVELS = (WIDTH > 64) ? 7 : (WIDTH > 32) ? 6 : (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : 2;

    reg [WIDTH-1:0] group_generate;
    reg [WIDTH-1:0] group_propagate;
    wire [WIDTH-1:0] half_sum;
    wire [WIDTH-1:0] carry;

    assign half_sum = augend ^ addend;

    // Kogge-Stone prefix tree. After level l every position holds the
    // generate and propagate of the 2^l bits ending at it, so the last level
    // holds the carry out of each bit.
    integer level;
    always @* begin
        group_generate = augend & addend;
        group_propagate = half_sum;
        for (level = 0; level < LEVELS; level = level + 1) begin
            group_generate = group_generate | (group_propagate & (group_generate << (1 << level)));
            group_propagate = group_propagate & (group_propagate << (1 << level));
        end
    end

    assign carry = {group_generate[WIDTH-2:0], 1'b0};
    assign saturated = group_generate[WIDTH-1];
    assign sum = (half_sum ^ carry) | {WIDTH{saturated}};

endmodule
