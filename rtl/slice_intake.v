module slice_intake (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [122:0] lane0,
    input  wire         lane0_valid,
    input  wire [122:0] lane1,
    input  wire         lane1_valid,
    input  wire         pop,
    output wire [122:0] head,
    output wire         head_valid,
    output reg          credit
);

    localparam DEPTH = 8;

    reg  [2:0]         write_pointer;
    reg  [2:0]         read_pointer;
    reg  [3:0]         fill;
    wire [2:0]         second_pointer;
    wire [DEPTH*123-1:0] entries;

    // lane 0 is older, so it takes the first free entry
    assign second_pointer = write_pointer + {2'b00, lane0_valid};

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill <= 4'd0;
            credit <= 1'b0;
        end else begin
            write_pointer <= second_pointer + {2'b00, lane1_valid};
            read_pointer <= read_pointer + {2'b00, pop};
            fill <= fill + {3'b000, lane0_valid} + {3'b000, lane1_valid} - {3'b000, pop};
            credit <= pop;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [2:0] SLOT = entry;
            wire        take_lane0;
            wire        take_lane1;
            wire        entry_clk;
            reg [122:0] request;

            assign take_lane0 = lane0_valid && write_pointer == SLOT;
            assign take_lane1 = lane1_valid && second_pointer == SLOT;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_lane0 | take_lane1),
                .scan_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                request <= take_lane0 ? lane0 : lane1;

            assign entries[entry*123 +: 123] = request;
        end
    endgenerate

    assign head = entries[read_pointer*123 +: 123];
    assign head_valid = fill != 4'd0;

endmodule
