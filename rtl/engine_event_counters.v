module engine_event_counters (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         clear,
    input  wire [1:0]   accepted,
    input  wire [1:0]   response_valid,
    input  wire [3:0]   lane0_status,
    input  wire [3:0]   lane1_status,
    output wire [191:0] counts
);

    // requests, responses, then one counter per status bit
    wire [11:0] events;

    assign events[1:0] = accepted;
    assign events[3:2] = response_valid;
    assign events[5:4] = response_valid & {lane1_status[0], lane0_status[0]};
    assign events[7:6] = response_valid & {lane1_status[1], lane0_status[1]};
    assign events[9:8] = response_valid & {lane1_status[2], lane0_status[2]};
    assign events[11:10] = response_valid & {lane1_status[3], lane0_status[3]};

    // event register
    // The counters sit with the AXI registers at the west end of the spine, so
    // the events are registered before the adders to keep the wire from the
    // bay out of their cycle. Responses come from the merge register, in
    // parallel with the egress, so they are counted at the same edge as the
    // egress sends them and the egress flops drive only their ports.
    reg [11:0] event_bits;

    always @(posedge clk) begin
        if (!reset_n)
            event_bits <= 12'd0;
        else
            event_bits <= events;
    end

    // Each counter is an 8-bit low part and a 24-bit high part with a
    // registered carry, which keeps a long carry out of the cycle that takes
    // the events. The low part is read one edge late, so the value read is
    // exact and one cycle old.
    // clear comes from an axi register and is seen on two core edges, which clears twice
    genvar counter;
    generate
        for (counter = 0; counter < 6; counter = counter + 1) begin : event_count
            reg  [7:0]  low;
            reg  [7:0]  low_delayed;
            reg  [23:0] high;
            reg         carry;
            wire [1:0]  increment;
            wire [8:0]  low_sum;

            assign increment = {1'b0, event_bits[2*counter]} + {1'b0, event_bits[2*counter+1]};
            assign low_sum = {1'b0, low} + {7'd0, increment};

            always @(posedge clk) begin
                if (!reset_n || clear) begin
                    low <= 8'd0;
                    low_delayed <= 8'd0;
                    high <= 24'd0;
                    carry <= 1'b0;
                end else begin
                    low <= low_sum[7:0];
                    low_delayed <= low;
                    high <= high + {23'd0, carry};
                    carry <= low_sum[8];
                end
            end

            assign counts[32*counter +: 32] = {high, low_delayed};
        end
    endgenerate

endmodule
