module engine_gated_register #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             enable,
    input  wire             scan_enable,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk)
        q <= d;

endmodule
