`timescale 1ns/1ps

module core_pll (
  input        ref_clk,
  input        reset_n,
  input  [5:0] ref_div,
  input  [7:0] fb_div,
  output       clk_out,
  output       lock
);

  import bench_hooks_pkg::pll_force_unlock;

  localparam [5:0] LOCK_CYCLES = 6'd32;

  reg [5:0] ref_div_held;
  reg [7:0] fb_div_held;
  reg [5:0] lock_count;
  reg       oscillator;
  reg       ref_seen;
  realtime  ref_edge_time;
  realtime  ref_period;
  realtime  half_period;

  wire input_valid = !$isunknown({ref_div, fb_div}) && ref_div != 0 && fb_div != 0;
  wire held_valid = !$isunknown({ref_div_held, fb_div_held}) && ref_div_held != 0 && fb_div_held != 0;
  wire running = reset_n === 1'b1 && held_valid && ref_period > 0.0;

  // divider capture and reference period
  initial begin
    ref_seen = 1'b0;
    ref_period = 0.0;
  end

  always @(posedge ref_clk) begin
    if (ref_seen)
      ref_period <= $realtime - ref_edge_time;
    ref_edge_time <= $realtime;
    ref_seen <= 1'b1;
  end

  always @(posedge ref_clk) begin
    ref_div_held <= ref_div;
    fb_div_held <= fb_div;
  end

  // lock detector
  always @(posedge ref_clk or negedge reset_n) begin
    if (!reset_n)
      lock_count <= 0;
    else if (!input_valid || {ref_div, fb_div} !== {ref_div_held, fb_div_held} || pll_force_unlock)
      lock_count <= 0;
    else if (lock_count != LOCK_CYCLES)
      lock_count <= lock_count + 1;
  end

  assign lock = reset_n && !pll_force_unlock && lock_count == LOCK_CYCLES;

  // oscillator
  // the half period is recomputed before every edge, so a new reference period or divider
  // pair takes effect within half a cycle, without the frequency slewing of a real loop
  always begin
    oscillator = 1'b0;
    wait (running);
    while (running) begin
      half_period = ref_period * ref_div_held / fb_div_held / 2.0;
      if (pll_force_unlock)
        half_period = half_period * 0.9;
      // verilator lint_off ZERODLY
      #(half_period);
      // verilator lint_on ZERODLY
      oscillator = ~oscillator;
    end
  end

  assign clk_out = oscillator && running;

endmodule
