module engine_reset_chain (
    input  wire clk,
    input  wire async_reset_n,
    input  wire power_on_reset_n,
    input  wire port_reset_n,
    input  wire test_mode,
    output wire synchronizer_reset_n,
    output wire domain_reset_n,
    output wire domain_reset_copy_n
);

    wire      released;
    reg [2:0] delay;
    reg       domain;
    reg       domain_copy;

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
    // release pulse only two edges wide, and the AND of the synchronizer
    // output and three stages stretches it to five edges so that logic two
    // stages behind (the slices) is reset before the top samples it. The AND
    // is registered, so the domain reset leaves a flop for its long wires.
    // A chain with a power-on reset starts with its stages cleared, while
    // the PLL is held in reset and no clock of the domain runs, so the first
    // edge after the clocks start never sees a random release.
    always @(posedge clk or negedge power_on_reset_n) begin
        if (!power_on_reset_n) begin
            delay <= 3'b000;
            domain <= 1'b0;
        end else begin
            delay <= {delay[1:0], released};
            domain <= &{delay, released};
        end
    end

    // remote copy
    // A second flop of the domain reset serves logic far from the first. Its
    // input also holds ~test_mode, only so that synthesis does not merge the
    // two flops. The copy is bypassed in test mode.
    always @(posedge clk or negedge power_on_reset_n) begin
        if (!power_on_reset_n)
            domain_copy <= 1'b0;
        else
            domain_copy <= &{delay, released, ~test_mode};
    end

    // test mode bypass
    assign synchronizer_reset_n = test_mode ? port_reset_n : released;
    assign domain_reset_n = test_mode ? port_reset_n : domain;
    assign domain_reset_copy_n = test_mode ? port_reset_n : domain_copy;

endmodule
