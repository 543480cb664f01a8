`timescale 1ns/1ps

package reference_model_pkg;

  localparam int PAIRS = 8192;
  localparam int QUEUE_DEPTH = 4096;

  localparam bit [2:0] OP_ADD = 3'd0;
  localparam bit [2:0] OP_FETCH_ADD = 3'd1;
  localparam bit [2:0] OP_READ = 3'd2;
  localparam bit [2:0] OP_READ_CLEAR = 3'd3;
  localparam bit [2:0] OP_WRITE = 3'd4;

  localparam bit [45:0] PACKET_MAX = {46{1'b1}};
  localparam bit [63:0] BYTE_MAX = {64{1'b1}};

  localparam bit [1:0] WORD_CLEAN = 2'd0;
  localparam bit [1:0] WORD_SINGLE = 2'd1;
  localparam bit [1:0] WORD_DOUBLE = 2'd2;

  // store
  bit [45:0] packets [PAIRS];
  bit [63:0] bytes [PAIRS];
  bit [1:0] word_state [PAIRS];

  // expected responses in request order
  bit [127:0] expected_queue [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_count = 0;

  // event counters
  bit [31:0] requests = 0;
  bit [31:0] responses = 0;
  bit [31:0] corrected = 0;
  bit [31:0] uncorrectable = 0;
  bit [31:0] saturated = 0;
  bit [31:0] illegal = 0;

  function automatic bit [127:0] make_request(bit [2:0] opcode, int index, bit [45:0] packet_operand,
                                              bit [63:0] byte_operand, bit [1:0] reserved = 2'b00);
    /* verilator no_inline_task */
    bit [127:0] request;
    request[2:0] = opcode;
    request[15:3] = index[12:0];
    request[61:16] = packet_operand;
    request[125:62] = byte_operand;
    request[127:126] = reserved;
    return request;
  endfunction

  function automatic bit [127:0] make_response(bit [2:0] opcode, bit [3:0] status,
                                               bit [45:0] packet_count, bit [63:0] byte_count);
    /* verilator no_inline_task */
    bit [127:0] response;
    response = '0;
    response[2:0] = opcode;
    response[6:3] = status;
    response[61:16] = packet_count;
    response[125:62] = byte_count;
    return response;
  endfunction

  function automatic void clear_events();
    requests = 0;
    responses = 0;
    corrected = 0;
    uncorrectable = 0;
    saturated = 0;
    illegal = 0;
  endfunction

  // core reset
  function automatic void reset();
    for (int index = 0; index < PAIRS; index++) begin
      packets[index] = '0;
      bytes[index] = '0;
      word_state[index] = WORD_CLEAN;
    end
    queue_head = 0;
    queue_count = 0;
    clear_events();
  endfunction

  // dropped requests
  function automatic void flush();
    queue_head = 0;
    queue_count = 0;
  endfunction

  function automatic void inject_single(int index);
    if (word_state[index] == WORD_CLEAN)
      word_state[index] = WORD_SINGLE;
    else
      word_state[index] = WORD_DOUBLE;
  endfunction

  function automatic void inject_double(int index);
    word_state[index] = WORD_DOUBLE;
  endfunction

  // one operation, in request order
  function automatic bit [127:0] operate(bit [127:0] request);
    bit [2:0] opcode;
    int index;
    bit [45:0] old_packets;
    bit [63:0] old_bytes;
    bit [46:0] packet_sum;
    bit [64:0] byte_sum;
    bit [127:0] response;

    opcode = request[2:0];
    index = request[15:3];
    old_packets = packets[index];
    old_bytes = bytes[index];
    response = make_response(opcode, 4'b0000, '0, '0);

    if (opcode > OP_WRITE) begin
      response[6] = 1'b1;
      return response;
    end

    // an uncorrectable word stays so until a write replaces it.
    if (word_state[index] == WORD_DOUBLE) begin
      response[4] = 1'b1;
      if (opcode == OP_WRITE) begin
        packets[index] = request[61:16];
        bytes[index] = request[125:62];
        word_state[index] = WORD_CLEAN;
      end
      return response;
    end

    if (word_state[index] == WORD_SINGLE) begin
      response[3] = 1'b1;
      word_state[index] = WORD_CLEAN;
    end

    case (opcode)
      OP_ADD, OP_FETCH_ADD: begin
        packet_sum = {1'b0, old_packets} + {1'b0, request[61:16]};
        byte_sum = {1'b0, old_bytes} + {1'b0, request[125:62]};
        if (packet_sum[46]) begin
          packets[index] = PACKET_MAX;
          response[5] = 1'b1;
        end
        else begin
          packets[index] = packet_sum[45:0];
        end
        if (byte_sum[64]) begin
          bytes[index] = BYTE_MAX;
          response[5] = 1'b1;
        end
        else begin
          bytes[index] = byte_sum[63:0];
        end
        if (opcode == OP_FETCH_ADD) begin
          response[61:16] = old_packets;
          response[125:62] = old_bytes;
        end
      end
      OP_READ: begin
        response[61:16] = old_packets;
        response[125:62] = old_bytes;
      end
      OP_READ_CLEAR: begin
        response[61:16] = old_packets;
        response[125:62] = old_bytes;
        packets[index] = '0;
        bytes[index] = '0;
      end
      default: begin
        packets[index] = request[61:16];
        bytes[index] = request[125:62];
      end
    endcase
    return response;
  endfunction

  // accepted request
  function automatic bit [127:0] accept(bit [127:0] request);
    bit [127:0] response;
    response = operate(request);
    requests = requests + 1;
    if (queue_count >= QUEUE_DEPTH) begin
      $display("BENCH FAIL reference model queue overflow");
    end
    else begin
      expected_queue[(queue_head + queue_count) % QUEUE_DEPTH] = response;
      queue_count = queue_count + 1;
    end
    return response;
  endfunction

  // next expected response
  function automatic bit [127:0] retire();
    bit [127:0] response;
    response = expected_queue[queue_head];
    queue_head = (queue_head + 1) % QUEUE_DEPTH;
    queue_count = queue_count - 1;
    responses = responses + 1;
    if (response[3])
      corrected = corrected + 1;
    if (response[4])
      uncorrectable = uncorrectable + 1;
    if (response[5])
      saturated = saturated + 1;
    if (response[6])
      illegal = illegal + 1;
    return response;
  endfunction

  function automatic string describe(bit [127:0] response);
    /* verilator no_inline_task */
    return $sformatf("op %0d status %b packets %h bytes %h upper %b middle %h",
                     response[2:0], response[6:3], response[61:16], response[125:62],
                     response[127:126], response[15:7]);
  endfunction

endpackage
