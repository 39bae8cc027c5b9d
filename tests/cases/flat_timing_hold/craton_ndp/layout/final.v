// Shift path from a top flop into the ranks, whose flop is clocked late
module craton_ndp (scan_clk,
    scan_in,
    scan_out);
  input scan_clk;
  input scan_in;
  output [3:0] scan_out;

  wire top_q;

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(scan_clk),
    .D(scan_in),
    .QN(top_q));
  ndp_rank u_rank0 (.scan_clk(scan_clk),
    .scan_in(top_q),
    .scan_out(scan_out[0]));
  ndp_rank u_rank1 (.scan_clk(scan_clk),
    .scan_in(top_q),
    .scan_out(scan_out[1]));
  ndp_rank u_rank2 (.scan_clk(scan_clk),
    .scan_in(top_q),
    .scan_out(scan_out[2]));
  ndp_rank u_rank3 (.scan_clk(scan_clk),
    .scan_in(top_q),
    .scan_out(scan_out[3]));
endmodule
