module slice_response_queue (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire         reserve,
    output wire         slot_free,
    input  wire         push,
    input  wire [116:0] push_data,
    input  wire         credit,
    output reg          rsp_valid,
    output reg  [116:0] rsp_data
);

    localparam DEPTH = 8;

    // Credits are granted by the top, one per slot of its own queue for
    // this slice, so six bits cover any depth up to 63 there.
    reg  [3:0]             reserved;
    reg  [2:0]             write_pointer;
    reg  [2:0]             read_pointer;
    reg  [3:0]             fill;
    reg  [5:0]             credits;
    wire                   send;
    wire                   output_clk;
    wire [DEPTH*117-1:0]   entries;

    // a slot is held from lookup until the response leaves
    assign slot_free = reserved != DEPTH;
    assign send = fill != 4'd0 && credits != 6'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            reserved <= 4'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill <= 4'd0;
            credits <= 6'd0;
            rsp_valid <= 1'b0;
        end else begin
            reserved <= reserved + {3'b000, reserve} - {3'b000, send};
            write_pointer <= write_pointer + {2'b00, push};
            read_pointer <= read_pointer + {2'b00, send};
            fill <= fill + {3'b000, push} - {3'b000, send};
            credits <= credits + {5'd0, credit} - {5'd0, send};
            rsp_valid <= send;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [2:0] SLOT = entry;
            wire        entry_clk;
            reg [116:0] response;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && write_pointer == SLOT),
                .scan_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                response <= push_data;

            assign entries[entry*117 +: 117] = response;
        end
    endgenerate

    // output register
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .scan_enable (scan_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk)
        rsp_data <= entries[read_pointer*117 +: 117];

endmodule
