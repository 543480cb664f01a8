module engine_response_merge #(
    parameter DEPTH = 8,
    parameter POINTER_BITS = 3
) (
    input  wire                      clk,
    input  wire                      reset_n,
    input  wire                      pcs_ready,
    input  wire [1:0]                pcs_rsp_credit,
    input  wire [2:0]                head_slice0,
    input  wire [2:0]                head_slice1,
    input  wire [1:0]                head_valid,
    input  wire [8*DEPTH*117-1:0]    fifo_entries,
    input  wire [8*POINTER_BITS-1:0] fifo_read_pointers,
    input  wire [7:0]                fifo_has_one,
    input  wire [7:0]                fifo_has_two,
    output wire [15:0]               fifo_pop_counts,
    output wire [1:0]                take,
    output reg  [116:0]              lane0_data,
    output reg  [116:0]              lane1_data
);

    localparam SLICES = 8;
    localparam WIDTH = 117;

    // pcs response credits
    reg  [1:0] credit_in;
    reg  [5:0] credits;
    wire [5:0] granted_count;
    wire [5:0] taken_count;

    always @(posedge clk) begin
        if (!reset_n)
            credit_in <= 2'b00;
        else
            credit_in <= pcs_rsp_credit & {2{pcs_ready}};
    end

    assign granted_count = {5'd0, credit_in[0]} + {5'd0, credit_in[1]};
    assign taken_count = {5'd0, take[0]} + {5'd0, take[1]};

    always @(posedge clk) begin
        if (!reset_n || !pcs_ready)
            credits <= 6'd0;
        else
            credits <= credits + granted_count - taken_count;
    end

    // pop in request order
    wire same_slice;
    wire lane1_ready;

    assign same_slice = head_slice0 == head_slice1;
    assign lane1_ready = same_slice ? fifo_has_two[head_slice0] : fifo_has_one[head_slice1];

    assign take[0] = head_valid[0] & fifo_has_one[head_slice0] & (credits != 6'd0);
    assign take[1] = take[0] & head_valid[1] & lane1_ready & (credits > 6'd1);

    // entry selects
    wire [SLICES*DEPTH-1:0] select0;
    wire [SLICES*DEPTH-1:0] select1;

    genvar slice;
    genvar slot;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : fifo_select
            wire [POINTER_BITS-1:0] first;
            wire [POINTER_BITS-1:0] second;

            assign first = fifo_read_pointers[POINTER_BITS*slice +: POINTER_BITS];
            assign second = first + {{(POINTER_BITS-1){1'b0}}, head_slice0 == slice};
            assign fifo_pop_counts[2*slice +: 2] = {1'b0, take[0] & (head_slice0 == slice)} + {1'b0, take[1] & (head_slice1 == slice)};

            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
                assign select0[DEPTH*slice + slot] = (head_slice0 == slice) & (first == slot);
                assign select1[DEPTH*slice + slot] = (head_slice1 == slice) & (second == slot);
            end
        end
    endgenerate

    // lane data
    integer index;

    always @(*) begin
        lane0_data = {WIDTH{1'b0}};
        lane1_data = {WIDTH{1'b0}};
        for (index = 0; index < SLICES * DEPTH; index = index + 1) begin
            lane0_data = lane0_data | (fifo_entries[index*WIDTH +: WIDTH] & {WIDTH{select0[index]}});
            lane1_data = lane1_data | (fifo_entries[index*WIDTH +: WIDTH] & {WIDTH{select1[index]}});
        end
    end

endmodule
