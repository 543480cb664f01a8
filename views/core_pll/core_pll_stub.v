(* blackbox *)
module core_pll (
  input        ref_clk,
  input        reset_n,
  input  [5:0] ref_div,
  input  [7:0] fb_div,
  output       clk_out,
  output       lock
);
endmodule
