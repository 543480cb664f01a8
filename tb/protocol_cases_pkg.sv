`timescale 1ns/1ps

package protocol_cases_pkg;

  import reference_model_pkg::*;

  localparam int STEP_LIMIT = 2048;
  localparam int CASE_LIMIT = 64;

  // step kinds
  localparam bit [3:0] STEP_CYCLE = 4'd1;
  localparam bit [3:0] STEP_IDLE = 4'd2;
  localparam bit [3:0] STEP_WITHHOLD = 4'd3;
  localparam bit [3:0] STEP_PROMPT = 4'd4;
  localparam bit [3:0] STEP_GRANT = 4'd5;
  localparam bit [3:0] STEP_WAIT = 4'd6;
  localparam bit [3:0] STEP_DRAIN = 4'd7;
  localparam bit [3:0] STEP_CORE_RESET = 4'd8;
  localparam bit [3:0] STEP_INJECT_SINGLE = 4'd9;
  localparam bit [3:0] STEP_INJECT_DOUBLE = 4'd10;

  typedef struct packed {
    bit [3:0] kind;
    bit [1:0] valid;
    bit [2:0] opcode0;
    bit [12:0] index0;
    bit [2:0] opcode1;
    bit [12:0] index1;
    bit [15:0] count;
  } step_t;

  step_t steps [STEP_LIMIT];
  int step_count = 0;
  string case_name [CASE_LIMIT];
  int case_first [CASE_LIMIT];
  int case_last [CASE_LIMIT];
  int case_count = 0;
  bit table_full = 1'b0;

  function automatic int pair(int slice, int bank, int row);
    return (row << 5) | (bank << 3) | slice;
  endfunction

  function automatic void add_step(bit [3:0] kind, bit [1:0] valid, bit [2:0] opcode0, int index0,
                                   bit [2:0] opcode1, int index1, int count);
    step_t step;
    step.kind = kind;
    step.valid = valid;
    step.opcode0 = opcode0;
    step.index0 = index0[12:0];
    step.opcode1 = opcode1;
    step.index1 = index1[12:0];
    step.count = count[15:0];
    if (step_count < STEP_LIMIT) begin
      steps[step_count] = step;
      step_count = step_count + 1;
      case_last[case_count - 1] = step_count;
    end
    else begin
      table_full = 1'b1;
    end
  endfunction

  function automatic void begin_case(string name);
    case_name[case_count] = name;
    case_first[case_count] = step_count;
    case_last[case_count] = step_count;
    case_count = case_count + 1;
  endfunction

  // step builders
  function automatic void request(bit [2:0] opcode, int index);
    add_step(STEP_CYCLE, 2'b01, opcode, index, 3'd0, 0, 0);
  endfunction

  function automatic void request_lane1(bit [2:0] opcode, int index);
    add_step(STEP_CYCLE, 2'b10, 3'd0, 0, opcode, index, 0);
  endfunction

  function automatic void request_pair(bit [2:0] opcode0, int index0, bit [2:0] opcode1, int index1);
    add_step(STEP_CYCLE, 2'b11, opcode0, index0, opcode1, index1, 0);
  endfunction

  function automatic void idle(int cycles);
    add_step(STEP_IDLE, 2'b00, 3'd0, 0, 3'd0, 0, cycles);
  endfunction

  function automatic void withhold_credits();
    add_step(STEP_WITHHOLD, 2'b00, 3'd0, 0, 3'd0, 0, 0);
  endfunction

  function automatic void prompt_credits();
    add_step(STEP_PROMPT, 2'b00, 3'd0, 0, 3'd0, 0, 0);
  endfunction

  function automatic void grant_credits(int credits);
    add_step(STEP_GRANT, 2'b00, 3'd0, 0, 3'd0, 0, credits);
  endfunction

  function automatic void wait_cycles(int cycles);
    add_step(STEP_WAIT, 2'b00, 3'd0, 0, 3'd0, 0, cycles);
  endfunction

  function automatic void drain();
    add_step(STEP_DRAIN, 2'b00, 3'd0, 0, 3'd0, 0, 0);
  endfunction

  function automatic void core_reset(int cycles);
    add_step(STEP_CORE_RESET, 2'b00, 3'd0, 0, 3'd0, 0, cycles);
  endfunction

  function automatic void inject_single(int index);
    add_step(STEP_INJECT_SINGLE, 2'b00, 3'd0, index, 3'd0, 0, 0);
  endfunction

  function automatic void inject_double(int index);
    add_step(STEP_INJECT_DOUBLE, 2'b00, 3'd0, index, 3'd0, 0, 0);
  endfunction

  // each case is one counterexample or path from the protocol models, in the
  // order of their list of cases for the testbench. Errors may only be
  // placed in pairs that no earlier step has touched since the last core
  // reset. The hazard table size is not visible at the ports, so the
  // replaced-entry case is swept over every size the plan allows.
  function automatic void load();
    int x;
    int y;
    int z;
    int k;
    step_count = 0;
    case_count = 0;
    table_full = 1'b0;

    begin_case("distance 1 forwarding");
    x = pair(1, 0, 10);
    request(OP_FETCH_ADD, x);
    request(OP_FETCH_ADD, x);
    drain();

    begin_case("uncorrectable at distance 1");
    x = pair(2, 1, 11);
    inject_double(x);
    request(OP_FETCH_ADD, x);
    request(OP_FETCH_ADD, x);
    drain();
    request(OP_READ, x);
    drain();

    begin_case("uncorrectable at distances 2 to 4 and on a retained entry");
    for (int gap = 1; gap <= 3; gap++) begin
      x = pair(3, gap, 12 + gap);
      inject_double(x);
      request(OP_FETCH_ADD, x);
      idle(gap);
      request(OP_FETCH_ADD, x);
      drain();
      wait_cycles(20);
      request(OP_READ, x);
      request(OP_WRITE, x);
      drain();
      request(OP_READ, x);
      drain();
    end

    begin_case("write to a bad word");
    x = pair(4, 2, 13);
    inject_double(x);
    request(OP_WRITE, x);
    drain();
    request(OP_READ, x);
    drain();

    begin_case("replaced entry after a core reset, 16 entries");
    core_reset(16);
    x = pair(5, 0, 40);
    request(OP_WRITE, x);
    for (int i = 1; i <= 15; i++)
      request(OP_FETCH_ADD, pair(5, i % 4, 40 + i / 4));
    request(OP_FETCH_ADD, pair(5, 0, 44));
    request(OP_READ, x);
    drain();

    begin_case("replaced entry, 8 to 24 entries");
    k = 20;
    for (int others = 7; others <= 23; others++) begin
      x = pair(5, k % 4, 40 + k / 4);
      k = k + 1;
      request(OP_WRITE, x);
      for (int i = 0; i < others; i++) begin
        request(OP_FETCH_ADD, pair(5, k % 4, 40 + k / 4));
        k = k + 1;
      end
      request(OP_FETCH_ADD, pair(5, k % 4, 40 + k / 4));
      k = k + 1;
      request(OP_READ, x);
      drain();
    end

    begin_case("read loses its bank");
    x = pair(6, 1, 20);
    y = pair(6, 1, 21);
    z = pair(6, 2, 22);
    request(OP_FETCH_ADD, x);
    idle(3);
    request(OP_ADD, y);
    request(OP_FETCH_ADD, z);
    drain();
    request(OP_READ, y);
    drain();

    begin_case("two responses of one slice in a cycle");
    for (int i = 0; i < 12; i++) begin
      withhold_credits();
      request_pair(OP_FETCH_ADD, pair(7, i % 4, 30), OP_ADD, pair(7, (i + 1) % 4, 31));
      wait_cycles(30);
      grant_credits(2);
      wait_cycles(6);
    end
    withhold_credits();
    for (int i = 0; i < 24; i++)
      request_pair(OP_FETCH_ADD, pair(7, i % 4, 32 + i / 4), OP_ADD, pair(7, (i + 2) % 4, 32 + i / 4));
    wait_cycles(120);
    prompt_credits();
    drain();

    begin_case("slot credits after a core reset");
    withhold_credits();
    for (int i = 0; i < 24; i++)
      request_pair(OP_ADD, pair(i % 8, i % 4, 50), OP_FETCH_ADD, pair((i + 3) % 8, (i + 1) % 4, 51));
    wait_cycles(80);
    core_reset(16);
    withhold_credits();
    for (int i = 0; i < 20; i++)
      request_pair(OP_FETCH_ADD, pair(2, i % 4, 52 + i / 4), OP_ADD, pair(2, (i + 1) % 4, 52 + i / 4));
    wait_cycles(120);
    prompt_credits();
    drain();

    begin_case("order queue full");
    withhold_credits();
    for (int i = 0; i < 64; i++)
      request_pair(OP_ADD, pair(i % 8, i % 4, 60 + i / 32), OP_FETCH_ADD, pair((i + 5) % 8, (i + 2) % 4, 62 + i / 32));
    wait_cycles(200);
    prompt_credits();
    drain();

    begin_case("credits at pcs_ready rise");
    withhold_credits();
    for (int i = 0; i < 6; i++)
      request_pair(OP_ADD, pair(i, 0, 70 + i), OP_FETCH_ADD, pair(i + 1, 2, 70 + i));
    grant_credits(6);
    wait_cycles(30);
    core_reset(16);
    request_pair(OP_READ, pair(0, 0, 70), OP_READ, pair(1, 2, 70));
    request(OP_FETCH_ADD, pair(0, 0, 70));
    wait_cycles(60);
    prompt_credits();
    drain();

    begin_case("both lanes on one counter in one cycle");
    x = pair(6, 2, 90);
    request_pair(OP_WRITE, x, OP_FETCH_ADD, x);
    request_pair(OP_ADD, x, OP_READ_CLEAR, x);
    request_pair(OP_READ, x, OP_ADD, x);
    request_pair(OP_FETCH_ADD, x, OP_FETCH_ADD, x);
    drain();

    begin_case("lane 1 alone between dependent operations");
    x = pair(2, 3, 91);
    request(OP_ADD, x);
    request_lane1(OP_FETCH_ADD, x);
    request_pair(OP_READ, x, OP_WRITE, x);
    request_lane1(OP_READ, x);
    drain();

    begin_case("illegal opcodes between dependent operations");
    x = pair(4, 0, 92);
    y = pair(4, 0, 93);
    request(OP_ADD, x);
    request_pair(3'd5, x, OP_ADD, x);
    request_pair(3'd7, y, 3'd6, x);
    request(OP_READ, x);
    drain();
  endfunction

endpackage
