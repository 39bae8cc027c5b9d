// Craton-NDP top level with its four rank partitions
module craton_ndp (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         host_clk,
  input  logic         dfi_clk0,
  input  logic         dfi_clk1,
  input  logic         dfi_clk2,
  input  logic         dfi_clk3,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         host_rst_n,
  input  logic         dfi_rst_n0,
  input  logic         dfi_rst_n1,
  input  logic         dfi_rst_n2,
  input  logic         dfi_rst_n3,
  input  logic         host_idx_valid,
  output logic         host_idx_ready,
  input  logic [255:0] host_idx_data,
  output logic         host_res_valid,
  input  logic         host_res_ready,
  output logic [255:0] host_res_data,
  output logic         host_res_last,
  input  logic         host_grant_valid,
  input  logic [1:0]   host_grant_rank,
  input  logic [11:0]  host_grant_timer,
  input  logic [3:0]   host_grant_postponed,
  input  logic         host_release_valid,
  input  logic [1:0]   host_release_rank,
  output logic         host_ack_valid,
  output logic [1:0]   host_ack_rank,
  output logic [11:0]  host_ack_timer,
  output logic [3:0]   host_ack_postponed,
  output logic         host_ack_lost,
  output logic [3:0]   dfi0_cs_n,
  output logic [55:0]  dfi0_ca,
  output logic         dfi0_rddata_en,
  input  logic [255:0] dfi0_rddata,
  input  logic         dfi0_rddata_valid,
  output logic [3:0]   dfi1_cs_n,
  output logic [55:0]  dfi1_ca,
  output logic         dfi1_rddata_en,
  input  logic [255:0] dfi1_rddata,
  input  logic         dfi1_rddata_valid,
  output logic [3:0]   dfi2_cs_n,
  output logic [55:0]  dfi2_ca,
  output logic         dfi2_rddata_en,
  input  logic [255:0] dfi2_rddata,
  input  logic         dfi2_rddata_valid,
  output logic [3:0]   dfi3_cs_n,
  output logic [55:0]  dfi3_ca,
  output logic         dfi3_rddata_en,
  input  logic [255:0] dfi3_rddata,
  input  logic         dfi3_rddata_valid,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  // Top chain inputs 52 to 56 have no load until scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [62:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [62:0]  scan_out
);

  logic         core_clock;
  logic         cfg_clock;
  logic         host_clock;
  logic [3:0]   dfi_clock;
  logic         core_reset_n;
  logic         cfg_reset_n;
  logic         host_reset_n;
  logic [3:0]   dfi_reset_n;

  logic         hold;
  logic         hold_host;
  logic         discard;
  logic         stopping;
  logic         load_credits;
  logic         replay_req;
  logic         replay_running;
  logic         replay_ack;
  logic         status_abort;
  logic         idle;
  logic [3:0]   owned_host;
  logic [3:0]   lost_req;
  logic [3:0]   lost_taken;
  logic         limit_valid;
  logic [3:0]   limit_held;
  logic         cfg_toggle;
  logic [4:0]   cfg_addr;
  logic [26:0]  cfg_data;

  logic         index_write;
  logic [6:0]   index_write_addr;
  logic [255:0] index_write_data;
  logic [7:0]   index_write_gray;
  logic [7:0]   index_free_gray;
  logic         index_read;
  logic [6:0]   index_read_addr;
  logic [255:0] index_rdata;
  logic         queue_empty;
  logic [3:0]   fetch_request;
  logic [3:0]   fetch_issued;
  logic [3:0]   fetch_load;
  logic [3:0]   fetch_idle;

  logic         phase;
  logic         read_even;
  logic         read_odd;
  logic [7:0]   read_addr;
  logic [6:0]   read_bag;
  logic [27:0]  done_bag;
  logic [3:0]   flush_idle;
  logic [511:0] even_rdata;
  logic [511:0] odd_rdata;
  logic         result_write;
  logic [5:0]   result_write_addr;
  logic [255:0] result_write_data;
  logic [2:0]   result_write_gray;
  logic [2:0]   result_read_gray;
  logic         result_read;
  logic [5:0]   result_read_addr;
  logic [255:0] result_rdata;
  logic         fifo_empty;
  logic         readout_idle;

  logic [3:0]   lk_valid;
  logic [127:0] lk_data;
  logic [3:0]   lk_credit;
  logic         lk_abort;
  logic [3:0]   lk_idle;
  logic [3:0]   fl_valid;
  logic [3:0]   fl_ready;
  logic [511:0] fl_data;
  logic [3:0]   own_req;
  logic [47:0]  own_grant_timer;
  logic [15:0]  own_grant_postponed;
  logic [3:0]   own_owned;
  logic [47:0]  own_ack_timer;
  logic [15:0]  own_ack_postponed;
  logic [55:0]  rank_scan_out;
  logic [55:0]  scan_latched;

  // Test clock muxes
  ndp_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ndp_clock_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  ndp_clock_mux u_host_clk_mux (
    .func_clk  (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (host_clock)
  );

  ndp_clock_mux u_dfi0_clk_mux (
    .func_clk  (dfi_clk0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dfi_clock[0])
  );

  ndp_clock_mux u_dfi1_clk_mux (
    .func_clk  (dfi_clk1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dfi_clock[1])
  );

  ndp_clock_mux u_dfi2_clk_mux (
    .func_clk  (dfi_clk2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dfi_clock[2])
  );

  ndp_clock_mux u_dfi3_clk_mux (
    .func_clk  (dfi_clk3),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dfi_clock[3])
  );

  // Reset synchronizers
  ndp_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  ndp_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  ndp_reset_sync u_host_reset_sync (
    .clk       (host_clock),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_n)
  );

  ndp_reset_sync u_dfi0_reset_sync (
    .clk       (dfi_clock[0]),
    .rst_n_in  (dfi_rst_n0),
    .test_mode (test_mode),
    .rst_n_out (dfi_reset_n[0])
  );

  ndp_reset_sync u_dfi1_reset_sync (
    .clk       (dfi_clock[1]),
    .rst_n_in  (dfi_rst_n1),
    .test_mode (test_mode),
    .rst_n_out (dfi_reset_n[1])
  );

  ndp_reset_sync u_dfi2_reset_sync (
    .clk       (dfi_clock[2]),
    .rst_n_in  (dfi_rst_n2),
    .test_mode (test_mode),
    .rst_n_out (dfi_reset_n[2])
  );

  ndp_reset_sync u_dfi3_reset_sync (
    .clk       (dfi_clock[3]),
    .rst_n_in  (dfi_rst_n3),
    .test_mode (test_mode),
    .rst_n_out (dfi_reset_n[3])
  );

  // Abort sequence
  ndp_abort_control u_abort_control (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .host_rst_n     (host_reset_n),
    .cfg_rst_n      (cfg_reset_n),
    .dfi_rst_n      (dfi_reset_n),
    .lk_idle        (lk_idle),
    .fifo_empty     (fifo_empty),
    .replay_running (replay_running),
    .replay_ack     (replay_ack),
    .status_abort   (status_abort),
    .queue_empty    (queue_empty),
    .fetch_idle     (fetch_idle),
    .flush_idle     (flush_idle),
    .readout_idle   (readout_idle),
    .lk_abort       (lk_abort),
    .discard        (discard),
    .stopping       (stopping),
    .load_credits   (load_credits),
    .replay_req     (replay_req),
    .hold           (hold),
    .idle           (idle)
  );

  ndp_sync u_hold_sync (
    .clk (host_clock),
    .d   (hold),
    .q   (hold_host)
  );

  // Registers
  ndp_registers u_registers (
    .clk            (cfg_clock),
    .rst_n          (cfg_reset_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .abort_active   (lk_abort),
    .idle           (idle),
    .replay_req     (replay_req),
    .owned          (owned_host),
    .lost_req       (lost_req),
    .replay_running (replay_running),
    .replay_ack     (replay_ack),
    .status_abort   (status_abort),
    .cfg_toggle     (cfg_toggle),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .lost_taken     (lost_taken),
    .limit_valid    (limit_valid),
    .limit_held     (limit_held)
  );

  // Ownership
  ndp_own_bridge u_own_bridge (
    .clk                  (host_clock),
    .rst_n                (host_reset_n),
    .host_grant_valid     (host_grant_valid),
    .host_grant_rank      (host_grant_rank),
    .host_grant_timer     (host_grant_timer),
    .host_grant_postponed (host_grant_postponed),
    .host_release_valid   (host_release_valid),
    .host_release_rank    (host_release_rank),
    .host_ack_valid       (host_ack_valid),
    .host_ack_rank        (host_ack_rank),
    .host_ack_timer       (host_ack_timer),
    .host_ack_postponed   (host_ack_postponed),
    .host_ack_lost        (host_ack_lost),
    .own_req              (own_req),
    .own_grant_timer      (own_grant_timer),
    .own_grant_postponed  (own_grant_postponed),
    .own_owned            (own_owned),
    .own_ack_timer        (own_ack_timer),
    .own_ack_postponed    (own_ack_postponed),
    .dfi_rst_n            (dfi_reset_n),
    .limit_valid          (limit_valid),
    .limit_held           (limit_held),
    .lost_taken           (lost_taken),
    .held                 (hold_host),
    .owned                (owned_host),
    .lost_req             (lost_req)
  );

  // Index queue
  ndp_index_write u_index_write (
    .clk            (host_clock),
    .rst_n          (host_reset_n),
    .hold           (hold_host),
    .host_idx_valid (host_idx_valid),
    .host_idx_ready (host_idx_ready),
    .host_idx_data  (host_idx_data),
    .free_gray      (index_free_gray),
    .write_gray     (index_write_gray),
    .macro_write    (index_write),
    .macro_addr     (index_write_addr),
    .macro_data     (index_write_data)
  );

  ndp_index_read u_index_read (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .discard    (discard),
    .write_gray (index_write_gray),
    .request    (fetch_request),
    .issued     (fetch_issued),
    .load       (fetch_load),
    .macro_read (index_read),
    .macro_addr (index_read_addr),
    .free_gray  (index_free_gray),
    .empty      (queue_empty)
  );

  // Result store readout
  ndp_readout u_readout (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .discard     (discard),
    .done_bag    (done_bag),
    .even_rdata  (even_rdata),
    .odd_rdata   (odd_rdata),
    .read_gray   (result_read_gray),
    .phase       (phase),
    .read_even   (read_even),
    .read_odd    (read_odd),
    .read_addr   (read_addr),
    .read_bag    (read_bag),
    .macro_write (result_write),
    .macro_addr  (result_write_addr),
    .macro_data  (result_write_data),
    .write_gray  (result_write_gray),
    .fifo_empty  (fifo_empty),
    .idle        (readout_idle)
  );

  ndp_result_read u_result_read (
    .clk            (host_clock),
    .rst_n          (host_reset_n),
    .test_mode      (test_mode),
    .hold           (hold_host),
    .write_gray     (result_write_gray),
    .macro_read     (result_read),
    .macro_addr     (result_read_addr),
    .macro_rdata    (result_rdata),
    .read_gray      (result_read_gray),
    .host_res_valid (host_res_valid),
    .host_res_ready (host_res_ready),
    .host_res_data  (host_res_data),
    .host_res_last  (host_res_last)
  );

  // Rank columns
  for (genvar rank = 0; rank < 4; rank++) begin : g_column
    logic [127:0] even_data;
    logic [127:0] odd_data;
    logic         write_even;
    logic         write_odd;
    logic [7:0]   even_addr;
    logic [7:0]   odd_addr;

    ndp_regfile_128x64 u_index_regfile (
      .wclk  (host_clock),
      .write (index_write),
      .waddr (index_write_addr),
      .wdata (index_write_data[64*rank +: 64]),
      .rclk  (core_clock),
      .read  (index_read),
      .raddr (index_read_addr),
      .rdata (index_rdata[64*rank +: 64])
    );

    ndp_link_fetch u_link_fetch (
      .clk          (core_clock),
      .rst_n        (core_reset_n),
      .test_mode    (test_mode),
      .discard      (discard),
      .stopping     (stopping),
      .load_credits (load_credits),
      .request      (fetch_request[rank]),
      .issued       (fetch_issued[rank]),
      .load         (fetch_load[rank]),
      .index_word   (index_rdata),
      .lk_valid     (lk_valid[rank]),
      .lk_data      (lk_data[32*rank +: 32]),
      .lk_credit    (lk_credit[rank]),
      .idle         (fetch_idle[rank])
    );

    ndp_flush_capture u_flush_capture (
      .clk        (core_clock),
      .rst_n      (core_reset_n),
      .test_mode  (test_mode),
      .discard    (discard),
      .phase      (phase),
      .read_bag   (read_bag),
      .fl_valid   (fl_valid[rank]),
      .fl_ready   (fl_ready[rank]),
      .fl_data    (fl_data[128*rank +: 128]),
      .even_data  (even_data),
      .odd_data   (odd_data),
      .write_even (write_even),
      .write_odd  (write_odd),
      .even_addr  (even_addr),
      .odd_addr   (odd_addr),
      .done_bag   (done_bag[7*rank +: 7]),
      .idle       (flush_idle[rank])
    );

    ndp_result_bank u_even_bank (
      .clk        (core_clock),
      .rst_n      (core_reset_n),
      .write      (write_even),
      .write_addr (even_addr),
      .read       (read_even),
      .read_addr  (read_addr),
      .wdata      (even_data),
      .rdata      (even_rdata[128*rank +: 128])
    );

    ndp_result_bank u_odd_bank (
      .clk        (core_clock),
      .rst_n      (core_reset_n),
      .write      (write_odd),
      .write_addr (odd_addr),
      .read       (read_odd),
      .read_addr  (read_addr),
      .wdata      (odd_data),
      .rdata      (odd_rdata[128*rank +: 128])
    );

    ndp_regfile_64x64 u_result_regfile (
      .wclk  (core_clock),
      .write (result_write),
      .waddr (result_write_addr),
      .wdata (result_write_data[64*rank +: 64]),
      .rclk  (host_clock),
      .read  (result_read),
      .raddr (result_read_addr),
      .rdata (result_rdata[64*rank +: 64])
    );
  end

  // Rank partitions
  ndp_rank u_rank0 (
    .core_clk            (core_clock),
    .dfi_clk             (dfi_clock[0]),
    .core_rst_n          (core_reset_n),
    .dfi_rst_n           (dfi_reset_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:0]),
    .scan_out            (rank_scan_out[13:0]),
    .lk_valid            (lk_valid[0]),
    .lk_data             (lk_data[31:0]),
    .lk_credit           (lk_credit[0]),
    .lk_abort            (lk_abort),
    .lk_idle             (lk_idle[0]),
    .fl_valid            (fl_valid[0]),
    .fl_ready            (fl_ready[0]),
    .fl_data             (fl_data[127:0]),
    .cfg_toggle          (cfg_toggle),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .own_req             (own_req[0]),
    .own_grant_timer     (own_grant_timer[11:0]),
    .own_grant_postponed (own_grant_postponed[3:0]),
    .own_host_rst_n      (host_reset_n),
    .own_owned           (own_owned[0]),
    .own_ack_timer       (own_ack_timer[11:0]),
    .own_ack_postponed   (own_ack_postponed[3:0]),
    .dfi_cs_n            (dfi0_cs_n),
    .dfi_ca              (dfi0_ca),
    .dfi_rddata_en       (dfi0_rddata_en),
    .dfi_rddata          (dfi0_rddata),
    .dfi_rddata_valid    (dfi0_rddata_valid)
  );

  ndp_rank u_rank1 (
    .core_clk            (core_clock),
    .dfi_clk             (dfi_clock[1]),
    .core_rst_n          (core_reset_n),
    .dfi_rst_n           (dfi_reset_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:14]),
    .scan_out            (rank_scan_out[27:14]),
    .lk_valid            (lk_valid[1]),
    .lk_data             (lk_data[63:32]),
    .lk_credit           (lk_credit[1]),
    .lk_abort            (lk_abort),
    .lk_idle             (lk_idle[1]),
    .fl_valid            (fl_valid[1]),
    .fl_ready            (fl_ready[1]),
    .fl_data             (fl_data[255:128]),
    .cfg_toggle          (cfg_toggle),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .own_req             (own_req[1]),
    .own_grant_timer     (own_grant_timer[23:12]),
    .own_grant_postponed (own_grant_postponed[7:4]),
    .own_host_rst_n      (host_reset_n),
    .own_owned           (own_owned[1]),
    .own_ack_timer       (own_ack_timer[23:12]),
    .own_ack_postponed   (own_ack_postponed[7:4]),
    .dfi_cs_n            (dfi1_cs_n),
    .dfi_ca              (dfi1_ca),
    .dfi_rddata_en       (dfi1_rddata_en),
    .dfi_rddata          (dfi1_rddata),
    .dfi_rddata_valid    (dfi1_rddata_valid)
  );

  ndp_rank u_rank2 (
    .core_clk            (core_clock),
    .dfi_clk             (dfi_clock[2]),
    .core_rst_n          (core_reset_n),
    .dfi_rst_n           (dfi_reset_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[41:28]),
    .scan_out            (rank_scan_out[41:28]),
    .lk_valid            (lk_valid[2]),
    .lk_data             (lk_data[95:64]),
    .lk_credit           (lk_credit[2]),
    .lk_abort            (lk_abort),
    .lk_idle             (lk_idle[2]),
    .fl_valid            (fl_valid[2]),
    .fl_ready            (fl_ready[2]),
    .fl_data             (fl_data[383:256]),
    .cfg_toggle          (cfg_toggle),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .own_req             (own_req[2]),
    .own_grant_timer     (own_grant_timer[35:24]),
    .own_grant_postponed (own_grant_postponed[11:8]),
    .own_host_rst_n      (host_reset_n),
    .own_owned           (own_owned[2]),
    .own_ack_timer       (own_ack_timer[35:24]),
    .own_ack_postponed   (own_ack_postponed[11:8]),
    .dfi_cs_n            (dfi2_cs_n),
    .dfi_ca              (dfi2_ca),
    .dfi_rddata_en       (dfi2_rddata_en),
    .dfi_rddata          (dfi2_rddata),
    .dfi_rddata_valid    (dfi2_rddata_valid)
  );

  ndp_rank u_rank3 (
    .core_clk            (core_clock),
    .dfi_clk             (dfi_clock[3]),
    .core_rst_n          (core_reset_n),
    .dfi_rst_n           (dfi_reset_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[55:42]),
    .scan_out            (rank_scan_out[55:42]),
    .lk_valid            (lk_valid[3]),
    .lk_data             (lk_data[127:96]),
    .lk_credit           (lk_credit[3]),
    .lk_abort            (lk_abort),
    .lk_idle             (lk_idle[3]),
    .fl_valid            (fl_valid[3]),
    .fl_ready            (fl_ready[3]),
    .fl_data             (fl_data[511:384]),
    .cfg_toggle          (cfg_toggle),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .own_req             (own_req[3]),
    .own_grant_timer     (own_grant_timer[47:36]),
    .own_grant_postponed (own_grant_postponed[15:12]),
    .own_host_rst_n      (host_reset_n),
    .own_owned           (own_owned[3]),
    .own_ack_timer       (own_ack_timer[47:36]),
    .own_ack_postponed   (own_ack_postponed[15:12]),
    .dfi_cs_n            (dfi3_cs_n),
    .dfi_ca              (dfi3_ca),
    .dfi_rddata_en       (dfi3_rddata_en),
    .dfi_rddata          (dfi3_rddata),
    .dfi_rddata_valid    (dfi3_rddata_valid)
  );

  // Lockup latches on the rank chains, each clocked by its chain's domain
  for (genvar chain = 0; chain < 56; chain++) begin : g_lockup
    logic latch_clk;

    if ((chain % 14) < 9) begin : g_dfi
      assign latch_clk = dfi_clock[chain / 14];
    end else begin : g_core
      assign latch_clk = core_clock;
    end

    ndp_lockup_latch u_latch (
      .clk (latch_clk),
      .d   (rank_scan_out[chain]),
      .q   (scan_latched[chain])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out = {7'b0000000, scan_latched};

endmodule
