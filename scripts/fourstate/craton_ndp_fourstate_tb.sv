// Four-state reset check of craton_ndp: no control output unknown after reset
`timescale 1ns/1ps

module craton_ndp_fourstate_tb;

  localparam realtime RESET_TIME = 80.0;
  localparam int STATUS_READ_CYCLES = 160;
  localparam int CHECK_CYCLES = 400;
  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime CFG_PERIOD = 2.5;
  localparam realtime HOST_PERIOD = 0.909;
  localparam realtime DFI_PERIOD = 1.818;
  localparam realtime SCAN_PERIOD = 10.0;

  // Clocks
  // cfg_clk has its own generator on the same time base as core_clk, so
  // both rise in one time step and neither sees the other's update early.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic host_clk = 1'b0;
  logic dfi_clk0 = 1'b0;
  logic dfi_clk1 = 1'b0;
  logic dfi_clk2 = 1'b0;
  logic dfi_clk3 = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  always #(HOST_PERIOD / 2) host_clk = !host_clk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // The dfi clocks are asynchronous to each other, so each starts at its own phase
  initial begin
    #0.11;
    forever #(DFI_PERIOD / 2) dfi_clk0 = !dfi_clk0;
  end

  initial begin
    #0.37;
    forever #(DFI_PERIOD / 2) dfi_clk1 = !dfi_clk1;
  end

  initial begin
    #0.62;
    forever #(DFI_PERIOD / 2) dfi_clk2 = !dfi_clk2;
  end

  initial begin
    #0.83;
    forever #(DFI_PERIOD / 2) dfi_clk3 = !dfi_clk3;
  end

  // Resets and idle inputs
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         dfi_rst_n0 = 1'b0;
  logic         dfi_rst_n1 = 1'b0;
  logic         dfi_rst_n2 = 1'b0;
  logic         dfi_rst_n3 = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [62:0]  scan_in = '0;
  logic         host_idx_valid = 1'b0;
  logic [255:0] host_idx_data = '0;
  logic         host_res_ready = 1'b0;
  logic         host_grant_valid = 1'b0;
  logic [1:0]   host_grant_rank = '0;
  logic [11:0]  host_grant_timer = '0;
  logic [3:0]   host_grant_postponed = '0;
  logic         host_release_valid = 1'b0;
  logic [1:0]   host_release_rank = '0;
  logic [255:0] dfi0_rddata = '0;
  logic         dfi0_rddata_valid = 1'b0;
  logic [255:0] dfi1_rddata = '0;
  logic         dfi1_rddata_valid = 1'b0;
  logic [255:0] dfi2_rddata = '0;
  logic         dfi2_rddata_valid = 1'b0;
  logic [255:0] dfi3_rddata = '0;
  logic         dfi3_rddata_valid = 1'b0;
  logic         axil_awvalid = 1'b0;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bready = 1'b0;
  logic         axil_arvalid = 1'b0;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rready = 1'b0;

  // Outputs
  logic         host_idx_ready;
  logic         host_res_valid;
  logic [255:0] host_res_data;
  logic         host_res_last;
  logic         host_ack_valid;
  logic [1:0]   host_ack_rank;
  logic [11:0]  host_ack_timer;
  logic [3:0]   host_ack_postponed;
  logic         host_ack_lost;
  logic [3:0]   dfi0_cs_n;
  logic [55:0]  dfi0_ca;
  logic         dfi0_rddata_en;
  logic [3:0]   dfi1_cs_n;
  logic [55:0]  dfi1_ca;
  logic         dfi1_rddata_en;
  logic [3:0]   dfi2_cs_n;
  logic [55:0]  dfi2_ca;
  logic         dfi2_rddata_en;
  logic [3:0]   dfi3_cs_n;
  logic [55:0]  dfi3_ca;
  logic         dfi3_rddata_en;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [62:0]  scan_out;

  craton_ndp dut (
    .core_clk             (core_clk),
    .cfg_clk              (cfg_clk),
    .host_clk             (host_clk),
    .dfi_clk0             (dfi_clk0),
    .dfi_clk1             (dfi_clk1),
    .dfi_clk2             (dfi_clk2),
    .dfi_clk3             (dfi_clk3),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .host_rst_n           (host_rst_n),
    .dfi_rst_n0           (dfi_rst_n0),
    .dfi_rst_n1           (dfi_rst_n1),
    .dfi_rst_n2           (dfi_rst_n2),
    .dfi_rst_n3           (dfi_rst_n3),
    .host_idx_valid       (host_idx_valid),
    .host_idx_ready       (host_idx_ready),
    .host_idx_data        (host_idx_data),
    .host_res_valid       (host_res_valid),
    .host_res_ready       (host_res_ready),
    .host_res_data        (host_res_data),
    .host_res_last        (host_res_last),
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
    .dfi0_cs_n            (dfi0_cs_n),
    .dfi0_ca              (dfi0_ca),
    .dfi0_rddata_en       (dfi0_rddata_en),
    .dfi0_rddata          (dfi0_rddata),
    .dfi0_rddata_valid    (dfi0_rddata_valid),
    .dfi1_cs_n            (dfi1_cs_n),
    .dfi1_ca              (dfi1_ca),
    .dfi1_rddata_en       (dfi1_rddata_en),
    .dfi1_rddata          (dfi1_rddata),
    .dfi1_rddata_valid    (dfi1_rddata_valid),
    .dfi2_cs_n            (dfi2_cs_n),
    .dfi2_ca              (dfi2_ca),
    .dfi2_rddata_en       (dfi2_rddata_en),
    .dfi2_rddata          (dfi2_rddata),
    .dfi2_rddata_valid    (dfi2_rddata_valid),
    .dfi3_cs_n            (dfi3_cs_n),
    .dfi3_ca              (dfi3_ca),
    .dfi3_rddata_en       (dfi3_rddata_en),
    .dfi3_rddata          (dfi3_rddata),
    .dfi3_rddata_valid    (dfi3_rddata_valid),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_awaddr          (axil_awaddr),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_bresp           (axil_bresp),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_araddr          (axil_araddr),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Unknown ports
  bit checking = 1'b0;
  int unknown_ports = 0;
  int host_samples = 0;
  int core_samples = 0;
  int cfg_samples = 0;
  int dfi_samples [4];
  string reported [$];

  function automatic void sample(string name, logic unknown);
    if (unknown) begin
      foreach (reported[index]) begin
        if (reported[index] == name) begin
          return;
        end
      end
      reported.push_back(name);
      unknown_ports++;
      $display("FOURSTATE FAIL: %s is X or Z at %0.3f ns", name, $realtime);
    end
  endfunction

  // Each port is sampled on the falling edge of its own clock. A data bus
  // counts only while its valid is high.
  always @(negedge host_clk) begin
    if (checking) begin
      host_samples++;
      sample("host_idx_ready", $isunknown(host_idx_ready));
      sample("host_res_valid", $isunknown(host_res_valid));
      sample("host_res_last", $isunknown(host_res_last));
      sample("host_ack_valid", $isunknown(host_ack_valid));
      sample("host_res_data", host_res_valid === 1'b1 && $isunknown(host_res_data));
      sample("host_ack_rank", host_ack_valid === 1'b1 && $isunknown(host_ack_rank));
      sample("host_ack_timer", host_ack_valid === 1'b1 && $isunknown(host_ack_timer));
      sample("host_ack_postponed", host_ack_valid === 1'b1 && $isunknown(host_ack_postponed));
      sample("host_ack_lost", host_ack_valid === 1'b1 && $isunknown(host_ack_lost));
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_samples++;
      sample("axil_awready", $isunknown(axil_awready));
      sample("axil_wready", $isunknown(axil_wready));
      sample("axil_bvalid", $isunknown(axil_bvalid));
      sample("axil_arready", $isunknown(axil_arready));
      sample("axil_rvalid", $isunknown(axil_rvalid));
      sample("axil_bresp", axil_bvalid === 1'b1 && $isunknown(axil_bresp));
      sample("axil_rdata", axil_rvalid === 1'b1 && $isunknown(axil_rdata));
      sample("axil_rresp", axil_rvalid === 1'b1 && $isunknown(axil_rresp));
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      sample("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge dfi_clk0) begin
    if (checking) begin
      dfi_samples[0]++;
      sample("dfi0_cs_n", $isunknown(dfi0_cs_n));
      sample("dfi0_ca", $isunknown(dfi0_ca));
      sample("dfi0_rddata_en", $isunknown(dfi0_rddata_en));
    end
  end

  always @(negedge dfi_clk1) begin
    if (checking) begin
      dfi_samples[1]++;
      sample("dfi1_cs_n", $isunknown(dfi1_cs_n));
      sample("dfi1_ca", $isunknown(dfi1_ca));
      sample("dfi1_rddata_en", $isunknown(dfi1_rddata_en));
    end
  end

  always @(negedge dfi_clk2) begin
    if (checking) begin
      dfi_samples[2]++;
      sample("dfi2_cs_n", $isunknown(dfi2_cs_n));
      sample("dfi2_ca", $isunknown(dfi2_ca));
      sample("dfi2_rddata_en", $isunknown(dfi2_rddata_en));
    end
  end

  always @(negedge dfi_clk3) begin
    if (checking) begin
      dfi_samples[3]++;
      sample("dfi3_cs_n", $isunknown(dfi3_cs_n));
      sample("dfi3_ca", $isunknown(dfi3_ca));
      sample("dfi3_rddata_en", $isunknown(dfi3_rddata_en));
    end
  end

  // Ports under check, read back by the script against the RTL's output list
  initial begin
    $display("FOURSTATE PORTS host_idx_ready host_res_valid host_res_last host_res_data host_ack_valid host_ack_rank host_ack_timer host_ack_postponed host_ack_lost");
    $display("FOURSTATE PORTS dfi0_cs_n dfi0_ca dfi0_rddata_en dfi1_cs_n dfi1_ca dfi1_rddata_en dfi2_cs_n dfi2_ca dfi2_rddata_en dfi3_cs_n dfi3_ca dfi3_rddata_en");
    $display("FOURSTATE PORTS axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp scan_out");
  end

  // Reset, release and check
  // The resets are released apart from every clock edge, and the check
  // starts at the release, because every register must already be reset.
  initial begin
    #(RESET_TIME + 0.013);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    host_rst_n = 1'b1;
    dfi_rst_n0 = 1'b1;
    dfi_rst_n1 = 1'b1;
    dfi_rst_n2 = 1'b1;
    dfi_rst_n3 = 1'b1;
    checking = 1'b1;

    // One STATUS read late in the window puts a value on axil_rdata
    repeat (STATUS_READ_CYCLES) @(posedge cfg_clk);
    #0.1;
    axil_araddr = 8'h00;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    @(posedge cfg_clk);
    while (axil_arready !== 1'b1) begin
      @(posedge cfg_clk);
    end
    #0.1;
    axil_arvalid = 1'b0;
    @(posedge cfg_clk);
    while (axil_rvalid !== 1'b1) begin
      @(posedge cfg_clk);
    end
    $display("FOURSTATE STATUS 0x%08h at %0.3f ns", axil_rdata, $realtime);
    #0.1;
    axil_rready = 1'b0;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    $display("FOURSTATE samples host %0d core %0d cfg %0d dfi %0d %0d %0d %0d", host_samples, core_samples,
             cfg_samples, dfi_samples[0], dfi_samples[1], dfi_samples[2], dfi_samples[3]);
    if (host_samples < CHECK_CYCLES || core_samples < CHECK_CYCLES || cfg_samples < CHECK_CYCLES / 2
        || dfi_samples[0] < CHECK_CYCLES / 2 || dfi_samples[1] < CHECK_CYCLES / 2
        || dfi_samples[2] < CHECK_CYCLES / 2 || dfi_samples[3] < CHECK_CYCLES / 2) begin
      $display("FOURSTATE FAIL: a clock domain was sampled too few times");
      $fatal(1);
    end
    if (unknown_ports != 0) begin
      $display("FOURSTATE FAIL: %0d ports unknown after reset", unknown_ports);
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  // A hung read ends the run
  initial begin
    #(RESET_TIME + 2000.0);
    $display("FOURSTATE FAIL: time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
