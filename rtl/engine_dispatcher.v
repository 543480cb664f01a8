module engine_dispatcher (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [1:0]   buffer_valid,
    input  wire [2:0]   buffer_slice0,
    input  wire [2:0]   buffer_slice1,
    input  wire [1:0]   in_valid,
    input  wire [2:0]   in_slice0,
    input  wire [2:0]   in_slice1,
    input  wire [125:0] candidate0,
    input  wire [125:0] candidate1,
    input  wire [7:0]   req_credit,
    input  wire         queue_space_one,
    input  wire         queue_space_two,
    output wire [1:0]   issue,
    output wire [1:0]   queue_write,
    output wire [2:0]   queue_slice0,
    output wire [2:0]   queue_slice1,
    output reg  [15:0]  slice_req_valid,
    output reg  [122:0] slice_req_lane0,
    output reg  [122:0] slice_req_lane1
);

    localparam SLICES = 8;
    localparam [3:0] INTAKE_CREDITS = 4'd8;

    wire [SLICES-1:0] has_one;
    wire [SLICES-1:0] has_two;

    // candidate sources
    // Lane 0 comes from the buffer or from the first incoming request, and
    // lane 1 from the buffer, the first or the second incoming request. The
    // credit test is made for every source at once and selected last.
    wire [2:0] first_slice;
    wire       lane0_valid;
    wire       lane0_credit;
    wire [2:0] lane0_slice;
    reg        lane1_valid;
    reg        lane1_credit;
    reg  [2:0] lane1_slice;

    assign first_slice = in_valid[0] ? in_slice0 : in_slice1;

    assign lane0_valid = buffer_valid[0] | (in_valid != 2'b00);
    assign lane0_credit = buffer_valid[0] ? has_one[buffer_slice0] : has_one[first_slice];
    assign lane0_slice = buffer_valid[0] ? buffer_slice0 : first_slice;

    always @(*) begin
        if (buffer_valid[1]) begin
            lane1_valid = 1'b1;
            lane1_credit = (buffer_slice0 == buffer_slice1) ? has_two[buffer_slice0] : has_one[buffer_slice1];
            lane1_slice = buffer_slice1;
        end else if (buffer_valid[0]) begin
            lane1_valid = in_valid != 2'b00;
            lane1_credit = (buffer_slice0 == first_slice) ? has_two[buffer_slice0] : has_one[first_slice];
            lane1_slice = first_slice;
        end else begin
            lane1_valid = in_valid == 2'b11;
            lane1_credit = (in_slice0 == in_slice1) ? has_two[in_slice0] : has_one[in_slice1];
            lane1_slice = in_slice1;
        end
    end

    // issue in order
    assign issue[0] = lane0_valid & lane0_credit & queue_space_one;
    assign issue[1] = issue[0] & lane1_valid & lane1_credit & queue_space_two;

    // slice credits
    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : credit_count
            reg  [3:0] credit;
            wire [3:0] returned;
            wire [1:0] taken;

            assign returned = credit + {3'b000, req_credit[slice]};
            assign taken = {1'b0, issue[0] & (lane0_slice == slice)} + {1'b0, issue[1] & (lane1_slice == slice)};
            assign has_one[slice] = credit != 4'd0;
            assign has_two[slice] = credit > 4'd1;

            always @(posedge clk) begin
                if (!reset_n)
                    credit <= INTAKE_CREDITS;
                else
                    credit <= returned - {2'b00, taken};
            end
        end
    endgenerate

    // dispatch register
    reg [1:0]   dispatch_valid;
    reg [125:0] dispatch_lane0;
    reg [125:0] dispatch_lane1;

    always @(posedge clk) begin
        if (!reset_n)
            dispatch_valid <= 2'b00;
        else
            dispatch_valid <= issue;
    end

    always @(posedge clk) begin
        dispatch_lane0 <= candidate0;
        dispatch_lane1 <= candidate1;
    end

    // the order queue is written from the dispatch register, one edge after the issue
    assign queue_write = dispatch_valid;
    assign queue_slice0 = dispatch_lane0[125:123];
    assign queue_slice1 = dispatch_lane1[125:123];

    // spine register, one valid pair per slice
    wire [15:0] spine_valid;

    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : spine_decode
            assign spine_valid[2*slice] = dispatch_valid[0] & (dispatch_lane0[125:123] == slice);
            assign spine_valid[2*slice+1] = dispatch_valid[1] & (dispatch_lane1[125:123] == slice);
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            slice_req_valid <= 16'd0;
        else
            slice_req_valid <= spine_valid;
    end

    always @(posedge clk) begin
        slice_req_lane0 <= dispatch_lane0[122:0];
        slice_req_lane1 <= dispatch_lane1[122:0];
    end

endmodule
