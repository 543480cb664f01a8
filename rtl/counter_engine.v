module counter_engine (
    input  wire         pll_ref_clk,
    input  wire         pll_reset_n,
    input  wire         core_reset_n,
    input  wire         axi_reset_n,
    output wire         clk_out,
    output wire         axi_clk_out,
    output wire         pcs_ready,
    input  wire [1:0]   pcs_req_valid,
    input  wire [255:0] pcs_req_data,
    output wire [1:0]   pcs_req_credit,
    output wire [1:0]   pcs_rsp_valid,
    output wire [255:0] pcs_rsp_data,
    input  wire [1:0]   pcs_rsp_credit,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    input  wire         test_clk,
    input  wire         test_mode,
    input  wire         scan_enable,
    input  wire [183:0] scan_in,
    output wire [183:0] scan_out
);

    // pll
    wire       pll_clk;
    wire       pll_lock;
    wire [5:0] pll_ref_div;
    wire [7:0] pll_fb_div;

    core_pll u_pll (
        .ref_clk (pll_ref_clk),
        .reset_n (pll_reset_n),
        .ref_div (pll_ref_div),
        .fb_div  (pll_fb_div),
        .clk_out (pll_clk),
        .lock    (pll_lock)
    );

    // clocks and resets
    wire core_clk;
    wire axi_clk;
    wire ref_domain_reset_n;
    wire ref_synchronizer_reset_n;
    wire core_domain_reset_n;
    wire core_domain_reset_copy_n;
    wire axi_domain_reset_n;
    wire axi_synchronizer_reset_n;
    wire slice_reset_n;

    engine_clock_reset u_clock_reset (
        .pll_clk                  (pll_clk),
        .pll_lock                 (pll_lock),
        .pll_reset_n              (pll_reset_n),
        .ref_clk                  (pll_ref_clk),
        .core_reset_n             (core_reset_n),
        .axi_reset_n              (axi_reset_n),
        .test_clk                 (test_clk),
        .test_mode                (test_mode),
        .scan_enable              (scan_enable),
        .core_clk                 (core_clk),
        .axi_clk                  (axi_clk),
        .ref_domain_reset_n       (ref_domain_reset_n),
        .ref_synchronizer_reset_n (ref_synchronizer_reset_n),
        .core_domain_reset_n      (core_domain_reset_n),
        .core_domain_reset_copy_n (core_domain_reset_copy_n),
        .axi_domain_reset_n       (axi_domain_reset_n),
        .axi_synchronizer_reset_n (axi_synchronizer_reset_n),
        .slice_reset_n            (slice_reset_n)
    );

    assign clk_out = core_clk;
    assign axi_clk_out = axi_clk;

    // slice buses
    wire [7:0]    slice_ready;
    wire [15:0]   slice_req_valid;
    wire [122:0]  slice_req_lane0;
    wire [122:0]  slice_req_lane1;
    wire [7:0]    slice_req_credit;
    wire [7:0]    slice_rsp_valid;
    wire [935:0]  slice_rsp_data;
    wire [7:0]    slice_rsp_credit;

    // pcs ingress
    wire [1:0]   accepted;
    wire [125:0] request_lane0;
    wire [125:0] request_lane1;
    wire [1:0]   issue;
    wire         overflow;

    engine_pcs_ingress u_pcs_ingress (
        .clk            (core_clk),
        .reset_n        (core_domain_reset_n),
        .slice_ready    (slice_ready),
        .pcs_req_valid  (pcs_req_valid),
        .pcs_req_data   (pcs_req_data),
        .issue          (issue),
        .pcs_ready      (pcs_ready),
        .pcs_req_credit (pcs_req_credit),
        .accepted       (accepted),
        .lane0          (request_lane0),
        .lane1          (request_lane1),
        .overflow       (overflow)
    );

    // request buffer
    wire [1:0]   buffer_valid;
    wire [2:0]   buffer_slice0;
    wire [2:0]   buffer_slice1;
    wire [125:0] candidate0;
    wire [125:0] candidate1;

    engine_request_buffer u_request_buffer (
        .clk           (core_clk),
        .reset_n       (core_domain_reset_n),
        .scan_enable   (scan_enable),
        .in_valid      (accepted),
        .in_lane0      (request_lane0),
        .in_lane1      (request_lane1),
        .issue         (issue),
        .buffer_valid  (buffer_valid),
        .buffer_slice0 (buffer_slice0),
        .buffer_slice1 (buffer_slice1),
        .candidate0    (candidate0),
        .candidate1    (candidate1)
    );

    // dispatcher
    wire [1:0] queue_write;
    wire [2:0] queue_slice0;
    wire [2:0] queue_slice1;
    wire       queue_space_one;
    wire       queue_space_two;

    engine_dispatcher u_dispatcher (
        .clk             (core_clk),
        .reset_n         (core_domain_reset_n),
        .buffer_valid    (buffer_valid),
        .buffer_slice0   (buffer_slice0),
        .buffer_slice1   (buffer_slice1),
        .in_valid        (accepted),
        .in_slice0       (request_lane0[125:123]),
        .in_slice1       (request_lane1[125:123]),
        .candidate0      (candidate0),
        .candidate1      (candidate1),
        .req_credit      (slice_req_credit),
        .queue_space_one (queue_space_one),
        .queue_space_two (queue_space_two),
        .issue           (issue),
        .queue_write     (queue_write),
        .queue_slice0    (queue_slice0),
        .queue_slice1    (queue_slice1),
        .slice_req_valid (slice_req_valid),
        .slice_req_lane0 (slice_req_lane0),
        .slice_req_lane1 (slice_req_lane1)
    );

    // order queue
    wire [7:0] head_select0;
    wire [7:0] head_select1;
    wire [7:0] head_select0_next;
    wire [7:0] head_select1_next;
    wire [1:0] head_valid;
    wire [1:0] take;

    engine_order_queue u_order_queue (
        .clk               (core_clk),
        .reset_n           (core_domain_reset_n),
        .write             (queue_write),
        .write_slice0      (queue_slice0),
        .write_slice1      (queue_slice1),
        .pop               (take),
        .head_select0      (head_select0),
        .head_select1      (head_select1),
        .head_select0_next (head_select0_next),
        .head_select1_next (head_select1_next),
        .head_valid        (head_valid),
        .space_one         (queue_space_one),
        .space_two         (queue_space_two)
    );

    // response fifos
    localparam FIFO_DEPTH = 8;
    localparam FIFO_POINTER_BITS = 3;

    wire [8*FIFO_DEPTH*117-1:0]      fifo_entries;
    wire [8*FIFO_DEPTH-1:0]          fifo_read_selects;
    wire [7:0]    fifo_has_one;
    wire [7:0]    fifo_has_two;
    wire [15:0]   fifo_pop_counts;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : response_fifo
            engine_response_fifo #(
                .DEPTH        (FIFO_DEPTH),
                .POINTER_BITS (FIFO_POINTER_BITS)
            ) u_fifo (
                .clk          (core_clk),
                .reset_n      (core_domain_reset_n),
                .scan_enable  (scan_enable),
                .pcs_ready    (pcs_ready),
                .rsp_valid    (slice_rsp_valid[slice]),
                .rsp_data     (slice_rsp_data[117*slice +: 117]),
                .pop_count    (fifo_pop_counts[2*slice +: 2]),
                .rsp_credit   (slice_rsp_credit[slice]),
                .entries      (fifo_entries[FIFO_DEPTH*117*slice +: FIFO_DEPTH*117]),
                .read_select  (fifo_read_selects[FIFO_DEPTH*slice +: FIFO_DEPTH]),
                .has_one      (fifo_has_one[slice]),
                .has_two      (fifo_has_two[slice])
            );
        end
    endgenerate

    // response merge
    wire [1:0]   merge_valid;
    wire [116:0] merge_lane0;
    wire [116:0] merge_lane1;

    engine_response_merge #(
        .DEPTH (FIFO_DEPTH)
    ) u_response_merge (
        .clk                (core_clk),
        .reset_n            (core_domain_reset_n),
        .pcs_ready          (pcs_ready),
        .pcs_rsp_credit     (pcs_rsp_credit),
        .head_select0       (head_select0),
        .head_select1       (head_select1),
        .head_select0_next  (head_select0_next),
        .head_select1_next  (head_select1_next),
        .head_valid         (head_valid),
        .fifo_entries       (fifo_entries),
        .fifo_read_selects  (fifo_read_selects),
        .fifo_has_one       (fifo_has_one),
        .fifo_has_two       (fifo_has_two),
        .fifo_pop_counts    (fifo_pop_counts),
        .take               (take),
        .lane_valid         (merge_valid),
        .lane0_data         (merge_lane0),
        .lane1_data         (merge_lane1)
    );

    // pcs egress
    engine_pcs_egress u_pcs_egress (
        .clk           (core_clk),
        .reset_n       (core_domain_reset_n),
        .lane_valid    (merge_valid),
        .lane0_data    (merge_lane0),
        .lane1_data    (merge_lane1),
        .pcs_rsp_valid (pcs_rsp_valid),
        .pcs_rsp_data  (pcs_rsp_data)
    );

    // event counters
    wire         clear_events;
    wire [191:0] event_counts;

    engine_event_counters u_event_counters (
        .clk            (core_clk),
        .reset_n        (core_domain_reset_copy_n),
        .clear          (clear_events),
        .accepted       (accepted),
        .response_valid (merge_valid),
        .lane0_status   (merge_lane0[6:3]),
        .lane1_status   (merge_lane1[6:3]),
        .counts         (event_counts)
    );

    // axi registers
    wire       pll_locked;
    wire       lock_lost;
    wire       apply_busy;
    wire       apply_write;
    wire [5:0] active_ref_div;
    wire [7:0] active_fb_div;
    wire [5:0] divider_ref;
    wire [7:0] divider_fb;

    engine_axi_registers u_axi_registers (
        .clk            (axi_clk),
        .reset_n        (axi_domain_reset_n),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .core_reset_n   (core_domain_reset_copy_n),
        .pcs_ready      (pcs_ready),
        .overflow       (overflow),
        .event_counts   (event_counts),
        .pll_locked     (pll_locked),
        .lock_lost      (lock_lost),
        .apply_busy     (apply_busy),
        .active_ref_div (active_ref_div),
        .active_fb_div  (active_fb_div),
        .divider_ref    (divider_ref),
        .divider_fb     (divider_fb),
        .apply_write    (apply_write),
        .clear_events   (clear_events)
    );

    // pll control
    engine_pll_control u_pll_control (
        .axi_clk                  (axi_clk),
        .axi_domain_reset_n       (axi_domain_reset_n),
        .axi_synchronizer_reset_n (axi_synchronizer_reset_n),
        .ref_clk                  (pll_ref_clk),
        .ref_domain_reset_n       (ref_domain_reset_n),
        .ref_synchronizer_reset_n (ref_synchronizer_reset_n),
        .pll_lock                 (pll_lock),
        .apply_write              (apply_write),
        .divider_ref              (divider_ref),
        .divider_fb               (divider_fb),
        .pll_ref_div              (pll_ref_div),
        .pll_fb_div               (pll_fb_div),
        .apply_busy               (apply_busy),
        .pll_locked               (pll_locked),
        .lock_lost                (lock_lost),
        .active_ref_div           (active_ref_div),
        .active_fb_div            (active_fb_div)
    );

    // slices
    counter_slice u_slice0 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[17:0]),
        .scan_out    (scan_out[17:0]),
        .ready       (slice_ready[0]),
        .req_valid   (slice_req_valid[1:0]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[0]),
        .rsp_valid   (slice_rsp_valid[0]),
        .rsp_data    (slice_rsp_data[116:0]),
        .rsp_credit  (slice_rsp_credit[0])
    );

    counter_slice u_slice1 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[35:18]),
        .scan_out    (scan_out[35:18]),
        .ready       (slice_ready[1]),
        .req_valid   (slice_req_valid[3:2]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[1]),
        .rsp_valid   (slice_rsp_valid[1]),
        .rsp_data    (slice_rsp_data[233:117]),
        .rsp_credit  (slice_rsp_credit[1])
    );

    counter_slice u_slice2 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[53:36]),
        .scan_out    (scan_out[53:36]),
        .ready       (slice_ready[2]),
        .req_valid   (slice_req_valid[5:4]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[2]),
        .rsp_valid   (slice_rsp_valid[2]),
        .rsp_data    (slice_rsp_data[350:234]),
        .rsp_credit  (slice_rsp_credit[2])
    );

    counter_slice u_slice3 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[71:54]),
        .scan_out    (scan_out[71:54]),
        .ready       (slice_ready[3]),
        .req_valid   (slice_req_valid[7:6]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[3]),
        .rsp_valid   (slice_rsp_valid[3]),
        .rsp_data    (slice_rsp_data[467:351]),
        .rsp_credit  (slice_rsp_credit[3])
    );

    counter_slice u_slice4 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[89:72]),
        .scan_out    (scan_out[89:72]),
        .ready       (slice_ready[4]),
        .req_valid   (slice_req_valid[9:8]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[4]),
        .rsp_valid   (slice_rsp_valid[4]),
        .rsp_data    (slice_rsp_data[584:468]),
        .rsp_credit  (slice_rsp_credit[4])
    );

    counter_slice u_slice5 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[107:90]),
        .scan_out    (scan_out[107:90]),
        .ready       (slice_ready[5]),
        .req_valid   (slice_req_valid[11:10]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[5]),
        .rsp_valid   (slice_rsp_valid[5]),
        .rsp_data    (slice_rsp_data[701:585]),
        .rsp_credit  (slice_rsp_credit[5])
    );

    counter_slice u_slice6 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[125:108]),
        .scan_out    (scan_out[125:108]),
        .ready       (slice_ready[6]),
        .req_valid   (slice_req_valid[13:12]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[6]),
        .rsp_valid   (slice_rsp_valid[6]),
        .rsp_data    (slice_rsp_data[818:702]),
        .rsp_credit  (slice_rsp_credit[6])
    );

    counter_slice u_slice7 (
        .clk         (core_clk),
        .reset_n     (slice_reset_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_in[143:126]),
        .scan_out    (scan_out[143:126]),
        .ready       (slice_ready[7]),
        .req_valid   (slice_req_valid[15:14]),
        .req_lane0   (slice_req_lane0),
        .req_lane1   (slice_req_lane1),
        .req_credit  (slice_req_credit[7]),
        .rsp_valid   (slice_rsp_valid[7]),
        .rsp_data    (slice_rsp_data[935:819]),
        .rsp_credit  (slice_rsp_credit[7])
    );

    // top chains are stitched at scan insertion
    assign scan_out[183:144] = 40'd0;

endmodule
