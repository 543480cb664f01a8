module engine_response_merge #(
    parameter DEPTH = 8
) (
    input  wire                      clk,
    input  wire                      reset_n,
    input  wire                      pcs_ready,
    input  wire [1:0]                pcs_rsp_credit,
    input  wire [7:0]                head_select0,
    input  wire [7:0]                head_select1,
    input  wire [7:0]                head_select0_next,
    input  wire [7:0]                head_select1_next,
    input  wire [1:0]                head_valid,
    input  wire [8*DEPTH*117-1:0]    fifo_entries,
    input  wire [8*DEPTH-1:0]        fifo_read_selects,
    input  wire [7:0]                fifo_has_one,
    input  wire [7:0]                fifo_has_two,
    output wire [15:0]               fifo_pop_counts,
    output wire [1:0]                take,
    output reg  [1:0]                lane_valid,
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
    wire lane0_ready;
    wire lane1_ready;

    assign same_slice = |(head_select0 & head_select1);
    assign lane0_ready = |(head_select0 & fifo_has_one);
    assign lane1_ready = same_slice ? |(head_select0 & fifo_has_two) : |(head_select1 & fifo_has_one);

    assign take[0] = head_valid[0] & lane0_ready & (credits != 6'd0);
    assign take[1] = take[0] & head_valid[1] & lane1_ready & (credits > 6'd1);

    // entry selects
    // The selects of both lanes are registered, one bit an entry, from the
    // values that the fifos' read pointers and the order queue's head
    // registers take at the same edge. Each register then drives only its
    // own entry's 117 gates, beside the entry, in place of one head register
    // at the top of the bay driving every entry of its slice.
    // From the first edge on, select0 equals each fifo's read_select gated
    // by head_select0, and select1 the next entry of the same fifo when both
    // heads name that slice, gated by head_select1, since each is loaded from
    // the next values of the registers that it stands for.
    reg [SLICES*DEPTH-1:0] select0;
    reg [SLICES*DEPTH-1:0] select1;

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : fifo_select
            wire [DEPTH-1:0] first;
            wire [1:0]       pop;
            reg  [DEPTH-1:0] first_next;
            wire [DEPTH-1:0] second_next;

            assign first = fifo_read_selects[DEPTH*slice +: DEPTH];
            assign pop = fifo_pop_counts[2*slice +: 2];
            assign fifo_pop_counts[2*slice +: 2] = {1'b0, take[0] & head_select0[slice]} + {1'b0, take[1] & head_select1[slice]};

            // the fifo's read pointer after this edge, as engine_response_fifo moves it
            always @(*) begin
                if (!reset_n)
                    first_next = {{(DEPTH-1){1'b0}}, 1'b1};
                else if (pop == 2'd1)
                    first_next = {first[DEPTH-2:0], first[DEPTH-1]};
                else if (pop == 2'd2)
                    first_next = {first[DEPTH-3:0], first[DEPTH-1:DEPTH-2]};
                else
                    first_next = first;
            end

            assign second_next = head_select0_next[slice] ? {first_next[DEPTH-2:0], first_next[DEPTH-1]} : first_next;

            always @(posedge clk) begin
                select0[DEPTH*slice +: DEPTH] <= first_next & {DEPTH{head_select0_next[slice]}};
                select1[DEPTH*slice +: DEPTH] <= second_next & {DEPTH{head_select1_next[slice]}};
            end
        end
    endgenerate

    // lane data
    reg     [WIDTH-1:0] selected0;
    reg     [WIDTH-1:0] selected1;
    integer             index;

    always @(*) begin
        selected0 = {WIDTH{1'b0}};
        selected1 = {WIDTH{1'b0}};
        for (index = 0; index < SLICES * DEPTH; index = index + 1) begin
            selected0 = selected0 | (fifo_entries[index*WIDTH +: WIDTH] & {WIDTH{select0[index]}});
            selected1 = selected1 | (fifo_entries[index*WIDTH +: WIDTH] & {WIDTH{select1[index]}});
        end
    end

    // output register
    // The lanes are registered here beside the fifos and again at the egress,
    // because the eight-way select and the wire to the bay below the PLL do not
    // fit in one cycle together.
    always @(posedge clk) begin
        if (!reset_n)
            lane_valid <= 2'b00;
        else
            lane_valid <= take;
    end

    always @(posedge clk) begin
        lane0_data <= selected0;
        lane1_data <= selected1;
    end

endmodule
