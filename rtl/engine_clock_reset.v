module engine_clock_reset (
    input  wire pll_clk,
    input  wire pll_lock,
    input  wire pll_reset_n,
    input  wire ref_clk,
    input  wire core_reset_n,
    input  wire axi_reset_n,
    input  wire test_clk,
    input  wire test_mode,
    input  wire scan_enable,
    output wire core_clk,
    output wire axi_clk,
    output wire ref_domain_reset_n,
    output wire ref_synchronizer_reset_n,
    output wire core_domain_reset_n,
    output wire core_domain_reset_copy_n,
    output wire axi_domain_reset_n,
    output wire axi_synchronizer_reset_n,
    output reg  slice_reset_n
);

    // lock qualification on the ungated pll output
    wire lock_synced;
    wire lock_held;

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_lock_sync (
        .clk     (pll_clk),
        .reset_n (pll_reset_n),
        .d       (pll_lock),
        .q       (lock_synced)
    );

    // The gate closes eight edges after the resets are asserted, so both
    // domains are already in reset when their clocks stop after a loss of lock.
    synchronizer #(
        .STAGES      (8),
        .RESET_VALUE (1'b0)
    ) u_lock_hold (
        .clk     (pll_clk),
        .reset_n (pll_reset_n),
        .d       (lock_synced),
        .q       (lock_held)
    );

    // clock root
    wire pll_gated_clk;

    clock_gate u_lock_gate (
        .clk         (pll_clk),
        .enable      (lock_held),
        .scan_enable (scan_enable),
        .gated_clk   (pll_gated_clk)
    );

    clock_mux u_test_clock_mux (
        .clk0   (pll_gated_clk),
        .clk1   (test_clk),
        .select (test_mode),
        .clk    (core_clk)
    );

    // axi divider
    // The divider flop runs on the ungated output so that it is held at zero
    // while the root is stopped, which fixes the axi phase after every start.
    reg  divider;
    wire divider_enable;

    always @(posedge pll_clk) begin
        if (!lock_held)
            divider <= 1'b0;
        else
            divider <= ~divider;
    end

    assign divider_enable = divider | test_mode;

    clock_gate u_axi_divider_gate (
        .clk         (core_clk),
        .enable      (divider_enable),
        .scan_enable (scan_enable),
        .gated_clk   (axi_clk)
    );

    // reset chains
    // The AXI chain follows axi_reset_n alone, because the AXI master shares
    // that reset and no other, so neither a loss of lock nor pll_reset_n may
    // drop a transfer that the port has accepted. The AXI domain stops with
    // its clock and goes on where it stopped. Its stages have no power-on
    // clear: a clear from the port would drop the domain reset between two
    // edges of a running clock, and a port held low at power-on shifts zeros
    // through them from the first edge.
    wire core_async_reset_n;

    assign core_async_reset_n = core_reset_n & (lock_synced | test_mode);

    engine_reset_chain u_ref_reset (
        .clk                  (ref_clk),
        .async_reset_n        (pll_reset_n),
        .power_on_reset_n     (pll_reset_n),
        .port_reset_n         (pll_reset_n),
        .test_mode            (test_mode),
        .synchronizer_reset_n (ref_synchronizer_reset_n),
        .domain_reset_n       (ref_domain_reset_n),
        .domain_reset_copy_n  ()
    );

    engine_reset_chain u_core_reset (
        .clk                  (core_clk),
        .async_reset_n        (core_async_reset_n),
        .power_on_reset_n     (pll_reset_n),
        .port_reset_n         (core_reset_n),
        .test_mode            (test_mode),
        .synchronizer_reset_n (),
        .domain_reset_n       (core_domain_reset_n),
        .domain_reset_copy_n  (core_domain_reset_copy_n)
    );

    engine_reset_chain u_axi_reset (
        .clk                  (axi_clk),
        .async_reset_n        (axi_reset_n),
        .power_on_reset_n     (1'b1),
        .port_reset_n         (axi_reset_n),
        .test_mode            (test_mode),
        .synchronizer_reset_n (axi_synchronizer_reset_n),
        .domain_reset_n       (axi_domain_reset_n),
        .domain_reset_copy_n  ()
    );

    // slice reset, registered for the spine
    always @(posedge core_clk)
        slice_reset_n <= core_domain_reset_n;

endmodule
