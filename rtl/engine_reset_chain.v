module engine_reset_chain (
    input  wire clk,
    input  wire async_reset_n,
    input  wire power_on_reset_n,
    input  wire port_reset_n,
    input  wire test_mode,
    output wire synchronizer_reset_n,
    output wire domain_reset_n
);

    wire      released;
    reg [3:0] delay;

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_release (
        .clk     (clk),
        .reset_n (async_reset_n),
        .d       (1'b1),
        .q       (released)
    );

    // Plain stages keep the asynchronous assertion off every synchronous
    // reset path. A reset port that rises before the clock starts leaves a
    // release pulse only two edges wide, and the AND of the four stages
    // stretches it to five edges so that logic two stages behind (the
    // slices) is reset before the top samples it.
    // The stages start cleared at power-on, while the PLL is held in reset
    // and no clock of the domain runs, so the first edge after the clocks
    // start never sees a random release.
    always @(posedge clk or negedge power_on_reset_n) begin
        if (!power_on_reset_n)
            delay <= 4'b0000;
        else
            delay <= {delay[2:0], released};
    end

    // test mode bypass
    assign synchronizer_reset_n = test_mode ? port_reset_n : released;
    assign domain_reset_n = test_mode ? port_reset_n : &delay;

endmodule
