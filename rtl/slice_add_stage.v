module slice_add_stage (
    input  wire [2:0]   opcode,
    input  wire [109:0] operand,
    input  wire [109:0] old_pair,
    input  wire         uncorrectable,
    output wire [109:0] new_pair,
    output wire         new_uncorrectable,
    output wire         saturated,
    output wire [109:0] response_pair
);

    wire         operation_add;
    wire         operation_read;
    wire         operation_write;
    wire         returns_old;
    wire [45:0]  packet_sum;
    wire [63:0]  byte_sum;
    wire         packet_saturated;
    wire         byte_saturated;

    // opcode decode
    assign operation_add = opcode == 3'd0 || opcode == 3'd1;
    assign operation_read = opcode == 3'd2;
    assign operation_write = opcode == 3'd4;
    assign returns_old = opcode == 3'd1 || opcode == 3'd2 || opcode == 3'd3;

    slice_saturating_adder #(
        .WIDTH (46)
    ) u_packet_adder (
        .augend    (old_pair[45:0]),
        .addend    (operand[45:0]),
        .sum       (packet_sum),
        .saturated (packet_saturated)
    );

    slice_saturating_adder #(
        .WIDTH (64)
    ) u_byte_adder (
        .augend    (old_pair[109:46]),
        .addend    (operand[109:46]),
        .sum       (byte_sum),
        .saturated (byte_saturated)
    );

    // new pair and response
    assign new_pair = ({110{operation_add}} & {byte_sum, packet_sum}) | ({110{operation_read}} & old_pair) | ({110{operation_write}} & operand);
    assign new_uncorrectable = uncorrectable & ~operation_write;
    assign saturated = operation_add & ~uncorrectable & (packet_saturated | byte_saturated);
    assign response_pair = {110{returns_old & ~uncorrectable}} & old_pair;

endmodule
