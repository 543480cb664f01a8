`timescale 1ns/1ps

module counter_engine_tb;

  // delays follow the reference period given at run time.
  // verilator lint_off ZERODLY

  import reference_model_pkg::*;
  import stimulus_pkg::*;
  import bench_hooks_pkg::*;
  import protocol_cases_pkg::load;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_PLL_DIVIDER = 12'h00C;
  localparam bit [11:0] REG_PLL_APPLY = 12'h010;
  localparam bit [11:0] REG_PLL_ACTIVE = 12'h014;
  localparam bit [11:0] REG_REQUESTS = 12'h020;
  localparam bit [11:0] REG_RESPONSES = 12'h024;
  localparam bit [11:0] REG_CORRECTED = 12'h028;
  localparam bit [11:0] REG_UNCORRECTABLE = 12'h02C;
  localparam bit [11:0] REG_SATURATED = 12'h030;
  localparam bit [11:0] REG_ILLEGAL = 12'h034;

  localparam bit [31:0] ID_VALUE = 32'h4C41_0001;
  localparam bit [31:0] DIVIDER_RESET = 32'h0000_2105;
  localparam bit [31:0] DIVIDER_ALTERNATE = 32'h0000_420A;
  localparam bit [31:0] DIVIDER_FIELDS = 32'h0000_FF3F;
  localparam bit [31:0] STATUS_FIELDS = 32'h0000_001F;
  localparam bit [31:0] ALL_BITS = 32'hFFFF_FFFF;

  localparam bit [31:0] STATUS_LOCKED = 32'h01;
  localparam bit [31:0] STATUS_READY = 32'h02;
  localparam bit [31:0] STATUS_LOCK_LOST = 32'h04;
  localparam bit [31:0] STATUS_APPLY_BUSY = 32'h08;
  localparam bit [31:0] STATUS_OVERFLOW = 32'h10;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int REQUEST_CREDITS = 16;
  localparam int RESPONSE_CREDIT_LIMIT = 32;
  localparam int LATENCY_LIMIT = 16;
  localparam int AXI_TIMEOUT = 400;
  localparam int HOLD_CYCLES = 200;
  localparam int APPLY_LIMIT = 64;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int FAILURE_LIMIT = 20;

  // request generator
  localparam int GEN_OFF = 0;
  localparam int GEN_UNIFORM = 1;
  localparam int GEN_SLICE = 2;
  localparam int GEN_HOT = 3;

  // response credit policy
  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_WITHHOLD = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_BUDGET = 3;

  // script entries
  localparam int ENTRY_BUS = 0;
  localparam int ENTRY_POLICY = 1;

  // ports
  logic pll_ref_clk;
  logic pll_reset_n;
  logic core_reset_n;
  logic axi_reset_n;
  wire clk_out;
  wire axi_clk_out;
  wire pcs_ready;
  logic [1:0] pcs_req_valid;
  logic [255:0] pcs_req_data;
  wire [1:0] pcs_req_credit;
  wire [1:0] pcs_rsp_valid;
  wire [255:0] pcs_rsp_data;
  logic [1:0] pcs_rsp_credit;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic test_clk;
  logic test_mode;
  logic scan_enable;
  logic [183:0] scan_in;
  wire [183:0] scan_out;

  counter_engine dut (
    .pll_ref_clk(pll_ref_clk),
    .pll_reset_n(pll_reset_n),
    .core_reset_n(core_reset_n),
    .axi_reset_n(axi_reset_n),
    .clk_out(clk_out),
    .axi_clk_out(axi_clk_out),
    .pcs_ready(pcs_ready),
    .pcs_req_valid(pcs_req_valid),
    .pcs_req_data(pcs_req_data),
    .pcs_req_credit(pcs_req_credit),
    .pcs_rsp_valid(pcs_rsp_valid),
    .pcs_rsp_data(pcs_rsp_data),
    .pcs_rsp_credit(pcs_rsp_credit),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  string test_name;
  real period_ns = 0;
  real core_ns = 0;
  real axi_ns = 0;
  real watchdog_ns = 0;
  int seed = 0;
  bit settings_ready = 0;

  // reporting
  int failures = 0;
  int checks = 0;

  // clocks seen at the ports
  int core_edges = 0;
  int clock_epoch = 0;
  realtime last_core_edge = 0;
  bit judge_outputs = 0;

  // pcs agent
  int edge_count = 0;
  bit link_up = 0;
  bit link_drop_allowed = 0;
  int link_drops = 0;
  int link_ups = 0;
  int link_mark = 0;
  int first_ready_edge = 0;
  int first_ready_sent = 0;
  int request_credits = 0;
  int grants_outstanding = 0;
  int credit_policy = 0;
  int credit_percent = 0;
  int credit_budget = 0;
  bit junk_when_down = 0;
  int requests_sent = 0;
  int responses_seen = 0;
  int stalled_edges = 0;
  int accepted_sequence = 0;
  int retired_sequence = 0;
  bit probe_active = 0;
  int probe_sequence = 0;
  int probe_edge = 0;
  int probe_count = 0;
  int probe_worst = 0;
  int max_outstanding = 0;
  bit touched [PAIRS];

  // script queue
  int script_kind [SCRIPT_DEPTH];
  bit [1:0] script_valid [SCRIPT_DEPTH];
  bit [127:0] script_lane0 [SCRIPT_DEPTH];
  bit [127:0] script_lane1 [SCRIPT_DEPTH];
  bit script_forced [SCRIPT_DEPTH];
  int script_policy [SCRIPT_DEPTH];
  int script_head = 0;
  int script_count = 0;

  // request staging
  bit [127:0] staged [4096];
  int staged_count = 0;

  // generator
  int generator_mode = 0;
  int generator_profile = 0;
  int generator_slice = 0;
  int generator_lanes = 0;
  int hot_count = 0;
  int hot_index [256];

  // sram instances by slice and bank
  int ram_of_bank [32];
  bit rams_mapped = 0;

  // axi agent
  bit axi_read_outstanding = 0;
  bit axi_write_outstanding = 0;
  int axi_resets = 0;
  int axi_reset_edges = 0;

  // random numbers
  stimulus_source source;

  function automatic int ones(bit [1:0] bits);
    return int'(bits[0]) + int'(bits[1]);
  endfunction

  function automatic int pair_index(int slice, int bank, int row);
    return (row << 5) | (bank << 3) | slice;
  endfunction

  task automatic fail(string message);
    failures = failures + 1;
    $display("BENCH FAIL %0t %s", $realtime, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic check(bit condition, string message);
    checks = checks + 1;
    if (!condition)
      fail(message);
  endtask

  // settings and free-running clocks
  initial begin
    settings_ready = 1'b0;
    pll_ref_clk = 1'b0;
    test_clk = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.4;
    // the slice's sign-off runs this bench through the top and passes the core clock's period:
    // the reference period is then the one that the reset dividers (5 and 33) turn into it
    if ($test$plusargs("period_is_core"))
      period_ns = period_ns * 33.0 / 5.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed);
    core_ns = period_ns * 5.0 / 33.0;
    axi_ns = 2.0 * core_ns;
    watchdog_ns = 200000.0;
    settings_ready = 1'b1;
  end

  initial begin
    wait (settings_ready);
    forever #(period_ns / 2.0) pll_ref_clk = ~pll_ref_clk;
  end

  initial begin
    forever #5.0 test_clk = ~test_clk;
  end

  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0t in run %s", $realtime, test_name);
    $finish;
  end

  // port clock monitor
  // a gap of several periods means that the lock gate stopped the clocks
  always @(posedge clk_out) begin
    if (core_edges > 0 && ($realtime - last_core_edge) > 4.0 * core_ns)
      clock_epoch = clock_epoch + 1;
    last_core_edge = $realtime;
    core_edges = core_edges + 1;
  end

  // pcs agent
  initial begin
    credit_policy = CREDIT_PROMPT;
    credit_percent = 100;
    generator_mode = GEN_OFF;
    generator_profile = PROFILE_WORKLOAD;
    generator_lanes = 2;
    for (int index = 0; index < PAIRS; index++)
      touched[index] = 1'b0;
    reset();
    pcs_req_valid = 2'b00;
    pcs_req_data = '0;
    pcs_rsp_credit = 2'b00;
    wait (settings_ready);
    forever begin
      @(negedge clk_out);
      pcs_step();
    end
  end

  function automatic int generated_index();
    if (generator_mode == GEN_SLICE)
      return pair_index(generator_slice, source.below(4), source.below(256));
    if (generator_mode == GEN_HOT)
      return hot_index[source.below(hot_count)];
    return source.below(PAIRS);
  endfunction

  function automatic int choose_grant();
    int grant;
    int room;
    grant = 0;
    room = RESPONSE_CREDIT_LIMIT - grants_outstanding;
    if (credit_policy == CREDIT_PROMPT)
      grant = 2;
    else if (credit_policy == CREDIT_RANDOM) begin
      if (source.below(100) < credit_percent)
        grant = grant + 1;
      if (source.below(100) < credit_percent)
        grant = grant + 1;
    end
    else if (credit_policy == CREDIT_BUDGET) begin
      grant = credit_budget < 2 ? credit_budget : 2;
    end
    if (grant > room)
      grant = room;
    if (grant < 0)
      grant = 0;
    if (credit_policy == CREDIT_BUDGET)
      credit_budget = credit_budget - grant;
    return grant;
  endfunction

  task automatic link_lost();
    link_up = 1'b0;
    link_drops = link_drops + 1;
    if (!link_drop_allowed)
      fail("pcs_ready fell with no reset asserted");
    reset();
    for (int index = 0; index < PAIRS; index++)
      touched[index] = 1'b0;
    probe_active = 1'b0;
    retired_sequence = accepted_sequence;
  endtask

  task automatic check_response(bit [127:0] actual, int lane);
    bit [127:0] expected_response;
    int latency;
    if (queue_count == 0) begin
      fail($sformatf("response on lane %0d with no request outstanding: %s", lane, describe(actual)));
      return;
    end
    expected_response = retire();
    responses_seen = responses_seen + 1;
    checks = checks + 1;
    if (actual !== expected_response)
      fail($sformatf("response %0d lane %0d: expected %s, got %s", retired_sequence, lane,
                     describe(expected_response), describe(actual)));
    if (probe_active && retired_sequence == probe_sequence) begin
      latency = edge_count - probe_edge;
      probe_count = probe_count + 1;
      if (latency > probe_worst)
        probe_worst = latency;
      uncontended_latency: assert (latency <= LATENCY_LIMIT)
        else fail($sformatf("uncontended response %0d took %0d cycles", retired_sequence, latency));
      probe_active = 1'b0;
    end
    retired_sequence = retired_sequence + 1;
  endtask

  task automatic send_request(bit [127:0] request, int lanes_in_cycle);
    void'(accept(request));
    touched[request[15:3]] = 1'b1;
    requests_sent = requests_sent + 1;
    request_credits = request_credits - 1;
    if (probe_active)
      probe_active = 1'b0;
    else if (queue_count == 1 && grants_outstanding >= 1 && lanes_in_cycle == 1) begin
      probe_active = 1'b1;
      probe_sequence = accepted_sequence;
      probe_edge = edge_count;
    end
    accepted_sequence = accepted_sequence + 1;
  endtask

  task automatic pcs_step();
    bit ready;
    bit [1:0] credit_bits;
    bit [1:0] valid_bits;
    bit [255:0] response_data;
    bit [1:0] send_valid;
    bit [127:0] lane0;
    bit [127:0] lane1;
    bit forced;
    int grant;
    int used;
    int wanted;

    edge_count = edge_count + 1;
    ready = (pcs_ready === 1'b1);
    credit_bits = pcs_req_credit;
    valid_bits = pcs_rsp_valid;
    response_data = pcs_rsp_data;

    if (judge_outputs && ($isunknown(pcs_ready) || $isunknown(pcs_req_credit) || $isunknown(pcs_rsp_valid)))
      fail("pcs control output unknown");

    // link down, or not yet judged after power-up
    if (!ready || !judge_outputs) begin
      if (link_up)
        link_lost();
      request_credits = 0;
      grants_outstanding = 0;
      if (judge_outputs && (pcs_req_credit !== 2'b00 || pcs_rsp_valid !== 2'b00))
        fail("pcs_req_credit or pcs_rsp_valid high while pcs_ready is low");
      if (junk_when_down) begin
        pcs_req_valid = 2'(source.below(4));
        pcs_req_data = {source.next64(), source.next64(), source.next64(), source.next64()};
        pcs_rsp_credit = 2'(source.below(4));
      end
      else begin
        pcs_req_valid = 2'b00;
        pcs_req_data = '0;
        pcs_rsp_credit = 2'b00;
      end
      return;
    end

    // link start
    if (!link_up) begin
      link_up = 1'b1;
      link_ups = link_ups + 1;
      request_credits = REQUEST_CREDITS;
      grants_outstanding = 0;
      first_ready_edge = edge_count;
    end

    // inputs for this edge
    grant = choose_grant();
    send_valid = 2'b00;
    lane0 = '0;
    lane1 = '0;
    forced = 1'b0;
    while (script_count > 0 && script_kind[script_head] == ENTRY_POLICY) begin
      credit_policy = script_policy[script_head] & 255;
      credit_budget = script_policy[script_head] >> 8;
      script_head = (script_head + 1) % SCRIPT_DEPTH;
      script_count = script_count - 1;
    end
    if (script_count > 0) begin
      wanted = ones(script_valid[script_head]);
      if (script_forced[script_head] || wanted <= request_credits) begin
        send_valid = script_valid[script_head];
        lane0 = script_lane0[script_head];
        lane1 = script_lane1[script_head];
        forced = script_forced[script_head];
        script_head = (script_head + 1) % SCRIPT_DEPTH;
        script_count = script_count - 1;
      end
      else begin
        stalled_edges = stalled_edges + 1;
      end
    end
    else if (generator_mode != GEN_OFF) begin
      wanted = generator_lanes;
      if (wanted > request_credits) begin
        wanted = request_credits;
        stalled_edges = stalled_edges + 1;
      end
      if (wanted >= 1) begin
        lane0 = source.any_request(generated_index(), generator_profile);
        send_valid[0] = 1'b1;
      end
      if (wanted >= 2) begin
        lane1 = source.any_request(generated_index(), generator_profile);
        send_valid[1] = 1'b1;
      end
    end

    // outputs at this edge
    if (valid_bits == 2'b10)
      fail("response on lane 1 with lane 0 idle");
    used = ones(valid_bits);
    if (used > grants_outstanding)
      fail($sformatf("%0d responses with %0d response credits held", used, grants_outstanding));
    if (valid_bits[0])
      check_response(response_data[127:0], 0);
    if (valid_bits[1])
      check_response(response_data[255:128], 1);
    grants_outstanding = grants_outstanding - used;
    if (grants_outstanding < 0)
      grants_outstanding = 0;

    // requests for this edge, except one sent without a credit on purpose
    if (!forced) begin
      if (link_ups > 0 && edge_count == first_ready_edge)
        first_ready_sent = ones(send_valid);
      if (send_valid[0])
        send_request(lane0, ones(send_valid));
      if (send_valid[1])
        send_request(lane1, ones(send_valid));
    end
    if (queue_count > max_outstanding)
      max_outstanding = queue_count;

    grants_outstanding = grants_outstanding + grant;
    request_credits = request_credits + ones(credit_bits);
    if (request_credits > REQUEST_CREDITS)
      fail($sformatf("engine returned credits beyond %0d", REQUEST_CREDITS));

    pcs_req_valid = send_valid;
    pcs_req_data = {lane1, lane0};
    pcs_rsp_credit = grant == 2 ? 2'b11 : (grant == 1 ? 2'b01 : 2'b00);
  endtask

  // script queue
  task automatic enqueue_bus(bit [1:0] valid, bit [127:0] lane0, bit [127:0] lane1, bit forced = 1'b0);
    int slot;
    if (script_count >= SCRIPT_DEPTH) begin
      fail("script queue full");
      return;
    end
    slot = (script_head + script_count) % SCRIPT_DEPTH;
    script_kind[slot] = ENTRY_BUS;
    script_valid[slot] = valid;
    script_lane0[slot] = lane0;
    script_lane1[slot] = lane1;
    script_forced[slot] = forced;
    script_count = script_count + 1;
    if (valid[0] && !forced)
      touched[lane0[15:3]] = 1'b1;
    if (valid[1] && !forced)
      touched[lane1[15:3]] = 1'b1;
  endtask

  task automatic enqueue_policy(int policy, int budget = 0);
    int slot;
    slot = (script_head + script_count) % SCRIPT_DEPTH;
    script_kind[slot] = ENTRY_POLICY;
    script_policy[slot] = policy | (budget << 8);
    script_count = script_count + 1;
  endtask

  task automatic enqueue_one(bit [127:0] request);
    enqueue_bus(2'b01, request, '0);
  endtask

  task automatic enqueue_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      enqueue_bus(2'b00, '0, '0);
  endtask

  task automatic stage(bit [127:0] request);
    staged[staged_count] = request;
    staged_count = staged_count + 1;
  endtask

  // staged requests go out in order, some in pairs and some on lane 1 alone.
  task automatic flush_staged(int pair_percent);
    int i;
    i = 0;
    while (i < staged_count) begin
      if (i + 1 < staged_count && source.below(100) < pair_percent) begin
        enqueue_bus(2'b11, staged[i], staged[i + 1]);
        i = i + 2;
      end
      else begin
        if (source.below(10) == 0)
          enqueue_bus(2'b10, '0, staged[i]);
        else
          enqueue_bus(2'b01, staged[i], '0);
        i = i + 1;
      end
    end
    staged_count = 0;
  endtask

  // waits
  task automatic core_cycles(int cycles);
    repeat (cycles) @(negedge clk_out);
  endtask

  task automatic ref_cycles(int cycles);
    repeat (cycles) @(posedge pll_ref_clk);
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    generator_mode = GEN_OFF;
    if (credit_policy != CREDIT_BUDGET || script_count == 0)
      credit_policy = CREDIT_PROMPT;
    while ((script_count > 0 || queue_count > 0 || !link_up) && waited < limit) begin
      @(negedge clk_out);
      if (script_count == 0)
        credit_policy = CREDIT_PROMPT;
      waited = waited + 1;
    end
    if (waited >= limit)
      fail($sformatf("drain: %0d entries unsent and %0d responses missing after %0d cycles",
                     script_count, queue_count, limit));
    @(negedge clk_out);
  endtask

  // a reset task sets link_mark first, so the wait covers the link going
  // down and coming back even while the clocks are stopped.
  task automatic wait_link_up(int limit_ref_cycles = 600);
    int waited;
    waited = 0;
    while (!(link_up && link_ups > link_mark) && waited < limit_ref_cycles) begin
      @(posedge pll_ref_clk);
      waited = waited + 1;
    end
    if (!(link_up && link_ups > link_mark))
      fail($sformatf("pcs_ready not high within %0d reference cycles", limit_ref_cycles));
    link_mark = link_ups;
    link_drop_allowed = 1'b0;
    core_cycles(2);
  endtask

  task automatic expect_link_drop();
    link_drop_allowed = 1'b1;
    link_mark = link_ups;
  endtask

  task automatic wait_clock_restart(int epoch, int limit_ref_cycles = 200);
    int waited;
    waited = 0;
    while (clock_epoch == epoch && waited < limit_ref_cycles) begin
      @(posedge pll_ref_clk);
      waited = waited + 1;
    end
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    expect_link_drop();
    @(negedge clk_out);
    #(core_ns / 4.0);
    core_reset_n = 1'b0;
    repeat (cycles) @(posedge clk_out);
    @(negedge clk_out);
    #(core_ns / 4.0);
    core_reset_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int cycles);
    @(negedge axi_clk_out);
    #(core_ns / 4.0);
    axi_reset_n = 1'b0;
    repeat (cycles) @(posedge axi_clk_out);
    @(negedge axi_clk_out);
    #(core_ns / 4.0);
    axi_reset_n = 1'b1;
  endtask

  task automatic pll_reset_pulse(int cycles);
    int edges_in_reset;
    expect_link_drop();
    @(negedge pll_ref_clk);
    pll_reset_n = 1'b0;
    repeat (2) @(posedge pll_ref_clk);
    edges_in_reset = core_edges;
    repeat (cycles - 2) @(posedge pll_ref_clk);
    check(core_edges == edges_in_reset, "clk_out toggled while pll_reset_n was low");
    @(negedge pll_ref_clk);
    pll_reset_n = 1'b1;
    expect_relock_time();
  endtask

  // lock rises no earlier than the 32nd reference edge after the PLL leaves
  // reset, so a clock within 30 cycles means the PLL was never reset.
  task automatic expect_relock_time();
    int edges_at_release;
    edges_at_release = core_edges;
    repeat (30) @(posedge pll_ref_clk);
    check(core_edges == edges_at_release, "clk_out restarted before the PLL lock time after pll_reset_n rose");
  endtask

  // axi agent
  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  // The master shares only axi_reset_n with the engine, so only a fall of
  // axi_reset_n may end a transfer early. A clock stop pauses it.
  always @(negedge axi_reset_n)
    axi_resets = axi_resets + 1;

  function automatic bit axi_abort(int resets);
    return (axi_reset_n !== 1'b1) || (axi_resets != resets);
  endfunction

  // A ready sampled at the falling edge may still fall before the next rising
  // edge, when a reset acts while the clocks are stopped. The address or data
  // was then not taken, so the master keeps its valid up.
  realtime axi_rise = 0;
  realtime arready_fall = 0;
  realtime awready_fall = 0;
  realtime wready_fall = 0;

  always @(posedge axi_clk_out)
    axi_rise = $realtime;

  always @(negedge s_axi_arready)
    arready_fall = $realtime;

  always @(negedge s_axi_awready)
    awready_fall = $realtime;

  always @(negedge s_axi_wready)
    wready_fall = $realtime;

  function automatic bit withdrawn(realtime fall, realtime sampled);
    return fall > sampled && fall < axi_rise;
  endfunction

  function automatic string stop_note(int epoch);
    if (clock_epoch == epoch)
      return "";
    return $sformatf(", the clocks stopped %0d times since it was accepted", clock_epoch - epoch);
  endfunction

  // each channel has one server process and the tasks below only post to
  // it, because Verilator copies a task body into every call site.
  bit read_go = 1'b0;
  bit [11:0] read_address;
  int read_ready_delay;
  int read_hold;
  bit [31:0] read_data;
  bit [1:0] read_response;
  bit read_aborted;
  bit read_holding = 1'b0;
  int read_stops;
  int read_held_stops;

  bit write_go = 1'b0;
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  int write_ready_delay;
  int write_hold;
  bit [1:0] write_response;
  bit write_aborted;
  bit write_holding = 1'b0;
  int write_held_stops;

  // A transfer that the engine broke returns DECERR (2'b11), which the engine
  // never gives, so the caller's own check fails as well.
  task automatic serve_read();
    int resets;
    int epoch;
    int held_epoch;
    int waited;
    int held;
    bit accepted;
    realtime sampled;
    read_data = '0;
    read_response = 2'b11;
    read_aborted = 1'b0;
    read_stops = 0;
    read_held_stops = 0;
    resets = axi_resets;
    @(negedge axi_clk_out);
    axi_read_outstanding = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;

    // address
    accepted = 1'b0;
    waited = 0;
    while (!accepted && !axi_abort(resets) && waited < AXI_TIMEOUT) begin
      #0.001;
      sampled = $realtime;
      accepted = s_axi_arready === 1'b1;
      @(negedge axi_clk_out);
      if (accepted && withdrawn(arready_fall, sampled))
        accepted = 1'b0;
      waited = waited + 1;
    end
    s_axi_arvalid = 1'b0;
    if (!accepted) begin
      if (!axi_abort(resets))
        fail($sformatf("axi read of %h: no arready in %0d cycles", read_address, AXI_TIMEOUT));
      read_aborted = axi_abort(resets);
      axi_read_outstanding = 1'b0;
      return;
    end
    s_axi_araddr = 12'(source.below(4096));

    // response
    epoch = clock_epoch;
    if (read_hold < 0) begin
      repeat (read_ready_delay) @(negedge axi_clk_out);
      s_axi_rready = 1'b1;
    end
    #0.001;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && !axi_abort(resets) && waited < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      #0.001;
      waited = waited + 1;
    end
    if (s_axi_rvalid !== 1'b1) begin
      if (!axi_abort(resets))
        fail($sformatf("axi read of %h: accepted, but no rvalid in %0d cycles%s",
                       read_address, AXI_TIMEOUT, stop_note(epoch)));
      read_aborted = axi_abort(resets);
      s_axi_rready = 1'b0;
      axi_read_outstanding = 1'b0;
      return;
    end

    // rready held low after rvalid on request
    if (read_hold >= 0) begin
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      read_holding = 1'b1;
      held_epoch = clock_epoch;
      held = 0;
      while (held < read_hold && !axi_abort(resets) && s_axi_rvalid === 1'b1
             && s_axi_rdata === read_data && s_axi_rresp === read_response) begin
        @(negedge axi_clk_out);
        #0.001;
        held = held + 1;
      end
      read_holding = 1'b0;
      read_held_stops = clock_epoch - held_epoch;
      read_stops = clock_epoch - epoch;
      if (axi_abort(resets)) begin
        read_aborted = 1'b1;
        read_response = 2'b11;
        axi_read_outstanding = 1'b0;
        return;
      end
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== read_data || s_axi_rresp !== read_response) begin
        fail($sformatf("axi read of %h: response dropped %0d cycles into rready low (%0d clock stops): rvalid %b rdata %h rresp %b, held rdata %h rresp %b",
                       read_address, held, read_held_stops, s_axi_rvalid, s_axi_rdata, s_axi_rresp,
                       read_data, read_response));
        read_response = 2'b11;
        axi_read_outstanding = 1'b0;
        return;
      end
      s_axi_rready = 1'b1;
    end
    read_data = s_axi_rdata;
    read_response = s_axi_rresp;
    @(negedge axi_clk_out);
    s_axi_rready = 1'b0;
    read_stops = clock_epoch - epoch;
    axi_read_outstanding = 1'b0;
  endtask

  task automatic serve_write();
    int resets;
    int epoch;
    int waited;
    int held;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    realtime sampled;
    write_response = 2'b11;
    write_aborted = 1'b0;
    write_held_stops = 0;
    resets = axi_resets;
    @(negedge axi_clk_out);
    axi_write_outstanding = 1'b1;

    // address and data channels, each after its own delay
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && !axi_abort(resets) && waited < AXI_TIMEOUT) begin
      if (!address_done && waited >= write_address_delay && !s_axi_awvalid) begin
        s_axi_awaddr = write_address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && waited >= write_data_delay && !s_axi_wvalid) begin
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
        s_axi_wvalid = 1'b1;
      end
      #0.001;
      sampled = $realtime;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_clk_out);
      if (address_taken && !withdrawn(awready_fall, sampled)) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(source.below(4096));
      end
      if (data_taken && !withdrawn(wready_fall, sampled)) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'(source.next64());
        s_axi_wstrb = 4'(source.below(16));
      end
      waited = waited + 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!(address_done && data_done)) begin
      if (!axi_abort(resets))
        fail($sformatf("axi write to %h: address %s and data %s after %0d cycles", write_address,
                       address_done ? "taken" : "not taken", data_done ? "taken" : "not taken", AXI_TIMEOUT));
      write_aborted = axi_abort(resets);
      axi_write_outstanding = 1'b0;
      return;
    end

    // response
    epoch = clock_epoch;
    if (write_hold < 0) begin
      repeat (write_ready_delay) @(negedge axi_clk_out);
      s_axi_bready = 1'b1;
    end
    #0.001;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && !axi_abort(resets) && waited < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      #0.001;
      waited = waited + 1;
    end
    if (s_axi_bvalid !== 1'b1) begin
      if (!axi_abort(resets))
        fail($sformatf("axi write to %h: accepted, but no bvalid in %0d cycles%s",
                       write_address, AXI_TIMEOUT, stop_note(epoch)));
      write_aborted = axi_abort(resets);
      s_axi_bready = 1'b0;
      axi_write_outstanding = 1'b0;
      return;
    end

    // bready held low after bvalid on request
    if (write_hold >= 0) begin
      write_response = s_axi_bresp;
      write_holding = 1'b1;
      epoch = clock_epoch;
      held = 0;
      while (held < write_hold && !axi_abort(resets) && s_axi_bvalid === 1'b1 && s_axi_bresp === write_response) begin
        @(negedge axi_clk_out);
        #0.001;
        held = held + 1;
      end
      write_holding = 1'b0;
      write_held_stops = clock_epoch - epoch;
      if (axi_abort(resets)) begin
        write_aborted = 1'b1;
        write_response = 2'b11;
        axi_write_outstanding = 1'b0;
        return;
      end
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== write_response) begin
        fail($sformatf("axi write to %h: response dropped %0d cycles into bready low (%0d clock stops): bvalid %b bresp %b, held bresp %b",
                       write_address, held, write_held_stops, s_axi_bvalid, s_axi_bresp, write_response));
        write_response = 2'b11;
        axi_write_outstanding = 1'b0;
        return;
      end
      s_axi_bready = 1'b1;
    end
    write_response = s_axi_bresp;
    @(negedge axi_clk_out);
    s_axi_bready = 1'b0;
    axi_write_outstanding = 1'b0;
  endtask

  initial begin
    forever begin
      wait (read_go);
      serve_read();
      read_go = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (write_go);
      serve_write();
      write_go = 1'b0;
    end
  end

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit aborted, input int ready_delay = 0);
    read_address = address;
    read_ready_delay = ready_delay;
    read_hold = -1;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit aborted,
                           input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_ready_delay = ready_delay;
    write_hold = -1;
    write_go = 1'b1;
    wait (!write_go);
    response = write_response;
    aborted = write_aborted;
  endtask

  // rready stays low for hold cycles after rvalid is seen, so hold 0 takes
  // the response at the first edge, as an rready raised early would. The
  // clock stops are counted from the address handshake and while rready is
  // held low.
  task automatic axi_read_held(input bit [11:0] address, input int hold, output bit [31:0] data,
                               output bit [1:0] response, output int stops, output int held_stops);
    read_address = address;
    read_ready_delay = 0;
    read_hold = hold;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    stops = read_stops;
    held_stops = read_held_stops;
  endtask

  task automatic axi_write_held(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                input int hold, output bit [1:0] response, output int held_stops);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = 0;
    write_data_delay = 0;
    write_ready_delay = 0;
    write_hold = hold;
    write_go = 1'b1;
    wait (!write_go);
    response = write_response;
    held_stops = write_held_stops;
  endtask

  // axi rules
  // outputs are judged from the fourth edge after axi_reset_n falls, since
  // the domain reset passes a synchronizer before the registers clear, and a
  // fall while the clocks are stopped acts only when they start.
  bit held_bvalid = 1'b0;
  bit [1:0] held_bresp = 2'b00;
  bit held_rvalid = 1'b0;
  bit [31:0] held_rdata = '0;
  bit [1:0] held_rresp = 2'b00;

  always @(negedge axi_reset_n) begin
    axi_reset_edges = 0;
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
  end

  always @(posedge axi_clk_out) begin
    if (axi_reset_edges < 4)
      axi_reset_edges = axi_reset_edges + 1;
  end

  always @(negedge axi_clk_out) begin
    #0.002;
    if (judge_outputs) begin
      if ($isunknown(s_axi_awready) || $isunknown(s_axi_wready) || $isunknown(s_axi_arready)
          || $isunknown(s_axi_bvalid) || $isunknown(s_axi_rvalid))
        fail($sformatf("axi control output unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (axi_reset_edges < 4) begin
        held_bvalid = 1'b0;
        held_rvalid = 1'b0;
      end
      else if (axi_reset_n !== 1'b1) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("axi ready or valid high while axi_reset_n is low");
        held_bvalid = 1'b0;
        held_rvalid = 1'b0;
      end
      else begin
        if (held_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
          fail("bvalid or bresp changed before bready");
        if (held_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp))
          fail("rvalid, rdata or rresp changed before rready");
        if (s_axi_bvalid === 1'b1 && !axi_write_outstanding)
          fail("bvalid with no write outstanding");
        if (s_axi_rvalid === 1'b1 && !axi_read_outstanding)
          fail("rvalid with no read outstanding");
        held_bvalid = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
        held_bresp = s_axi_bresp;
        held_rvalid = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        held_rdata = s_axi_rdata;
        held_rresp = s_axi_rresp;
      end
    end
  end

  // register access
  task automatic read_register(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit aborted;
    int tries;
    tries = 0;
    aborted = 1'b1;
    while (aborted && tries < 4) begin
      axi_read(address, data, response, aborted);
      tries = tries + 1;
    end
    if (aborted)
      fail($sformatf("axi read of %h did not complete", address));
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                output bit [1:0] response);
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (aborted)
      fail($sformatf("axi write to %h did not complete", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] wanted, bit [31:0] mask, string what,
                                 bit [1:0] expected_response = OKAY);
    bit [31:0] data;
    bit [1:0] response;
    read_register(address, data, response);
    checks = checks + 1;
    if (response !== expected_response || (data & mask) !== (wanted & mask))
      fail($sformatf("%s: register %h read %h response %b, expected %h (mask %h) response %b",
                     what, address, data, response, wanted, mask, expected_response));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, string what,
                              bit [1:0] expected_response = OKAY);
    bit [1:0] response;
    write_register(address, data, strobe, response);
    checks = checks + 1;
    if (response !== expected_response)
      fail($sformatf("%s: write to %h response %b, expected %b", what, address, response, expected_response));
  endtask

  task automatic check_events(string what);
    bit [11:0] address;
    bit [31:0] count;
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: begin
          address = REG_REQUESTS;
          count = requests;
        end
        1: begin
          address = REG_RESPONSES;
          count = responses;
        end
        2: begin
          address = REG_CORRECTED;
          count = corrected;
        end
        3: begin
          address = REG_UNCORRECTABLE;
          count = uncorrectable;
        end
        4: begin
          address = REG_SATURATED;
          count = saturated;
        end
        default: begin
          address = REG_ILLEGAL;
          count = illegal;
        end
      endcase
      expect_register(address, count, ALL_BITS, {what, ": event counter"});
    end
  endtask

  task automatic expect_status(bit [31:0] wanted, string what);
    expect_register(REG_STATUS, wanted, STATUS_FIELDS, what);
  endtask

  task automatic wait_apply_done(string what);
    bit [31:0] data;
    bit [1:0] response;
    int polls;
    polls = 0;
    data = STATUS_APPLY_BUSY;
    while ((data & STATUS_APPLY_BUSY) != 0 && polls < 200) begin
      read_register(REG_STATUS, data, response);
      polls = polls + 1;
    end
    if ((data & STATUS_APPLY_BUSY) != 0)
      fail({what, ": apply_busy did not fall"});
  endtask

  // clocks
  task automatic check_clocks(bit [31:0] dividers, string what);
    realtime start;
    real measured_core;
    real measured_axi;
    real expected_core;
    expected_core = period_ns * real'(dividers[5:0]) / real'(dividers[15:8]);
    @(posedge clk_out);
    start = $realtime;
    repeat (66) @(posedge clk_out);
    measured_core = ($realtime - start) / 66.0;
    @(posedge axi_clk_out);
    start = $realtime;
    repeat (33) @(posedge axi_clk_out);
    measured_axi = ($realtime - start) / 33.0;
    checks = checks + 1;
    if (measured_core < 0.99 * expected_core || measured_core > 1.01 * expected_core)
      fail($sformatf("%s: clk_out period %0.4f ns, expected %0.4f ns", what, measured_core, expected_core));
    if (measured_axi < 1.98 * measured_core || measured_axi > 2.02 * measured_core)
      fail($sformatf("%s: axi_clk_out period %0.4f ns against clk_out %0.4f ns", what, measured_axi, measured_core));
  endtask

  // power-up
  // axi_reset_n is asserted at every power-up, because no other reset clears
  // the AXI domain. With pll_only it rises with pll_reset_n, before the
  // clocks start, and core_reset_n stays high.
  task automatic power_up(bit pll_only);
    int waited;
    int edges_at_release;
    pll_reset_n = 1'b0;
    core_reset_n = pll_only ? 1'b1 : 1'b0;
    axi_reset_n = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    expect_link_drop();
    junk_when_down = pll_only;
    if (pll_only) begin
      s_axi_awvalid = 1'(source.below(2));
      s_axi_awaddr = 12'(source.below(4096));
      s_axi_wvalid = 1'(source.below(2));
      s_axi_wdata = 32'(source.next64());
      s_axi_wstrb = 4'(source.below(16));
      s_axi_arvalid = 1'(source.below(2));
      s_axi_araddr = 12'(source.below(4096));
      s_axi_bready = 1'(source.below(2));
      s_axi_rready = 1'(source.below(2));
    end
    ref_cycles(2);
    edges_at_release = core_edges;
    ref_cycles(10);
    check(core_edges == edges_at_release, "clk_out toggled while pll_reset_n was low");
    @(negedge pll_ref_clk);
    pll_reset_n = 1'b1;
    if (pll_only)
      axi_reset_n = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    edges_at_release = core_edges;
    waited = 0;
    while (core_edges == edges_at_release && waited < 200) begin
      @(posedge pll_ref_clk);
      waited = waited + 1;
    end
    if (core_edges == edges_at_release)
      fail("clk_out did not start after pll_reset_n rose");
    else
      $display("lock after %0d reference cycles", waited);
    check(waited >= 30, $sformatf("clk_out started %0d reference cycles after pll_reset_n rose, before the PLL lock time", waited));
    repeat (8) @(posedge clk_out);
    judge_outputs = 1'b1;
    if (!pll_only) begin
      repeat (16) @(posedge clk_out);
      @(negedge clk_out);
      #(core_ns / 4.0);
      core_reset_n = 1'b1;
      axi_reset_n = 1'b1;
    end
    wait_link_up();
    junk_when_down = 1'b0;
    link_drop_allowed = 1'b0;
  endtask

  task automatic expect_quiet_registers(string what, bit [31:0] active, bit [31:0] divider);
    expect_register(REG_ID, ID_VALUE, ALL_BITS, {what, ": ID"});
    expect_register(REG_CONTROL, 32'h0, 32'h1, {what, ": CONTROL"});
    expect_register(REG_PLL_DIVIDER, divider, DIVIDER_FIELDS, {what, ": PLL_DIVIDER"});
    expect_register(REG_PLL_APPLY, 32'h0, 32'h1, {what, ": PLL_APPLY"});
    expect_register(REG_PLL_ACTIVE, active, DIVIDER_FIELDS, {what, ": PLL_ACTIVE"});
  endtask

  // sram map
  // each slice and bank gets one read at a row of its own, and the
  // instance that saw that row is taken to be that bank.
  task automatic map_rams();
    int found;
    int address;
    int slice;
    int bank;
    for (int i = 0; i < 32; i++)
      ram_of_bank[i] = -1;
    clear_ram_counts();
    for (int i = 0; i < 32; i++)
      enqueue_one(make_request(OP_READ, pair_index(i / 4, i % 4, 200 + i), '0, '0));
    drain();
    found = 0;
    for (int id = 0; id < ram_count; id++) begin
      address = ram_last_read_address[id];
      if (address >= 200 && address < 232) begin
        slice = (address - 200) / 4;
        bank = (address - 200) % 4;
        ram_of_bank[slice * 4 + bank] = id;
        found = found + 1;
      end
    end
    checks = checks + 1;
    if (ram_count != 32 || found != 32) begin
      fail($sformatf("sram map: %0d instances registered, %0d banks found", ram_count, found));
      for (int id = 0; id < ram_count; id++)
        $display("sram %0d %s read row %0d", id, ram_name[id], ram_last_read_address[id]);
    end
    else
      rams_mapped = 1'b1;
  endtask

  // the word of a pair holds the pair in bits 109:0 and its check bits in
  // 117:110, so flips stay below bit 118.
  task automatic inject(int index, int bit_count, int first_bit = -1);
    int slice;
    int bank;
    int row;
    int first;
    int second;
    bit [127:0] mask;
    slice = index & 7;
    bank = (index >> 3) & 3;
    row = index >> 5;
    if (!rams_mapped) begin
      fail("error injection before the sram map");
      return;
    end
    if (touched[index]) begin
      fail($sformatf("bench error: pair %0d was accessed before the injection", index));
      return;
    end
    first = first_bit >= 0 ? first_bit : source.below(118);
    second = source.below(118);
    while (second == first)
      second = source.below(118);
    mask = '0;
    mask[first] = 1'b1;
    if (bit_count > 1)
      mask[second] = 1'b1;
    request_injection(ram_of_bank[slice * 4 + bank], row, mask);
    #0.001;
    if (bit_count > 1)
      inject_double(index);
    else
      inject_single(index);
  endtask

  function automatic int fresh_index(int slice, int bank);
    int index;
    index = pair_index(slice, bank, source.below(256));
    while (touched[index] || (index >> 5) >= 200 && (index >> 5) < 232)
      index = pair_index(slice, bank, source.below(256));
    return index;
  endfunction

  task automatic summary();
    $display("SUMMARY run %s: %0d requests, %0d responses, %0d checks, %0d link resets, %0d uncontended probes (worst %0d cycles), most outstanding %0d",
             test_name, requests_sent, responses_seen, checks, link_drops, probe_count, probe_worst, max_outstanding);
    $display("FIGURE cycles %0d", edge_count);
  endtask

  // workload
  task automatic run_workload();
    int start_edge;
    int start_responses;
    int start_requests;
    int start_stalls;
    int start_outstanding;
    int window;
    realtime start_time;
    real rate;
    power_up(1'b0);
    generator_profile = PROFILE_WORKLOAD;
    generator_lanes = 2;
    credit_policy = CREDIT_PROMPT;
    generator_mode = GEN_UNIFORM;

    // the window opens once the in-flight count has settled after the
    // pipeline fills from empty, which takes a few hundred cycles.
    core_cycles(1000);
    #0.01;
    start_edge = edge_count;
    start_responses = responses_seen;
    start_requests = requests_sent;
    start_stalls = stalled_edges;
    start_outstanding = queue_count;
    start_time = $realtime;
    core_cycles(4500);
    #0.01;
    window = edge_count - start_edge;
    rate = real'(responses_seen - start_responses) / real'(window);
    $display("workload window of %0d cycles: %0d requests, %0d responses, %0d cycles short of request credits, %0d then %0d requests in flight",
             window, requests_sent - start_requests, responses_seen - start_responses, stalled_edges - start_stalls,
             start_outstanding, queue_count);
    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (rate < 2.0)
      $display("note: %0d response slots lost in the window", 2 * window - (responses_seen - start_responses));
    check(stalled_edges == start_stalls, "the engine held back request credits under the workload");

    drain();
    check_events("after the workload");
    expect_status(STATUS_LOCKED | STATUS_READY, "after the workload");
  endtask

  // dependent operations
  task automatic run_hazards();
    int slice;
    int target;
    int other;
    int kind;
    int base;
    power_up(1'b0);

    // one counter at distances 1 to 8
    for (int distance = 1; distance <= 8; distance++) begin
      for (int first = 0; first < 5; first++) begin
        for (int second = 0; second < 5; second++) begin
          slice = source.below(8);
          target = source.other_index(slice, -1);
          stage(source.request(3'(first), target, PROFILE_MIXED));
          for (int k = 1; k < distance; k++)
            stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
          stage(source.request(3'(second), target, PROFILE_MIXED));
        end
      end
      flush_staged(40);
    end
    drain();
    $display("distances 1 to 8 with every opcode pair: done");

    // chains on one counter
    target = pair_index(2, 1, 77);
    for (int i = 0; i < 64; i++)
      stage(source.any_request(target, PROFILE_MIXED));
    flush_staged(50);
    target = pair_index(5, 3, 78);
    for (int i = 0; i < 32; i++)
      stage(source.request(source.below(2) == 0 ? OP_ADD : OP_FETCH_ADD, target, PROFILE_WIDE));
    stage(source.request(OP_READ, target, PROFILE_WIDE));
    flush_staged(50);
    drain();

    // both lanes to one slice
    for (int i = 0; i < 120; i++) begin
      slice = source.below(8);
      target = source.other_index(slice, -1);
      kind = source.below(3);
      if (kind == 0)
        other = target;
      else if (kind == 1)
        other = pair_index(slice, (target >> 3) & 3, source.below(256));
      else
        other = pair_index(slice, ((target >> 3) + 1) & 3, source.below(256));
      enqueue_bus(2'b11, source.any_request(target, PROFILE_MIXED), source.any_request(other, PROFILE_MIXED));
    end
    drain();

    // writeback against read at one bank
    for (int row = 0; row < 128; row++)
      stage(source.any_request(pair_index(4, 2, row), PROFILE_MIXED));
    for (int row = 0; row < 128; row++) begin
      stage(source.any_request(pair_index(4, 2, row), PROFILE_MIXED));
      stage(source.any_request(pair_index(4, 2, (row * 37) % 128), PROFILE_MIXED));
    end
    flush_staged(100);
    drain();

    // more distinct counters in flight than entries
    credit_policy = CREDIT_WITHHOLD;
    base = source.below(200);
    for (int i = 0; i < 48; i++)
      stage(source.any_request(pair_index(5, i % 4, base + i / 4), PROFILE_MIXED));
    flush_staged(100);
    core_cycles(150);
    drain();
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 40; i++)
        stage(source.any_request(pair_index(1, i % 4, 100 + i), PROFILE_MIXED));
    flush_staged(100);
    for (int i = 0; i < 300; i++)
      stage(source.any_request(pair_index(3, i % 4, 20 + source.below(8)), PROFILE_MIXED));
    flush_staged(60);
    drain();

    // retained entries
    target = pair_index(0, 1, 250);
    enqueue_one(source.request(OP_ADD, target, PROFILE_MIXED));
    drain();
    core_cycles(40);
    enqueue_one(source.request(OP_FETCH_ADD, target, PROFILE_MIXED));
    for (int i = 0; i < 10; i++)
      stage(source.any_request(source.other_index(0, target), PROFILE_MIXED));
    stage(source.request(OP_FETCH_ADD, target, PROFILE_MIXED));
    for (int i = 0; i < 30; i++)
      stage(source.any_request(pair_index(0, i % 4, 150 + i), PROFILE_MIXED));
    stage(source.request(OP_READ, target, PROFILE_MIXED));
    flush_staged(50);
    drain();
    core_cycles(100);
    enqueue_one(source.request(OP_READ_CLEAR, target, PROFILE_MIXED));
    enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
    drain();

    // back-to-back dependents and replacement in every slice
    // each round cycles through its own counters, so an entry is hit at
    // lookup in the cycle when its previous operation completes.
    for (slice = 0; slice < 8; slice++) begin
      for (int distance = 1; distance <= 8; distance++) begin
        for (int round = 0; round < 3; round++) begin
          base = source.below(256 - distance);
          for (int i = 0; i < 4 * distance; i++)
            stage(source.any_request(pair_index(slice, (round + i % distance) % 4, base + i % distance), PROFILE_MIXED));
        end
        flush_staged(100);
      end
      drain();
      credit_policy = CREDIT_RANDOM;
      credit_percent = 40;
      base = source.below(200);
      for (int i = 0; i < 40; i++)
        stage(source.any_request(pair_index(slice, i % 4, base + i / 4), PROFILE_MIXED));
      for (int i = 0; i < 40; i++)
        stage(source.request(OP_READ, pair_index(slice, i % 4, base + i / 4), PROFILE_MIXED));
      flush_staged(100);
      drain();
    end

    check_events("after the dependent operations");
  endtask

  // error injection
  task automatic run_errors();
    bit picked [PAIRS];
    int slice;
    int bank;
    int target;
    int other;
    power_up(1'b0);
    map_rams();

    // single-bit errors with dependents at distances 1, 2 and 3
    for (int i = 0; i < 8; i++) begin
      slice = i;
      target = fresh_index(slice, i % 4);
      inject(target, 1);
      stage(source.request(i < 4 ? OP_FETCH_ADD : OP_ADD, target, PROFILE_MIXED));
      stage(source.request(source.legal_opcode(), target, PROFILE_MIXED));
      stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      stage(source.request(source.legal_opcode(), target, PROFILE_MIXED));
      stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      stage(source.request(OP_READ, target, PROFILE_MIXED));
      flush_staged(0);
    end
    drain();

    // check bits, and a write over a corrected word
    target = fresh_index(2, 3);
    inject(target, 1, 110 + source.below(8));
    enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
    target = fresh_index(5, 0);
    inject(target, 1);
    enqueue_one(source.request(OP_WRITE, target, PROFILE_MIXED));
    enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
    target = fresh_index(6, 2);
    inject(target, 1);
    enqueue_one(source.request(OP_READ_CLEAR, target, PROFILE_MIXED));
    enqueue_one(source.request(OP_FETCH_ADD, target, PROFILE_MIXED));
    drain();

    // double-bit errors with dependents and a retained entry
    for (int i = 0; i < 4; i++) begin
      slice = 3 + i;
      target = fresh_index(slice, 2);
      inject(target, 2);
      stage(source.request(OP_ADD, target, PROFILE_MIXED));
      stage(source.request(i == 0 ? OP_ADD : source.legal_opcode(), target, PROFILE_MIXED));
      stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      stage(source.request(OP_FETCH_ADD, target, PROFILE_MIXED));
      stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      stage(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      stage(source.request(OP_READ, target, PROFILE_MIXED));
      flush_staged(0);
      drain();
      core_cycles(30);
      enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
      enqueue_one(source.request(OP_READ_CLEAR, target, PROFILE_MIXED));
      drain();
      enqueue_one(source.request(OP_ADD, target, PROFILE_MIXED));
      enqueue_one(source.request(OP_WRITE, target, PROFILE_MIXED));
      enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
      enqueue_one(source.any_request(source.other_index(slice, target), PROFILE_MIXED));
      enqueue_one(source.request(OP_FETCH_ADD, target, PROFILE_MIXED));
      drain();
      enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
      drain();
    end

    // a write as the first operation on an uncorrectable pair
    target = fresh_index(1, 1);
    inject(target, 2);
    enqueue_one(source.request(OP_WRITE, target, PROFILE_MIXED));
    enqueue_one(source.request(OP_FETCH_ADD, target, PROFILE_MIXED));
    enqueue_bus(2'b11, source.request(OP_ADD, target, PROFILE_MIXED), source.request(OP_READ, target, PROFILE_MIXED));
    drain();

    // uncorrectable pair read again from its bank
    target = fresh_index(6, 1);
    inject(target, 2);
    enqueue_one(source.request(OP_ADD, target, PROFILE_MIXED));
    drain();
    for (int i = 0; i < 64; i++)
      stage(source.any_request(pair_index(6, i % 4, 150 + i / 4 + (i % 4) * 16), PROFILE_MIXED));
    flush_staged(100);
    enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
    enqueue_one(source.request(OP_WRITE, target, PROFILE_MIXED));
    drain();
    for (int i = 0; i < 64; i++)
      stage(source.any_request(pair_index(6, i % 4, 150 + i / 4 + (i % 4) * 16), PROFILE_MIXED));
    flush_staged(100);
    enqueue_one(source.request(OP_READ, target, PROFILE_MIXED));
    drain();

    // one single and one double error in every bank
    for (int i = 0; i < 32; i++) begin
      slice = i / 4;
      bank = i % 4;
      target = fresh_index(slice, bank);
      inject(target, 1);
      other = fresh_index(slice, bank);
      while (other == target)
        other = fresh_index(slice, bank);
      inject(other, 2);
      stage(source.request(source.legal_opcode(), target, PROFILE_MIXED));
      stage(source.request(source.legal_opcode(), other, PROFILE_MIXED));
      stage(source.request(OP_READ, target, PROFILE_MIXED));
      stage(source.request(OP_READ, other, PROFILE_MIXED));
    end
    flush_staged(50);
    drain();

    // every stored bit of every slice
    // a pair is marked touched only when its request goes out, so the pairs
    // picked for one batch are tracked here to keep them distinct.
    for (slice = 0; slice < 8; slice++) begin
      for (int i = 0; i < PAIRS; i++)
        picked[i] = 1'b0;
      for (int position = 0; position < 118; position++) begin
        target = fresh_index(slice, position % 4);
        while (picked[target])
          target = fresh_index(slice, position % 4);
        picked[target] = 1'b1;
        inject(target, 1, position);
        stage(source.request(position % 3 == 0 ? source.legal_opcode() : OP_READ, target, PROFILE_MIXED));
        if (position % 3 == 0)
          stage(source.request(OP_READ, target, PROFILE_MIXED));
      end
      flush_staged(50);
      drain();
    end

    $display("error injection: %0d corrected and %0d uncorrectable responses expected", corrected, uncorrectable);
    check(corrected > 0 && uncorrectable > 0, "no error was reported");
    check_events("after error injection");
  endtask

  // retained entries and sram reads
  task automatic run_hot_set();
    longint unsigned small_reads;
    longint unsigned large_reads;
    power_up(1'b0);

    for (int i = 0; i < 4; i++)
      hot_index[i] = pair_index(2, i, 10 + 17 * i);
    clear_ram_counts();
    for (int i = 0; i < 800; i++)
      stage(source.request(source.legal_opcode(), hot_index[source.below(4)], PROFILE_MIXED));
    flush_staged(100);
    drain();
    small_reads = total_reads();

    for (int i = 0; i < 64; i++)
      hot_index[i] = pair_index(2, i % 4, 100 + i);
    clear_ram_counts();
    for (int i = 0; i < 800; i++)
      stage(source.request(source.legal_opcode(), hot_index[source.below(64)], PROFILE_MIXED));
    flush_staged(100);
    drain();
    large_reads = total_reads();

    $display("sram reads for 800 requests to one slice: hot set of 4 counters %0d, hot set of 64 counters %0d",
             small_reads, large_reads);
    check(small_reads >= 4, "the first access to a counter did not read its bank");
    check(small_reads * 10 < large_reads, "a small hot set did not save sram reads");
    check(large_reads <= 800, "more sram reads than requests");
    check_events("after the hot sets");
  endtask

  // response credits withheld
  task automatic run_backpressure();
    int start_responses;
    int start_requests;
    power_up(1'b0);
    generator_profile = PROFILE_MIXED;
    generator_lanes = 2;
    generator_mode = GEN_UNIFORM;
    credit_policy = CREDIT_PROMPT;
    core_cycles(100);

    credit_policy = CREDIT_WITHHOLD;
    start_responses = responses_seen;
    start_requests = requests_sent;
    core_cycles(600);
    $display("credits withheld for 600 cycles: %0d responses, %0d requests taken, %0d outstanding",
             responses_seen - start_responses, requests_sent - start_requests, queue_count);
    check(responses_seen - start_responses <= RESPONSE_CREDIT_LIMIT, "responses beyond the credits held");
    credit_policy = CREDIT_PROMPT;
    core_cycles(300);

    credit_policy = CREDIT_RANDOM;
    credit_percent = 15;
    core_cycles(400);

    generator_mode = GEN_SLICE;
    generator_slice = 0;
    credit_policy = CREDIT_WITHHOLD;
    core_cycles(300);
    credit_policy = CREDIT_PROMPT;
    core_cycles(100);
    drain();
    check_events("after withheld credits");
  endtask

  // saturation, illegal opcodes, latency
  task automatic expect_model(bit [127:0] request, bit [127:0] wanted, string what);
    bit [127:0] response;
    response = operate(request);
    checks = checks + 1;
    if (response !== wanted)
      fail($sformatf("reference model, %s: %s", what, describe(response)));
  endtask

  task automatic model_self_test();
    int x;
    x = 8191;
    expect_model(make_request(OP_WRITE, x, PACKET_MAX - 5, 64'd100), make_response(OP_WRITE, 4'b0000, '0, '0), "write");
    expect_model(make_request(OP_ADD, x, 46'd5, 64'd0), make_response(OP_ADD, 4'b0000, '0, '0), "exact maximum");
    expect_model(make_request(OP_FETCH_ADD, x, 46'd1, 64'd1), make_response(OP_FETCH_ADD, 4'b0100, PACKET_MAX, 64'd100), "packet saturation");
    expect_model(make_request(OP_READ, x, 46'd9, 64'd9), make_response(OP_READ, 4'b0000, PACKET_MAX, 64'd101), "read");
    expect_model(make_request(3'd6, x, 46'd9, 64'd9), make_response(3'd6, 4'b1000, '0, '0), "illegal");
    expect_model(make_request(OP_READ_CLEAR, x, 46'd0, 64'd0), make_response(OP_READ_CLEAR, 4'b0000, PACKET_MAX, 64'd101), "read-and-clear");
    expect_model(make_request(OP_ADD, x, 46'd0, BYTE_MAX), make_response(OP_ADD, 4'b0000, '0, '0), "exact byte maximum");
    expect_model(make_request(OP_ADD, x, 46'd0, 64'd1), make_response(OP_ADD, 4'b0100, '0, '0), "byte saturation");
    inject_double(x);
    expect_model(make_request(OP_FETCH_ADD, x, 46'd1, 64'd1), make_response(OP_FETCH_ADD, 4'b0010, '0, '0), "uncorrectable");
    expect_model(make_request(OP_WRITE, x, 46'd3, 64'd4), make_response(OP_WRITE, 4'b0010, '0, '0), "write over uncorrectable");
    inject_single(x);
    expect_model(make_request(OP_READ, x, 46'd0, 64'd0), make_response(OP_READ, 4'b0001, 46'd3, 64'd4), "corrected");
    expect_model(make_request(OP_READ, x, 46'd0, 64'd0), make_response(OP_READ, 4'b0000, 46'd3, 64'd4), "reported once");
    reset();
  endtask

  task automatic run_operations();
    int x;
    int slice;
    model_self_test();
    power_up(1'b0);

    // packet count alone
    x = pair_index(1, 0, 10);
    enqueue_one(make_request(OP_WRITE, x, PACKET_MAX - 5, 64'd100));
    enqueue_one(make_request(OP_ADD, x, 46'd5, 64'd0));
    enqueue_one(make_request(OP_ADD, x, 46'd1, 64'd0));
    enqueue_one(make_request(OP_FETCH_ADD, x, 46'd3, 64'd7));
    enqueue_one(make_request(OP_READ, x, 46'd0, 64'd0));

    // byte count alone
    x = pair_index(2, 1, 11);
    enqueue_one(make_request(OP_WRITE, x, 46'd10, BYTE_MAX - 9));
    enqueue_one(make_request(OP_ADD, x, 46'd0, 64'd9));
    enqueue_one(make_request(OP_ADD, x, 46'd0, 64'd1));
    enqueue_one(make_request(OP_FETCH_ADD, x, 46'd2, 64'd5));
    enqueue_one(make_request(OP_READ, x, 46'd0, 64'd0));

    // both counts
    x = pair_index(3, 2, 12);
    enqueue_one(make_request(OP_WRITE, x, PACKET_MAX, BYTE_MAX));
    enqueue_one(make_request(OP_ADD, x, PACKET_MAX, BYTE_MAX));
    enqueue_one(make_request(OP_FETCH_ADD, x, 46'd0, 64'd0));
    x = pair_index(4, 3, 13);
    enqueue_one(make_request(OP_WRITE, x, PACKET_MAX - 1, 64'd0));
    enqueue_one(make_request(OP_ADD, x, 46'd2, 64'd5));
    enqueue_one(make_request(OP_READ, x, 46'd0, 64'd0));
    x = pair_index(5, 0, 14);
    enqueue_one(make_request(OP_ADD, x, PACKET_MAX, BYTE_MAX));
    enqueue_one(make_request(OP_ADD, x, 46'd0, 64'd0));
    enqueue_one(make_request(OP_FETCH_ADD, x, 46'd1, 64'd1));
    enqueue_one(make_request(OP_READ, x, 46'd0, 64'd0));
    drain();

    // saturation through forwarding
    for (int distance = 1; distance <= 4; distance++) begin
      x = pair_index(6, distance % 4, 20 + distance);
      enqueue_one(make_request(OP_WRITE, x, PACKET_MAX - 3, BYTE_MAX - 3));
      for (int i = 0; i < 5; i++) begin
        enqueue_one(make_request(i == 4 ? OP_FETCH_ADD : OP_ADD, x, 46'd1, 64'd1));
        for (int k = 1; k < distance; k++)
          enqueue_one(make_request(OP_ADD, pair_index(6, k % 4, 40 + k), 46'd1, 64'd1));
      end
      enqueue_bus(2'b11, make_request(OP_ADD, x, 46'd0, 64'd0), make_request(OP_FETCH_ADD, x, 46'd0, 64'd0));
      drain();
    end

    // long carry chains in both counts of every slice
    for (slice = 0; slice < 8; slice++) begin
      for (int width = 1; width <= 64; width++) begin
        x = pair_index(slice, width % 4, 100 + width);
        enqueue_one(make_request(OP_WRITE, x, (46'd1 << (width % 47)) - 46'd1, (64'd1 << width) - 64'd1));
        enqueue_one(make_request(width % 2 == 0 ? OP_ADD : OP_FETCH_ADD, x, 46'd1, 64'd1));
        enqueue_one(make_request(OP_READ, x, 46'd0, 64'd0));
      end
      for (int i = 0; i < 32; i++) begin
        x = pair_index(slice, i % 4, 170 + i);
        stage(make_request(OP_WRITE, x, 46'(source.next64()) | (46'h3 << 44), source.next64() | (64'h3 << 62)));
        stage(make_request(OP_ADD, x, 46'(source.next64()) >> (1 + source.below(45)), source.next64() >> (1 + source.below(63))));
        stage(make_request(OP_FETCH_ADD, x, 46'(source.below(2)), 64'(source.below(2))));
        stage(make_request(OP_READ, x, 46'd0, 64'd0));
      end
      flush_staged(50);
      drain();
    end

    // illegal opcodes keep their place
    x = pair_index(7, 1, 30);
    enqueue_one(make_request(OP_ADD, x, 46'd11, 64'd1500));
    enqueue_bus(2'b11, make_request(3'd5, x, 46'd99, 64'd99, 2'b11), make_request(OP_FETCH_ADD, x, 46'd1, 64'd64));
    enqueue_bus(2'b11, make_request(3'd6, x, PACKET_MAX, BYTE_MAX), make_request(3'd7, x, 46'd1, 64'd1));
    enqueue_bus(2'b10, '0, make_request(3'd7, pair_index(0, 0, 30), 46'd5, 64'd5));
    enqueue_one(make_request(OP_READ, x, 46'd0, 64'd0));
    drain();
    for (int i = 0; i < 200; i++) begin
      slice = source.below(8);
      x = pair_index(slice, source.below(4), 30 + source.below(4));
      stage(source.request(source.below(3) == 0 ? source.illegal_opcode() : source.legal_opcode(), x, PROFILE_MIXED));
    end
    flush_staged(50);
    drain();

    // uncontended latency
    probe_count = 0;
    probe_worst = 0;
    for (int opcode = 0; opcode < 8; opcode++) begin
      for (slice = 0; slice < 8; slice++) begin
        x = pair_index(slice, (opcode + slice) % 4, 60 + opcode);
        enqueue_one(source.request(3'(opcode), x, PROFILE_MIXED));
        drain();
        enqueue_one(source.request(3'(opcode), x, PROFILE_MIXED));
        drain();
      end
    end
    $display("uncontended latency: %0d probes, worst %0d cycles from request edge to response edge", probe_count, probe_worst);
    check(probe_count >= 128, $sformatf("only %0d uncontended requests were measured", probe_count));

    check_events("after the operations");
  endtask

  // overflow from a request without a credit
  task automatic induce_overflow();
    int quiet;
    int waited;
    credit_policy = CREDIT_WITHHOLD;
    generator_profile = PROFILE_MIXED;
    generator_lanes = 2;
    generator_slice = 0;
    generator_mode = GEN_SLICE;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 3000) begin
      @(negedge clk_out);
      if (request_credits == 0)
        quiet = quiet + 1;
      else
        quiet = 0;
      waited = waited + 1;
    end
    generator_mode = GEN_OFF;
    check(quiet >= 40, "the request buffer never filled with response credits withheld");
    enqueue_bus(2'b01, source.any_request(pair_index(0, 0, 5), PROFILE_MIXED), '0, 1'b1);
    core_cycles(8);
    expect_status(STATUS_LOCKED | STATUS_READY | STATUS_OVERFLOW, "after a request without a credit");
    drain();
    core_cycles(40);
    check_events("after a dropped request");
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [1:0] response;
    bit [1:0] second_response;
    bit aborted;
    bit second_aborted;
    int epoch;
    bit [11:0] unmapped [10];
    power_up(1'b0);

    // reset values
    expect_quiet_registers("after power-up", DIVIDER_RESET, DIVIDER_RESET);
    expect_status(STATUS_LOCKED | STATUS_READY, "after power-up");
    check_events("after power-up");

    // address bits 1:0
    expect_register(12'h001, ID_VALUE, ALL_BITS, "ID at offset 1");
    expect_register(12'h003, ID_VALUE, ALL_BITS, "ID at offset 3");
    expect_register(12'h00E, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_DIVIDER at offset 2");

    // traffic for the event counters
    generator_profile = PROFILE_MIXED;
    generator_lanes = 2;
    generator_mode = GEN_UNIFORM;
    credit_policy = CREDIT_RANDOM;
    credit_percent = 80;
    core_cycles(300);
    enqueue_one(make_request(OP_WRITE, 77, PACKET_MAX, 64'd5));
    enqueue_one(make_request(OP_ADD, 77, 46'd1, 64'd1));
    enqueue_one(make_request(3'd7, 77, 46'd1, 64'd1));
    drain();
    check_events("after mixed traffic");
    check(saturated > 0 && illegal > 0, "mixed traffic gave no saturated or illegal response");

    // read-only registers
    expect_write(REG_ID, 32'h0, 4'hF, "write to ID");
    expect_write(REG_STATUS, ALL_BITS, 4'hF, "write to STATUS");
    expect_write(REG_PLL_ACTIVE, 32'h0, 4'hF, "write to PLL_ACTIVE");
    expect_write(REG_REQUESTS, 32'h0, 4'hF, "write to REQUESTS");
    expect_write(REG_ILLEGAL, 32'h0, 4'hF, "write to ILLEGAL");
    expect_register(REG_ID, ID_VALUE, ALL_BITS, "ID after a write");
    expect_register(REG_PLL_ACTIVE, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_ACTIVE after a write");
    expect_status(STATUS_LOCKED | STATUS_READY, "after a write to STATUS");
    check_events("after writes to the event counters");

    // byte strobes
    expect_write(REG_PLL_DIVIDER, 32'h0000_4C0A, 4'b0010, "PLL_DIVIDER byte 1");
    expect_register(REG_PLL_DIVIDER, 32'h0000_4C05, DIVIDER_FIELDS, "PLL_DIVIDER after byte 1");
    expect_write(REG_PLL_DIVIDER, 32'h0000_FF0A, 4'b0001, "PLL_DIVIDER byte 0");
    expect_register(REG_PLL_DIVIDER, 32'h0000_4C0A, DIVIDER_FIELDS, "PLL_DIVIDER after byte 0");
    expect_write(REG_PLL_DIVIDER, 32'h0000_0000, 4'b0000, "PLL_DIVIDER no strobe");
    expect_write(REG_PLL_DIVIDER, 32'h0000_0000, 4'b1100, "PLL_DIVIDER upper strobes");
    expect_register(REG_PLL_DIVIDER, 32'h0000_4C0A, DIVIDER_FIELDS, "PLL_DIVIDER after empty strobes");
    expect_write(REG_PLL_DIVIDER, ALL_BITS, 4'b1111, "PLL_DIVIDER all ones");
    expect_register(REG_PLL_DIVIDER, 32'h0000_FF3F, DIVIDER_FIELDS, "PLL_DIVIDER all ones");
    expect_write(REG_PLL_DIVIDER, DIVIDER_RESET, 4'b1111, "PLL_DIVIDER restore");
    expect_write(REG_CONTROL, 32'h0000_0001, 4'b1110, "CONTROL without byte 0");
    check_events("after CONTROL without byte 0");

    // unmapped addresses
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h038;
    unmapped[3] = 12'h03C;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h404;
    unmapped[6] = 12'h40C;
    unmapped[7] = 12'h810;
    unmapped[8] = 12'hC20;
    unmapped[9] = 12'hFFC;
    for (int i = 0; i < 10; i++) begin
      expect_register(unmapped[i], 32'h0, ALL_BITS, $sformatf("unmapped %h", unmapped[i]), SLVERR);
      expect_write(unmapped[i], i == 7 ? 32'h1 : ALL_BITS, 4'hF, $sformatf("unmapped %h", unmapped[i]), SLVERR);
    end
    expect_register(REG_PLL_DIVIDER, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_DIVIDER after unmapped writes");
    expect_register(REG_PLL_APPLY, 32'h0, 32'h1, "PLL_APPLY after unmapped writes");
    check_events("after unmapped writes");

    // clear_events
    expect_write(REG_CONTROL, 32'h0000_0001, 4'b0001, "clear_events");
    clear_events();
    expect_register(REG_CONTROL, 32'h0, 32'h1, "CONTROL after clear_events");
    check_events("after clear_events");

    // overflow
    induce_overflow();

    // one read and one write outstanding
    fork
      axi_read(REG_ID, data, response, aborted, 5);
      axi_write(REG_PLL_DIVIDER, 32'h0000_3F0B, 4'hF, second_response, second_aborted, 0, 3, 0);
    join
    check(!aborted && response == OKAY && data == ID_VALUE, "ID read beside a write");
    check(!second_aborted && second_response == OKAY, "PLL_DIVIDER write beside a read");
    axi_write(REG_PLL_DIVIDER, 32'h0000_2A07, 4'hF, second_response, second_aborted, 4, 0, 6);
    check(!second_aborted && second_response == OKAY, "write with data first");
    axi_read(REG_PLL_DIVIDER, data, response, aborted, 7);
    check(!aborted && response == OKAY && (data & DIVIDER_FIELDS) == 32'h0000_2A07, "PLL_DIVIDER with a late rready");
    fork
      axi_write(REG_CONTROL, 32'h0, 4'hF, second_response, second_aborted, 2, 2, 3);
      axi_read(REG_STATUS, data, response, aborted, 0);
    join
    check(!second_aborted && second_response == OKAY, "CONTROL write beside a STATUS read");
    expect_write(REG_PLL_DIVIDER, DIVIDER_RESET, 4'hF, "PLL_DIVIDER restore");

    // apply of the active pair
    // the second PLL_APPLY and the PLL_DIVIDER write both land while the
    // first apply is busy, so 5 and 33 stay and the PLL never relocks.
    epoch = clock_epoch;
    expect_write(REG_PLL_APPLY, 32'h1, 4'hF, "PLL_APPLY");
    read_register(REG_PLL_APPLY, data, response);
    if ((data & 32'h1) == 0)
      $display("note: apply_busy had fallen by the first read of PLL_APPLY");
    expect_write(REG_PLL_APPLY, 32'h1, 4'hF, "PLL_APPLY while busy");
    expect_write(REG_PLL_DIVIDER, DIVIDER_ALTERNATE, 4'hF, "PLL_DIVIDER during the apply");
    read_register(REG_STATUS, data, response);
    if ((data & STATUS_APPLY_BUSY) == 0)
      $display("note: apply_busy had fallen before the PLL_DIVIDER write, which then tests nothing");
    else
      check((data & STATUS_FIELDS) == (STATUS_LOCKED | STATUS_READY | STATUS_APPLY_BUSY | STATUS_OVERFLOW),
            $sformatf("STATUS during the apply read %h", data));
    wait_apply_done("apply of the active pair");
    ref_cycles(48);
    check(clock_epoch == epoch, "the PLL relocked after an apply of its own pair");
    expect_register(REG_PLL_ACTIVE, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_ACTIVE after an apply of its own pair");
    expect_register(REG_PLL_DIVIDER, DIVIDER_ALTERNATE, DIVIDER_FIELDS, "PLL_DIVIDER written during the apply");
    expect_register(REG_PLL_APPLY, 32'h0, 32'h1, "PLL_APPLY after the apply");

    // strobe on PLL_APPLY
    expect_write(REG_PLL_APPLY, 32'h1, 4'b1110, "PLL_APPLY without byte 0");
    ref_cycles(48);
    check(clock_epoch == epoch, "PLL_APPLY without byte 0 started an apply");

    // apply of a new pair
    apply_dividers(DIVIDER_ALTERNATE, "apply of 10 and 66");
    expect_register(REG_PLL_DIVIDER, DIVIDER_ALTERNATE, DIVIDER_FIELDS, "PLL_DIVIDER after the relock");
    expect_status(STATUS_LOCKED | STATUS_READY | STATUS_LOCK_LOST, "after the relock");
    check_clocks(DIVIDER_ALTERNATE, "on 10 and 66");
    apply_dividers(DIVIDER_RESET, "apply of 5 and 33");
    check_clocks(DIVIDER_RESET, "back on 5 and 33");
    check_events("after the applies");
  endtask

  function automatic bit clock_stopped();
    return ($realtime - last_core_edge) > 4.0 * core_ns;
  endfunction

  // a new pair makes the PLL relock, which also resets the core domain, so
  // the link drop is allowed here.
  task automatic start_apply(bit [31:0] dividers, string what, output int epoch);
    expect_write(REG_PLL_DIVIDER, dividers, 4'hF, {what, ": PLL_DIVIDER"});
    expect_link_drop();
    epoch = clock_epoch;
    expect_write(REG_PLL_APPLY, 32'h1, 4'b0001, {what, ": PLL_APPLY"});
  endtask

  task automatic finish_apply(bit [31:0] dividers, int epoch, string what);
    wait_clock_restart(epoch);
    check(clock_epoch != epoch, {what, ": the PLL did not relock"});
    wait_link_up();
    expect_register(REG_PLL_ACTIVE, dividers, DIVIDER_FIELDS, {what, ": PLL_ACTIVE"});
  endtask

  task automatic apply_dividers(bit [31:0] dividers, string what);
    int epoch;
    start_apply(dividers, what, epoch);
    finish_apply(dividers, epoch, what);
    expect_register(REG_PLL_APPLY, 32'h0, 32'h1, {what, ": PLL_APPLY"});
  endtask

  // core reset
  int used [64];

  task automatic check_cleared(int count, string what);
    for (int i = 0; i < count; i++)
      enqueue_one(make_request(OP_READ, used[i], '0, '0));
    drain();
    $display("%s: %0d counters used before the reset read back", what, count);
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit [1:0] response;
    int length;
    int start;
    int count;
    int outcome_value;
    int outcome_zero;
    int outcome_error;
    power_up(1'b0);
    expect_write(REG_PLL_DIVIDER, 32'h0000_3F0B, 4'hF, "AXI state before the core reset");
    induce_overflow();

    // long core reset in mid-traffic
    for (int i = 0; i < 64; i++) begin
      used[i] = source.below(PAIRS);
      enqueue_one(make_request(OP_WRITE, used[i], 46'(i + 1), 64'(i + 100)));
    end
    generator_profile = PROFILE_MIXED;
    generator_lanes = 2;
    generator_mode = GEN_UNIFORM;
    credit_policy = CREDIT_RANDOM;
    credit_percent = 70;
    core_cycles(400);
    junk_when_down = 1'b1;
    expect_link_drop();
    @(negedge clk_out);
    #(core_ns / 4.0);
    core_reset_n = 1'b0;
    core_cycles(8);
    expect_register(REG_REQUESTS, 32'h0, ALL_BITS, "REQUESTS in core reset", SLVERR);
    expect_register(REG_SATURATED, 32'h0, ALL_BITS, "SATURATED in core reset", SLVERR);
    expect_write(REG_CONTROL, 32'h1, 4'hF, "CONTROL in core reset", SLVERR);
    expect_status(STATUS_LOCKED, "in core reset");
    expect_register(REG_PLL_DIVIDER, 32'h0000_3F0B, DIVIDER_FIELDS, "PLL_DIVIDER in core reset");
    expect_register(REG_ID, ID_VALUE, ALL_BITS, "ID in core reset");
    core_cycles(4);
    @(negedge clk_out);
    #(core_ns / 4.0);
    core_reset_n = 1'b1;
    wait_link_up();
    check(first_ready_sent >= 1, "no request in the first cycle of pcs_ready");
    junk_when_down = 1'b0;
    core_cycles(300);
    drain();
    expect_status(STATUS_LOCKED | STATUS_READY, "after the core reset");
    expect_register(REG_PLL_DIVIDER, 32'h0000_3F0B, DIVIDER_FIELDS, "PLL_DIVIDER after the core reset");
    check_events("after the core reset");
    check_cleared(64, "long core reset");

    // minimum-length core reset
    for (int i = 0; i < 64; i++) begin
      used[i] = source.below(PAIRS);
      enqueue_one(make_request(OP_WRITE, used[i], 46'(i + 1), 64'(i + 100)));
    end
    generator_mode = GEN_UNIFORM;
    core_cycles(200);
    core_reset_pulse(16);
    wait_link_up();
    check(first_ready_sent >= 1, "no request in the first cycle of pcs_ready");
    core_cycles(200);
    drain();
    check_events("after a 16-cycle core reset");
    check_cleared(64, "16-cycle core reset");

    // core and axi resets together at minimum length
    generator_mode = GEN_UNIFORM;
    core_cycles(200);
    fork
      core_reset_pulse(16);
      axi_reset_pulse(8);
    join
    wait_link_up();
    core_cycles(100);
    drain();
    expect_register(REG_PLL_DIVIDER, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_DIVIDER after both resets");
    expect_status(STATUS_LOCKED | STATUS_READY, "after both resets");
    check_events("after core and AXI resets together");

    // core reset in each cycle of an event counter read
    for (int i = 0; i < 5; i++)
      enqueue_one(source.any_request(source.below(PAIRS), PROFILE_MIXED));
    drain();
    start = edge_count;
    read_register(REG_REQUESTS, data, response);
    length = edge_count - start;
    $display("event counter read: %0d core cycles from arvalid to the end of the read", length);
    outcome_value = 0;
    outcome_zero = 0;
    outcome_error = 0;
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int i = 0; i < 3 + offset % 4; i++)
        enqueue_one(source.any_request(source.below(PAIRS), PROFILE_MIXED));
      drain();
      count = requests;
      fork
        read_register(REG_REQUESTS, data, response);
        begin
          @(negedge axi_clk_out);
          core_cycles(offset);
          core_reset_pulse(16);
        end
      join
      if (response == OKAY && data == count)
        outcome_value = outcome_value + 1;
      else if (response == OKAY && data == 0)
        outcome_zero = outcome_zero + 1;
      else if (response == SLVERR && data == 0)
        outcome_error = outcome_error + 1;
      else
        fail($sformatf("core reset %0d cycles into a REQUESTS read: data %h response %b (count was %0d)",
                       offset, data, response, count));
      wait_link_up();
      check_events($sformatf("after a core reset %0d cycles into a read", offset));
    end
    $display("core reset during a REQUESTS read: %0d reads gave the count, %0d gave zero, %0d gave SLVERR",
             outcome_value, outcome_zero, outcome_error);
  endtask

  // axi reset
  task automatic run_axi_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit aborted;
    int start_responses;
    int drops;
    int length;
    int start;
    int count;
    int epoch;
    int loaded;
    int kept;
    bit [31:0] current;
    bit [31:0] next;
    bit [31:0] active;
    power_up(1'b0);
    expect_write(REG_PLL_DIVIDER, 32'h0000_3F0B, 4'hF, "PLL_DIVIDER before the AXI reset");

    // long axi reset in mid-traffic
    generator_profile = PROFILE_WORKLOAD;
    generator_lanes = 2;
    generator_mode = GEN_UNIFORM;
    credit_policy = CREDIT_PROMPT;
    core_cycles(200);
    start_responses = responses_seen;
    drops = link_drops;
    fork
      axi_read(REG_STATUS, data, response, aborted, 12);
      begin
        repeat (3) @(negedge axi_clk_out);
        axi_reset_pulse(20);
      end
    join
    expect_register(REG_PLL_DIVIDER, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_DIVIDER right after the AXI reset");
    check(responses_seen - start_responses >= 40, "pcs responses stopped during the AXI reset");
    check(link_drops == drops, "the AXI reset disturbed the pcs link");
    expect_register(REG_PLL_APPLY, 32'h0, 32'h1, "PLL_APPLY after the AXI reset");
    expect_register(REG_PLL_ACTIVE, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_ACTIVE after the AXI reset");
    expect_status(STATUS_LOCKED | STATUS_READY, "after the AXI reset");

    // minimum-length axi reset, then a write at once
    axi_reset_pulse(8);
    expect_write(REG_PLL_DIVIDER, 32'h0000_1E0C, 4'hF, "write right after an 8-cycle AXI reset");
    expect_register(REG_PLL_DIVIDER, 32'h0000_1E0C, DIVIDER_FIELDS, "PLL_DIVIDER after the write");
    axi_reset_pulse(8);
    expect_register(REG_PLL_DIVIDER, DIVIDER_RESET, DIVIDER_FIELDS, "read right after an 8-cycle AXI reset");
    check(link_drops == drops, "an AXI reset disturbed the pcs link");
    drain();
    check_events("after the AXI resets");

    // axi reset in each cycle of an event counter read
    start = edge_count;
    read_register(REG_REQUESTS, data, response);
    length = (edge_count - start) / 2;
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int i = 0; i < 2 + offset % 3; i++)
        enqueue_one(source.any_request(source.below(PAIRS), PROFILE_MIXED));
      drain();
      count = requests;
      fork
        axi_read(REG_REQUESTS, data, response, aborted, offset % 3);
        begin
          repeat (offset) @(negedge axi_clk_out);
          axi_reset_pulse(8);
        end
      join
      if (!aborted)
        check(response == OKAY && data == count,
              $sformatf("REQUESTS read finished beside an AXI reset: %h response %b", data, response));
      repeat (6) @(negedge axi_clk_out);
      expect_register(REG_REQUESTS, count, ALL_BITS, $sformatf("REQUESTS after an AXI reset at cycle %0d", offset));
    end
    check(link_drops == drops, "AXI resets disturbed the pcs link");

    // axi reset in each cycle of the divider apply
    start = edge_count;
    expect_write(REG_PLL_APPLY, 32'h1, 4'hF, "apply of the active pair");
    wait_apply_done("apply of the active pair");
    length = (edge_count - start) / 2;
    $display("apply of the active pair: %0d AXI cycles until apply_busy fell", length);
    current = DIVIDER_RESET;
    loaded = 0;
    kept = 0;
    for (int offset = 0; offset <= length + 2; offset++) begin
      next = current == DIVIDER_RESET ? DIVIDER_ALTERNATE : DIVIDER_RESET;
      expect_write(REG_PLL_DIVIDER, next, 4'hF, "PLL_DIVIDER before the apply");
      expect_link_drop();
      epoch = clock_epoch;
      fork
        axi_write(REG_PLL_APPLY, 32'h1, 4'hF, response, aborted);
        begin
          repeat (offset) @(negedge axi_clk_out);
          axi_reset_pulse(8);
        end
      join
      ref_cycles(12);
      if (clock_stopped() || clock_epoch != epoch) begin
        wait_clock_restart(epoch);
        wait_link_up();
      end
      link_drop_allowed = 1'b0;
      read_register(REG_PLL_ACTIVE, active, response);
      active = active & DIVIDER_FIELDS;
      if (active == next && clock_epoch != epoch) begin
        loaded = loaded + 1;
        current = next;
      end
      else if (active == current && clock_epoch == epoch) begin
        kept = kept + 1;
      end
      else begin
        fail($sformatf("AXI reset %0d cycles into an apply: PLL_ACTIVE %h, old %h, new %h, relock %0d",
                       offset, active, current, next, clock_epoch != epoch));
        current = active;
      end
      expect_register(REG_PLL_APPLY, 32'h0, 32'h1, "apply_busy after an AXI reset in the apply");
    end
    $display("AXI reset during an apply: %0d applies took effect, %0d were cancelled", loaded, kept);
    check_clocks(current, "after the applies");

    // axi reset alone after an apply
    if (current != DIVIDER_ALTERNATE)
      apply_dividers(DIVIDER_ALTERNATE, "apply before an AXI reset");
    generator_mode = GEN_UNIFORM;
    core_cycles(100);
    drops = link_drops;
    start_responses = responses_seen;
    axi_reset_pulse(8);
    core_cycles(100);
    check(link_drops == drops, "the AXI reset after an apply disturbed the pcs link");
    check(responses_seen - start_responses >= 200, "pcs traffic stopped after an AXI reset");
    expect_register(REG_PLL_ACTIVE, DIVIDER_ALTERNATE, DIVIDER_FIELDS, "PLL_ACTIVE after an AXI reset");
    expect_register(REG_PLL_DIVIDER, DIVIDER_RESET, DIVIDER_FIELDS, "PLL_DIVIDER after an AXI reset");
    check_clocks(DIVIDER_ALTERNATE, "after an AXI reset");
    drain();
    check_events("after an AXI reset following an apply");
  endtask

  // pll reset and loss of lock
  task automatic all_resets_together();
    expect_link_drop();
    @(negedge pll_ref_clk);
    pll_reset_n = 1'b0;
    core_reset_n = 1'b0;
    axi_reset_n = 1'b0;
    fork
      begin
        #(16.0 * core_ns);
        core_reset_n = 1'b1;
      end
      begin
        #(8.0 * axi_ns);
        axi_reset_n = 1'b1;
      end
      begin
        repeat (10) @(posedge pll_ref_clk);
        @(negedge pll_ref_clk);
        pll_reset_n = 1'b1;
        expect_relock_time();
      end
    join
  endtask

  task automatic after_pll_reset(string what, bit [31:0] divider);
    wait_link_up();
    core_cycles(200);
    drain();
    expect_status(STATUS_LOCKED | STATUS_READY, what);
    expect_quiet_registers(what, DIVIDER_RESET, divider);
    check_clocks(DIVIDER_RESET, what);
    check_events(what);
  endtask

  task automatic run_pll();
    int epoch;
    int edges_before;
    int loaded;
    int dropped;
    bit [31:0] active;
    bit [31:0] status;
    bit [1:0] response;
    bit aborted;
    power_up(1'b1);
    expect_status(STATUS_LOCKED | STATUS_READY, "after power-up from pll_reset_n");
    expect_quiet_registers("after power-up from pll_reset_n", DIVIDER_RESET, DIVIDER_RESET);
    check_clocks(DIVIDER_RESET, "after power-up");
    check_events("after power-up from pll_reset_n");

    // dividers kept over a loss of lock
    apply_dividers(DIVIDER_ALTERNATE, "apply of 10 and 66");
    generator_profile = PROFILE_WORKLOAD;
    generator_lanes = 2;
    generator_mode = GEN_UNIFORM;
    credit_policy = CREDIT_PROMPT;
    core_cycles(300);
    expect_link_drop();
    epoch = clock_epoch;
    pll_force_unlock = 1'b1;
    ref_cycles(8);
    edges_before = core_edges;
    ref_cycles(12);
    check(core_edges == edges_before && clk_out === 1'b0 && axi_clk_out === 1'b0,
          "clocks still running while the PLL is unlocked");
    pll_force_unlock = 1'b0;
    wait_clock_restart(epoch);
    wait_link_up();
    check(first_ready_sent >= 1, "no request in the first cycle of pcs_ready after relock");
    core_cycles(200);
    drain();
    expect_status(STATUS_LOCKED | STATUS_READY | STATUS_LOCK_LOST, "after a loss of lock");
    expect_register(REG_PLL_ACTIVE, DIVIDER_ALTERNATE, DIVIDER_FIELDS, "PLL_ACTIVE after a loss of lock");
    expect_register(REG_PLL_DIVIDER, DIVIDER_ALTERNATE, DIVIDER_FIELDS, "PLL_DIVIDER after a loss of lock");
    check_clocks(DIVIDER_ALTERNATE, "after a loss of lock");
    check_events("after a loss of lock");

    // pll reset in mid-traffic
    generator_mode = GEN_UNIFORM;
    core_cycles(200);
    pll_reset_pulse(20);
    after_pll_reset("after a 20-cycle pll reset", DIVIDER_ALTERNATE);

    // minimum-length pll reset
    generator_mode = GEN_UNIFORM;
    core_cycles(200);
    pll_reset_pulse(10);
    after_pll_reset("after a 10-cycle pll reset", DIVIDER_ALTERNATE);

    // every reset at once at minimum length
    generator_mode = GEN_UNIFORM;
    core_cycles(200);
    all_resets_together();
    after_pll_reset("after all resets together", DIVIDER_RESET);

    // pll reset in each reference cycle of the divider apply
    // The PLL_APPLY write completes across the reset. An apply whose write
    // was executed before the cut is dropped, and one executed after the
    // clocks start is loaded with a second relock (Interface, Divider apply).
    // The run does not tell which of the two the write was, so either
    // outcome is accepted.
    loaded = 0;
    dropped = 0;
    for (int offset = 0; offset <= 8; offset++) begin
      expect_write(REG_PLL_DIVIDER, DIVIDER_ALTERNATE, 4'hF, "PLL_DIVIDER before the apply");
      expect_link_drop();
      epoch = clock_epoch;
      fork
        axi_write(REG_PLL_APPLY, 32'h1, 4'hF, response, aborted);
        begin
          @(negedge axi_clk_out);
          ref_cycles(offset);
          pll_reset_pulse(10);
        end
      join
      check(!aborted && response == OKAY,
            $sformatf("PLL_APPLY write across a pll reset %0d cycles into it: response %b", offset, response));
      wait_link_up();
      read_register(REG_PLL_ACTIVE, active, response);
      read_register(REG_STATUS, status, response);
      active = active & DIVIDER_FIELDS;
      status = status & STATUS_FIELDS;
      if (active == DIVIDER_ALTERNATE && status == (STATUS_LOCKED | STATUS_READY | STATUS_LOCK_LOST)
          && clock_epoch - epoch >= 2)
        loaded = loaded + 1;
      else if (active == DIVIDER_RESET && status == (STATUS_LOCKED | STATUS_READY))
        dropped = dropped + 1;
      else
        fail($sformatf("pll reset %0d cycles into an apply: PLL_ACTIVE %h, STATUS %h, %0d clock stops",
                       offset, active, status, clock_epoch - epoch));
      expect_register(REG_PLL_APPLY, 32'h0, 32'h1, $sformatf("PLL_APPLY after a pll reset %0d cycles into an apply", offset));
    end
    $display("pll reset during an apply: %0d applies loaded after the reset, %0d left the PLL at 5 and 33", loaded, dropped);
    check_clocks(active, "after the pll resets in an apply");
    generator_mode = GEN_UNIFORM;
    core_cycles(200);
    drain();
    check_events("at the end");

    run_test_clock();
  endtask

  // test clock at the root
  // both domains are held in reset before the root is switched, because the
  // switch is static and may cut a clock pulse short.
  task automatic run_test_clock();
    int high_seen;
    int low_seen;
    expect_link_drop();
    @(negedge clk_out);
    core_reset_n = 1'b0;
    axi_reset_n = 1'b0;
    @(negedge test_clk);
    test_mode = 1'b1;
    scan_enable = 1'b0;
    high_seen = 0;
    low_seen = 0;
    repeat (8) begin
      @(posedge test_clk);
      #1.0;
      if (clk_out === 1'b1 && axi_clk_out === 1'b1)
        high_seen = high_seen + 1;
      @(negedge test_clk);
      #1.0;
      if (clk_out === 1'b0 && axi_clk_out === 1'b0)
        low_seen = low_seen + 1;
    end
    check(high_seen == 8 && low_seen == 8,
          $sformatf("test mode: clk_out and axi_clk_out followed test_clk high %0d and low %0d of 8 times",
                    high_seen, low_seen));

    // back to functional mode from a full reset
    power_up(1'b0);
    core_cycles(100);
    expect_status(STATUS_LOCKED | STATUS_READY, "after test mode");
    check_clocks(DIVIDER_RESET, "after test mode");
  endtask

  // transfers across a relock and a pll reset
  // The AXI domain stops with its clock and goes on where it stopped, so a
  // response that the master has not taken must still be there when the
  // clocks start again. The PCS is idle throughout.
  task automatic run_relock();
    bit [31:0] data;
    bit [31:0] next;
    bit [1:0] response;
    int epoch;
    int stops;
    int held_stops;
    int polls;
    int late;
    int spanned;
    bit busy;
    bit seen_busy;
    realtime start;
    realtime busy_ns;
    realtime worst_ns;
    power_up(1'b0);

    // read held across a relock
    start_apply(DIVIDER_ALTERNATE, "apply before a held read", epoch);
    axi_read_held(REG_ID, HOLD_CYCLES, data, response, stops, held_stops);
    check(held_stops > 0 || response == 2'b11, "ID read: the clocks did not stop while rready was held low");
    check(response == OKAY && data == ID_VALUE,
          $sformatf("ID read held across a relock: data %h response %b", data, response));
    finish_apply(DIVIDER_ALTERNATE, epoch, "apply before a held read");
    apply_dividers(DIVIDER_RESET, "back to 5 and 33");

    // write held across a relock
    start_apply(DIVIDER_ALTERNATE, "apply before a held write", epoch);
    axi_write_held(12'h018, ALL_BITS, 4'hF, HOLD_CYCLES, response, held_stops);
    check(held_stops > 0 || response == 2'b11, "write to 018: the clocks did not stop while bready was held low");
    check(response == SLVERR, $sformatf("write to 018 held across a relock: response %b", response));
    finish_apply(DIVIDER_ALTERNATE, epoch, "apply before a held write");
    expect_register(REG_PLL_DIVIDER, DIVIDER_ALTERNATE, DIVIDER_FIELDS, "PLL_DIVIDER after a relock");

    // apply_busy polled across a relock
    // Polling starts 0 to 3 cycles after the write response and rready is 0
    // to 2 cycles late at random, so that the clock stop lands in different
    // cycles of a read.
    worst_ns = 0;
    spanned = 0;
    for (int apply = 0; apply < 8; apply++) begin
      next = apply % 2 == 0 ? DIVIDER_RESET : DIVIDER_ALTERNATE;
      start_apply(next, $sformatf("polled apply %0d", apply), epoch);
      start = $realtime;
      repeat (apply % 4) @(negedge axi_clk_out);
      busy = 1'b1;
      seen_busy = 1'b0;
      polls = 0;
      while (busy && $realtime - start < APPLY_LIMIT * period_ns) begin
        late = source.below(3);
        axi_read_held(REG_STATUS, late, data, response, stops, held_stops);
        check(response == OKAY, $sformatf("polled apply %0d: STATUS read %0d, rready %0d cycles late, response %b",
                                          apply, polls, late, response));
        busy = response != OKAY || (data & STATUS_APPLY_BUSY) != 0;
        if (response == OKAY && busy)
          seen_busy = 1'b1;
        if (stops > 0)
          spanned = spanned + 1;
        polls = polls + 1;
      end
      busy_ns = $realtime - start;
      if (busy_ns > worst_ns)
        worst_ns = busy_ns;
      if (busy)
        fail($sformatf("polled apply %0d: apply_busy still high after %0d reads in %0.1f ns", apply, polls, busy_ns));
      else
        $display("polled apply %0d: apply_busy low at read %0d, %0.1f ns after PLL_APPLY, %0d clock stops",
                 apply, polls, busy_ns, clock_epoch - epoch);
      check(seen_busy, $sformatf("polled apply %0d: apply_busy was never read high", apply));
      finish_apply(next, epoch, $sformatf("polled apply %0d", apply));
    end
    $display("apply_busy fell at most %0.1f ns after PLL_APPLY, %0d STATUS reads were in flight at a clock stop",
             worst_ns, spanned);
    check(spanned > 0, "no STATUS read was in flight when the clocks stopped");

    // read held across a pll reset
    fork
      axi_read_held(REG_ID, HOLD_CYCLES, data, response, stops, held_stops);
      begin
        wait (read_holding);
        repeat (2) @(negedge axi_clk_out);
        pll_reset_pulse(10);
      end
    join
    check(held_stops > 0 || response == 2'b11, "ID read: the pll reset did not stop the clocks while rready was held low");
    check(response == OKAY && data == ID_VALUE,
          $sformatf("ID read held across a pll reset: data %h response %b", data, response));
    wait_link_up();

    // write held across a pll reset
    fork
      axi_write_held(12'h018, ALL_BITS, 4'hF, HOLD_CYCLES, response, held_stops);
      begin
        wait (write_holding);
        repeat (2) @(negedge axi_clk_out);
        pll_reset_pulse(10);
      end
    join
    check(held_stops > 0 || response == 2'b11, "write to 018: the pll reset did not stop the clocks while bready was held low");
    check(response == SLVERR, $sformatf("write to 018 held across a pll reset: response %b", response));
    wait_link_up();
    expect_status(STATUS_LOCKED | STATUS_READY, "after the pll resets");
    expect_quiet_registers("after the pll resets", DIVIDER_RESET, DIVIDER_ALTERNATE);
    check_clocks(DIVIDER_RESET, "after the pll resets");
    check_events("at the end");
  endtask

  // steps after a burst wait until it has gone out, or until the engine
  // has stopped taking it because response credits are withheld.
  task automatic wait_script_settled();
    int head;
    int still;
    head = script_head;
    still = 0;
    while (script_count > 0 && still < 32) begin
      @(negedge clk_out);
      if (script_head == head)
        still = still + 1;
      else
        still = 0;
      head = script_head;
    end
  endtask

  // cases from the protocol models
  task automatic run_protocol();
    protocol_cases_pkg::step_t step;
    bit [127:0] lane0;
    bit [127:0] lane1;
    power_up(1'b0);
    map_rams();
    load();
    check(!protocol_cases_pkg::table_full, "protocol case table overflow");
    for (int number = 0; number < protocol_cases_pkg::case_count; number++) begin
      $display("case %0d: %s", number, protocol_cases_pkg::case_name[number]);
      for (int position = protocol_cases_pkg::case_first[number]; position < protocol_cases_pkg::case_last[number]; position++) begin
        step = protocol_cases_pkg::steps[position];
        case (step.kind)
          protocol_cases_pkg::STEP_CYCLE: begin
            lane0 = make_request(step.opcode0, step.index0, 46'(17 * position + 1), 64'(1000 * position + 64));
            lane1 = make_request(step.opcode1, step.index1, 46'(17 * position + 2), 64'(1000 * position + 65));
            enqueue_bus(step.valid, lane0, lane1);
          end
          protocol_cases_pkg::STEP_IDLE: enqueue_idle(step.count);
          protocol_cases_pkg::STEP_WITHHOLD: enqueue_policy(CREDIT_WITHHOLD);
          protocol_cases_pkg::STEP_PROMPT: enqueue_policy(CREDIT_PROMPT);
          protocol_cases_pkg::STEP_GRANT: enqueue_policy(CREDIT_BUDGET, step.count);
          protocol_cases_pkg::STEP_WAIT: begin
            wait_script_settled();
            core_cycles(step.count);
          end
          protocol_cases_pkg::STEP_DRAIN: drain();
          protocol_cases_pkg::STEP_CORE_RESET: begin
            wait_script_settled();
            core_reset_pulse(step.count);
            wait_link_up();
          end
          protocol_cases_pkg::STEP_INJECT_SINGLE: inject(step.index0, 1);
          protocol_cases_pkg::STEP_INJECT_DOUBLE: inject(step.index0, 2);
          default: fail($sformatf("case %0d: unknown step kind %0d", number, step.kind));
        endcase
      end
      drain();
    end
    check_events("after the protocol cases");
  endtask

  // The resets fall just after time zero, since a two-state simulator that
  // starts them low gives the asynchronous resets no edge to act on. The
  // power-up of each run drives core_reset_n and axi_reset_n at that time.
  initial begin
    pll_reset_n = 1'b1;
    core_reset_n = 1'b1;
    axi_reset_n = 1'b1;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    #0.01;
    pll_reset_n = 1'b0;
    wait (settings_ready);
    $display("run %s seed %0d reference period %0.3f ns", test_name, seed, period_ns);
    // plain plusarg tests, since Icarus cannot switch on a string
    if ($test$plusargs("test=workload"))
      run_workload();
    else if ($test$plusargs("test=hazards"))
      run_hazards();
    else if ($test$plusargs("test=errors"))
      run_errors();
    else if ($test$plusargs("test=hot_set"))
      run_hot_set();
    else if ($test$plusargs("test=backpressure"))
      run_backpressure();
    else if ($test$plusargs("test=operations"))
      run_operations();
    else if ($test$plusargs("test=registers"))
      run_registers();
    else if ($test$plusargs("test=core_reset"))
      run_core_reset();
    else if ($test$plusargs("test=axi_reset"))
      run_axi_reset();
    else if ($test$plusargs("test=pll"))
      run_pll();
    else if ($test$plusargs("test=relock"))
      run_relock();
    else if ($test$plusargs("test=protocol"))
      run_protocol();
    else
      fail({"unknown run ", test_name});
    summary();
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %0d checks", failures, checks);
    $finish;
  end

  // verilator lint_on ZERODLY

endmodule
