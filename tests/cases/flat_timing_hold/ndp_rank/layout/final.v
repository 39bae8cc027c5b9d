// Six clock buffers ahead of the rank's flop and no delay on its data
module ndp_rank (scan_clk,
    scan_in,
    scan_out);
  input scan_clk;
  input scan_in;
  output scan_out;

  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;

  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(scan_clk),
    .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1),
    .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2),
    .Y(clock_3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_3),
    .Y(clock_4));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_4),
    .Y(clock_5));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_5),
    .Y(clock_6));
  DFFHQNx1_ASAP7_75t_R rank_flop (.CLK(clock_6),
    .D(scan_in),
    .QN(scan_out));
endmodule
