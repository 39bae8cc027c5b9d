// A top flop two buffers from core_clk, a regfile on the port itself, a
// four-buffer spine to the ranks' core_clk pins, and a top flop one buffer
// from each dfi_clkN, dfi_clk3's on a heavy net
module craton_ndp (core_clk,
    dfi_clk0,
    dfi_clk1,
    dfi_clk2,
    dfi_clk3,
    data_in,
    rank_data,
    dfi0_rddata,
    dfi1_rddata,
    dfi2_rddata,
    dfi3_rddata,
    own_req,
    own_host_rst_n,
    own_grant_timer,
    own_grant_postponed);
  input core_clk;
  input dfi_clk0;
  input dfi_clk1;
  input dfi_clk2;
  input dfi_clk3;
  input data_in;
  input rank_data;
  input dfi0_rddata;
  input dfi1_rddata;
  input dfi2_rddata;
  input dfi3_rddata;
  input own_req;
  input own_host_rst_n;
  input own_grant_timer;
  input own_grant_postponed;

  wire top_clock_1;
  wire top_clock_2;
  wire spine_1;
  wire spine_2;
  wire spine_3;
  wire spine_4;
  wire top_q;
  wire top_dfi_clock_0;
  wire top_dfi_q_0;
  wire top_dfi_clock_1;
  wire top_dfi_q_1;
  wire top_dfi_clock_2;
  wire top_dfi_q_2;
  wire top_dfi_clock_3;
  wire top_dfi_q_3;

  BUFx2_ASAP7_75t_R top_clock_buffer_1 (.A(core_clk),
    .Y(top_clock_1));
  BUFx2_ASAP7_75t_R top_clock_buffer_2 (.A(top_clock_1),
    .Y(top_clock_2));
  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(top_clock_2),
    .D(data_in),
    .QN(top_q));
  fakeregfile_64x64 u_memory (.wclk(core_clk),
    .rclk(core_clk),
    .wen_in(top_q));
  BUFx2_ASAP7_75t_R spine_buffer_1 (.A(core_clk),
    .Y(spine_1));
  BUFx2_ASAP7_75t_R spine_buffer_2 (.A(spine_1),
    .Y(spine_2));
  BUFx2_ASAP7_75t_R spine_buffer_3 (.A(spine_2),
    .Y(spine_3));
  BUFx2_ASAP7_75t_R spine_buffer_4 (.A(spine_3),
    .Y(spine_4));
  BUFx2_ASAP7_75t_R top_dfi_buffer_0 (.A(dfi_clk0),
    .Y(top_dfi_clock_0));
  DFFHQNx1_ASAP7_75t_R top_dfi_flop_0 (.CLK(top_dfi_clock_0),
    .D(dfi0_rddata),
    .QN(top_dfi_q_0));
  BUFx2_ASAP7_75t_R top_dfi_buffer_1 (.A(dfi_clk1),
    .Y(top_dfi_clock_1));
  DFFHQNx1_ASAP7_75t_R top_dfi_flop_1 (.CLK(top_dfi_clock_1),
    .D(dfi1_rddata),
    .QN(top_dfi_q_1));
  BUFx2_ASAP7_75t_R top_dfi_buffer_2 (.A(dfi_clk2),
    .Y(top_dfi_clock_2));
  DFFHQNx1_ASAP7_75t_R top_dfi_flop_2 (.CLK(top_dfi_clock_2),
    .D(dfi2_rddata),
    .QN(top_dfi_q_2));
  BUFx2_ASAP7_75t_R top_dfi_buffer_3 (.A(dfi_clk3),
    .Y(top_dfi_clock_3));
  DFFHQNx1_ASAP7_75t_R top_dfi_flop_3 (.CLK(top_dfi_clock_3),
    .D(dfi3_rddata),
    .QN(top_dfi_q_3));
  ndp_rank u_rank0 (.core_clk(spine_4),
    .dfi_clk(dfi_clk0),
    .core_data(rank_data),
    .dfi_rddata(dfi0_rddata),
    .own_req(own_req),
    .own_host_rst_n(own_host_rst_n),
    .own_grant_timer(own_grant_timer),
    .own_grant_postponed(own_grant_postponed));
  ndp_rank u_rank1 (.core_clk(spine_4),
    .dfi_clk(dfi_clk1),
    .core_data(rank_data),
    .dfi_rddata(dfi1_rddata),
    .own_req(own_req),
    .own_host_rst_n(own_host_rst_n),
    .own_grant_timer(own_grant_timer),
    .own_grant_postponed(own_grant_postponed));
  ndp_rank u_rank2 (.core_clk(spine_4),
    .dfi_clk(dfi_clk2),
    .core_data(rank_data),
    .dfi_rddata(dfi2_rddata),
    .own_req(own_req),
    .own_host_rst_n(own_host_rst_n),
    .own_grant_timer(own_grant_timer),
    .own_grant_postponed(own_grant_postponed));
  ndp_rank u_rank3 (.core_clk(spine_4),
    .dfi_clk(dfi_clk3),
    .core_data(rank_data),
    .dfi_rddata(dfi3_rddata),
    .own_req(own_req),
    .own_host_rst_n(own_host_rst_n),
    .own_grant_timer(own_grant_timer),
    .own_grant_postponed(own_grant_postponed));
endmodule
