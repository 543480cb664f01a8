module engine_pll_control (
    input  wire       axi_clk,
    input  wire       axi_domain_reset_n,
    input  wire       axi_synchronizer_reset_n,
    input  wire       ref_clk,
    input  wire       ref_domain_reset_n,
    input  wire       ref_synchronizer_reset_n,
    input  wire       pll_lock,
    input  wire       apply_write,
    input  wire [5:0] divider_ref,
    input  wire [7:0] divider_fb,
    output reg  [5:0] pll_ref_div,
    output reg  [7:0] pll_fb_div,
    output wire       apply_busy,
    output wire       pll_locked,
    output wire       lock_lost,
    output wire [5:0] active_ref_div,
    output wire [7:0] active_fb_div
);

    localparam [5:0]  RESET_REF_DIV = 6'd5;
    localparam [7:0]  RESET_FB_DIV = 8'd33;
    localparam [13:0] RESET_PAIR = {RESET_FB_DIV, RESET_REF_DIV};

    // apply request, axi side
    reg  [5:0] holding_ref_div;
    reg  [7:0] holding_fb_div;
    reg        apply_request;
    wire       apply_start;
    wire       acknowledge_synced;

    assign apply_busy = apply_request | acknowledge_synced;
    assign apply_start = apply_write & ~apply_busy;

    // the holding pair has no reset so that an axi reset during a handshake cannot change it
    always @(posedge axi_clk) begin
        if (apply_start) begin
            holding_ref_div <= divider_ref;
            holding_fb_div <= divider_fb;
        end
    end

    always @(posedge axi_clk) begin
        if (!axi_domain_reset_n)
            apply_request <= 1'b0;
        else if (apply_start)
            apply_request <= 1'b1;
        else if (acknowledge_synced)
            apply_request <= 1'b0;
    end

    // apply request, reference side
    // The request synchronizer and the edge detector come out of reset high,
    // so a request level left high by the axi power-up state loads nothing.
    wire request_synced;
    reg  request_seen;
    wire load;

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk     (ref_clk),
        .reset_n (ref_synchronizer_reset_n),
        .d       (apply_request),
        .q       (request_synced)
    );

    always @(posedge ref_clk) begin
        if (!ref_domain_reset_n)
            request_seen <= 1'b1;
        else
            request_seen <= request_synced;
    end

    assign load = request_synced & ~request_seen;

    // pll dividers
    always @(posedge ref_clk) begin
        if (!ref_domain_reset_n) begin
            pll_ref_div <= RESET_REF_DIV;
            pll_fb_div <= RESET_FB_DIV;
        end else if (load) begin
            pll_ref_div <= holding_ref_div;
            pll_fb_div <= holding_fb_div;
        end
    end

    // acknowledge, back to axi
    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk     (axi_clk),
        .reset_n (axi_synchronizer_reset_n),
        .d       (request_seen),
        .q       (acknowledge_synced)
    );

    // lock monitor
    wire lock_reference;
    reg  lock_seen;
    reg  lock_lost_reference;

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_lock_reference_sync (
        .clk     (ref_clk),
        .reset_n (ref_synchronizer_reset_n),
        .d       (pll_lock),
        .q       (lock_reference)
    );

    always @(posedge ref_clk) begin
        if (!ref_domain_reset_n) begin
            lock_seen <= 1'b0;
            lock_lost_reference <= 1'b0;
        end else begin
            if (lock_reference)
                lock_seen <= 1'b1;
            if (lock_seen & ~lock_reference)
                lock_lost_reference <= 1'b1;
        end
    end

    // status synchronizers
    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_locked_sync (
        .clk     (axi_clk),
        .reset_n (axi_synchronizer_reset_n),
        .d       (pll_lock),
        .q       (pll_locked)
    );

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_lock_lost_sync (
        .clk     (axi_clk),
        .reset_n (axi_synchronizer_reset_n),
        .d       (lock_lost_reference),
        .q       (lock_lost)
    );

    // The dividers change only at a load and are then static, so each bit
    // crosses on its own synchronizer.
    wire [13:0] divider_pair;
    wire [13:0] active_pair;

    assign divider_pair = {pll_fb_div, pll_ref_div};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin : active_sync
            synchronizer #(
                .STAGES      (2),
                .RESET_VALUE (RESET_PAIR[bit_index])
            ) u_sync (
                .clk     (axi_clk),
                .reset_n (axi_synchronizer_reset_n),
                .d       (divider_pair[bit_index]),
                .q       (active_pair[bit_index])
            );
        end
    endgenerate

    assign active_ref_div = active_pair[5:0];
    assign active_fb_div = active_pair[13:6];

endmodule
