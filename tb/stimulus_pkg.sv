`timescale 1ns/1ps

package stimulus_pkg;

  import reference_model_pkg::*;

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_WIDE = 2;

  // random requests live in a class so that Verilator builds each method
  // once instead of copying it into every caller.
  class stimulus_source;

    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next64();
      return int'(value % longint'(limit));
    endfunction

    function int pair_index(int slice, int bank, int row);
      return (row << 5) | (bank << 3) | slice;
    endfunction

    function int slice_index(int slice);
      return pair_index(slice, below(4), below(256));
    endfunction

    function int other_index(int slice, int avoid);
      int index;
      index = slice_index(slice);
      while (index == avoid)
        index = slice_index(slice);
      return index;
    endfunction

    function bit [2:0] legal_opcode();
      return 3'(below(5));
    endfunction

    function bit [2:0] illegal_opcode();
      return 3'(5 + below(3));
    endfunction

    // counter updates dominate the workload, as on a statistics link.
    function bit [2:0] opcode(int profile);
      int pick;
      pick = below(100);
      if (profile == PROFILE_WORKLOAD) begin
        if (pick < 80)
          return OP_ADD;
        if (pick < 88)
          return OP_FETCH_ADD;
        if (pick < 94)
          return OP_READ;
        if (pick < 97)
          return OP_READ_CLEAR;
        if (pick < 99)
          return OP_WRITE;
        return illegal_opcode();
      end
      if (pick < 24)
        return OP_ADD;
      if (pick < 46)
        return OP_FETCH_ADD;
      if (pick < 62)
        return OP_READ;
      if (pick < 76)
        return OP_READ_CLEAR;
      if (pick < 92)
        return OP_WRITE;
      return illegal_opcode();
    endfunction

    // wide operands have their top bits set half of the time, so sums
    // cross the maximum often.
    function bit [127:0] request(bit [2:0] opcode_value, int index, int profile);
      bit [45:0] packet_operand;
      bit [63:0] byte_operand;
      longint unsigned wide;
      if (profile == PROFILE_WORKLOAD) begin
        packet_operand = 46'(1 + below(4));
        byte_operand = 64'(64 + below(1455));
      end
      else if (profile == PROFILE_WIDE || below(5) == 0) begin
        wide = next64();
        packet_operand = wide[45:0];
        byte_operand = next64();
        if (below(2) == 0) begin
          packet_operand = packet_operand | (46'h3 << 44);
          byte_operand = byte_operand | (64'h3 << 62);
        end
      end
      else begin
        packet_operand = 46'(below(1000));
        byte_operand = 64'(below(100000));
      end
      return make_request(opcode_value, index, packet_operand, byte_operand, 2'(below(4)));
    endfunction

    function bit [127:0] any_request(int index, int profile);
      return request(opcode(profile), index, profile);
    endfunction

  endclass

endpackage
