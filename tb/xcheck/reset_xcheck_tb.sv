`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam int CORE_RESET_CYCLES = 16;
    localparam int AXI_RESET_CYCLES = 8;
    localparam int PLL_RESET_CYCLES = 10;
    localparam int READY_TIMEOUT = 2000;
    localparam int FAULT_LIMIT = 10;

    // inputs, all at known values from time zero
    logic         pll_ref_clk = 1'b0;
    logic         pll_reset_n = 1'b0;
    logic         core_reset_n = 1'b0;
    logic         axi_reset_n = 1'b0;
    logic [1:0]   pcs_req_valid = 2'b00;
    logic [255:0] pcs_req_data = '0;
    logic [1:0]   pcs_rsp_credit = 2'b00;
    logic         s_axi_awvalid = 1'b0;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_bready = 1'b1;
    logic         s_axi_arvalid = 1'b0;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_rready = 1'b1;
    logic         test_clk = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_enable = 1'b0;
    logic [183:0] scan_in = '0;

    wire          clk_out;
    wire          axi_clk_out;
    wire          pcs_ready;
    wire [1:0]    pcs_req_credit;
    wire [1:0]    pcs_rsp_valid;
    wire [255:0]  pcs_rsp_data;
    wire          s_axi_awready;
    wire          s_axi_wready;
    wire          s_axi_bvalid;
    wire [1:0]    s_axi_bresp;
    wire          s_axi_arready;
    wire          s_axi_rvalid;
    wire [31:0]   s_axi_rdata;
    wire [1:0]    s_axi_rresp;
    wire [183:0]  scan_out;

    counter_engine dut (
        .pll_ref_clk    (pll_ref_clk),
        .pll_reset_n    (pll_reset_n),
        .core_reset_n   (core_reset_n),
        .axi_reset_n    (axi_reset_n),
        .clk_out        (clk_out),
        .axi_clk_out    (axi_clk_out),
        .pcs_ready      (pcs_ready),
        .pcs_req_valid  (pcs_req_valid),
        .pcs_req_data   (pcs_req_data),
        .pcs_req_credit (pcs_req_credit),
        .pcs_rsp_valid  (pcs_rsp_valid),
        .pcs_rsp_data   (pcs_rsp_data),
        .pcs_rsp_credit (pcs_rsp_credit),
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
        .test_clk       (test_clk),
        .test_mode      (test_mode),
        .scan_enable    (scan_enable),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // 156.25 MHz reference
    always #3.2 pll_ref_clk = ~pll_ref_clk;

    // unknown control outputs
    logic checking = 1'b0;
    int   faults = 0;
    int   core_cycles = 0;
    int   responses = 0;
    string first_fault = "";

    task automatic expect_known(input string name, input logic [183:0] value);
        if ($isunknown(value)) begin
            faults++;
            if (first_fault == "")
                first_fault = $sformatf("%s at %0.1f ns", name, $realtime);
            if (faults <= FAULT_LIMIT)
                $display("XCHECK %s is %0b at %0.1f ns", name, value, $realtime);
        end
    endtask

    task automatic check_outputs();
        expect_known("pcs_ready", pcs_ready);
        expect_known("pcs_req_credit", pcs_req_credit);
        expect_known("pcs_rsp_valid", pcs_rsp_valid);
        expect_known("s_axi_awready", s_axi_awready);
        expect_known("s_axi_wready", s_axi_wready);
        expect_known("s_axi_arready", s_axi_arready);
        expect_known("s_axi_bvalid", s_axi_bvalid);
        expect_known("s_axi_rvalid", s_axi_rvalid);
        expect_known("clk_out", clk_out);
        expect_known("axi_clk_out", axi_clk_out);
        expect_known("scan_out", scan_out);
    endtask

    always @(pcs_ready or pcs_req_credit or pcs_rsp_valid or s_axi_awready or s_axi_wready or s_axi_arready
             or s_axi_bvalid or s_axi_rvalid or clk_out or axi_clk_out or scan_out) begin
        if (checking)
            check_outputs();
    end

    always @(posedge clk_out) begin
        if (checking) begin
            core_cycles++;
            responses += pcs_rsp_valid[0] + pcs_rsp_valid[1];
        end
    end

    // request lane: reserved, bytes, packets, index, opcode
    function automatic logic [127:0] request(input logic [2:0] opcode, input logic [12:0] index,
                                             input logic [45:0] packets, input logic [63:0] bytes);
        return {2'b00, bytes, packets, index, opcode};
    endfunction

    // axi4-lite master on the forwarded clock
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        logic address_taken;
        logic data_taken;
        address_taken = 1'b0;
        data_taken = 1'b0;
        @(negedge axi_clk_out);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        for (int cycle = 0; cycle < 64 && !(address_taken && data_taken); cycle++) begin
            @(posedge axi_clk_out);
            if (s_axi_awvalid && s_axi_awready === 1'b1)
                address_taken = 1'b1;
            if (s_axi_wvalid && s_axi_wready === 1'b1)
                data_taken = 1'b1;
            @(negedge axi_clk_out);
            if (address_taken)
                s_axi_awvalid = 1'b0;
            if (data_taken)
                s_axi_wvalid = 1'b0;
        end
        for (int cycle = 0; cycle < 64; cycle++) begin
            @(posedge axi_clk_out);
            if (s_axi_bvalid === 1'b1)
                break;
        end
    endtask

    task automatic axi_read(input logic [11:0] address);
        logic address_taken;
        address_taken = 1'b0;
        @(negedge axi_clk_out);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        for (int cycle = 0; cycle < 64 && !address_taken; cycle++) begin
            @(posedge axi_clk_out);
            if (s_axi_arready === 1'b1)
                address_taken = 1'b1;
            @(negedge axi_clk_out);
            if (address_taken)
                s_axi_arvalid = 1'b0;
        end
        for (int cycle = 0; cycle < 64; cycle++) begin
            @(posedge axi_clk_out);
            if (s_axi_rvalid === 1'b1)
                break;
        end
    endtask

    task automatic finish(input string status, input string figure);
        checking = 1'b0;
        $display("CHECK %s reset xcheck: %s", status, figure);
        $finish;
    endtask

    // A stopped clock would hold the bench forever, so a watchdog ends it.
    initial begin
        #100us;
        finish("FAIL", "the bench did not finish within 100 us");
    end

    initial begin
        // power-on reset for its minimum length
        repeat (PLL_RESET_CYCLES) @(posedge pll_ref_clk);
        @(negedge pll_ref_clk);
        pll_reset_n = 1'b1;

        // lock and the start of the core clock
        wait (dut.u_pll.lock === 1'b1);
        $display("XCHECK pll locked at %0.1f ns", $realtime);

        // core and axi resets held for their minimum length once their clocks run
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk_out);
                @(negedge clk_out);
                core_reset_n = 1'b1;
            end
            begin
                repeat (AXI_RESET_CYCLES) @(posedge axi_clk_out);
                @(negedge axi_clk_out);
                axi_reset_n = 1'b1;
            end
        join
        $display("XCHECK resets released at %0.1f ns", $realtime);
        checking = 1'b1;
        check_outputs();

        // axi accesses while the slices initialize
        axi_read(12'h008);
        axi_write(12'h004, 32'h0);

        // link start
        for (int cycle = 0; cycle < READY_TIMEOUT && pcs_ready !== 1'b1; cycle++)
            @(posedge clk_out);
        if (pcs_ready !== 1'b1)
            finish("FAIL", $sformatf("pcs_ready did not rise within %0d cycles of the reset release", READY_TIMEOUT));
        $display("XCHECK pcs_ready high at %0.1f ns", $realtime);

        // a few requests with response credits
        @(negedge clk_out);
        pcs_rsp_credit = 2'b11;
        pcs_req_valid = 2'b11;
        pcs_req_data = {request(3'd0, 13'd9, 46'd1, 64'd64), request(3'd2, 13'd0, 46'd0, 64'd0)};
        @(negedge clk_out);
        pcs_rsp_credit = 2'b11;
        pcs_req_valid = 2'b01;
        pcs_req_data = {128'd0, request(3'd1, 13'd9, 46'd2, 64'd128)};
        @(negedge clk_out);
        pcs_rsp_credit = 2'b00;
        pcs_req_valid = 2'b00;
        pcs_req_data = '0;
        axi_read(12'h020);
        repeat (64) @(posedge clk_out);

        if (faults)
            finish("FAIL", $sformatf("%0d unknown control output values, first %s", faults, first_fault));
        else if (responses != 3)
            finish("FAIL", $sformatf("no unknown control output, but %0d of 3 responses seen", responses));
        else
            finish("PASS", $sformatf("no control output unknown over %0d core cycles after the resets", core_cycles));
    end

endmodule
