module engine_order_queue (
    input  wire       clk,
    input  wire       reset_n,
    input  wire [1:0] write,
    input  wire [2:0] write_slice0,
    input  wire [2:0] write_slice1,
    input  wire [1:0] pop,
    output reg  [7:0] head_select0,
    output reg  [7:0] head_select1,
    output reg  [7:0] head_select0_next,
    output reg  [7:0] head_select1_next,
    output wire [1:0] head_valid,
    output wire       space_one,
    output wire       space_two
);

    localparam DEPTH = 64;

    reg  [5:0]         head;
    reg  [5:0]         tail;
    reg  [6:0]         count;
    wire [3*DEPTH-1:0] slices;
    wire [5:0]         tail_next;
    wire [1:0]         write_count;
    wire [1:0]         pop_count;

    assign tail_next = tail + 6'd1;
    assign write_count = {1'b0, write[0]} + {1'b0, write[1]};
    assign pop_count = {1'b0, pop[0]} + {1'b0, pop[1]};

    // storage
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : storage
            reg [2:0] slice;

            always @(posedge clk) begin
                if (write[0] & (tail == slot))
                    slice <= write_slice0;
                else if (write[1] & (tail_next == slot))
                    slice <= write_slice1;
            end

            assign slices[3*slot +: 3] = slice;
        end
    endgenerate

    // head registers
    // The two oldest slice numbers are held one-hot in registers, reloaded
    // every edge from the four oldest entries or from the entries written at
    // that edge. One-hot keeps the decode out of the merge's select path.
    wire [31:0] oldest;

    genvar offset;
    generate
        for (offset = 0; offset < 4; offset = offset + 1) begin : oldest_read
            wire [5:0] position;
            wire [2:0] slice;

            assign position = head + offset;
            assign slice = (write[0] & (tail == position)) ? write_slice0 : (write[1] & (tail_next == position)) ? write_slice1 : slices[3*position +: 3];
            assign oldest[8*offset +: 8] = 8'd1 << slice;
        end
    endgenerate

    // The values that the head registers take at the next edge are outputs
    // too: the response merge registers its entry selects from them.
    always @(*) begin
        case (pop_count)
            2'd0: begin
                head_select0_next = oldest[7:0];
                head_select1_next = oldest[15:8];
            end
            2'd1: begin
                head_select0_next = oldest[15:8];
                head_select1_next = oldest[23:16];
            end
            default: begin
                head_select0_next = oldest[23:16];
                head_select1_next = oldest[31:24];
            end
        endcase
    end

    always @(posedge clk) begin
        head_select0 <= head_select0_next;
        head_select1 <= head_select1_next;
    end

    assign head_valid[0] = count != 7'd0;
    assign head_valid[1] = count > 7'd1;

    // The dispatcher holds when the queue is full, so its depth caps the
    // requests in flight rather than relying on every queue behind it. Two
    // slots are left for the dispatch register, which writes one edge late.
    assign space_one = count < DEPTH - 2;
    assign space_two = count < DEPTH - 3;

    // pointers
    always @(posedge clk) begin
        if (!reset_n) begin
            head <= 6'd0;
            tail <= 6'd0;
            count <= 7'd0;
        end else begin
            head <= head + {4'd0, pop_count};
            tail <= tail + {4'd0, write_count};
            count <= count + {5'd0, write_count} - {5'd0, pop_count};
        end
    end

endmodule
