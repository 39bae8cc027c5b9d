// Self-checking top-level testbench of craton_ndp
`timescale 1ns/1ps

module craton_ndp_tb;

  import craton_ndp_bench_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] TABLE_BASE0 = 8'h10;
  localparam logic [7:0] TIMING0 = 8'h30;
  localparam int TIMING_FIELDS = 14;
  localparam real HOST_PERIOD = 0.909;

  // DDR5-4400 at 16 Gb, in dfi_clk cycles of 4 tCK
  localparam timing_t DDR5_4400 = '{trcd: 9, trp: 10, tras: 18, trc: 27, trrd_s: 2, trrd_l: 3, tfaw: 8,
                                    tccd_s: 2, tccd_l: 3, trtp: 5, trfc: 164, trefi: 2145,
                                    rd_latency: 9, ref_limit: 4};
  localparam timing_t RESET_VALUES = '{trcd: 9, trp: 10, tras: 18, trc: 27, trrd_s: 2, trrd_l: 3, tfaw: 10,
                                       tccd_s: 2, tccd_l: 3, trtp: 5, trfc: 164, trefi: 2145,
                                       rd_latency: 9, ref_limit: 4};
  localparam timing_t CONSERVATIVE = '{trcd: 11, trp: 10, tras: 20, trc: 31, trrd_s: 3, trrd_l: 4, tfaw: 12,
                                       tccd_s: 3, tccd_l: 4, trtp: 6, trfc: 170, trefi: 2000,
                                       rd_latency: 7, ref_limit: 3};

  typedef enum int {SPREAD, RANDOM_ROWS, ROW_HITS, CONFLICTS, STRIDE7, SAME_GROUP} pattern_t;

  // Clocks and resets
  real core_period = 1.25;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic host_clk = 0;
  logic [3:0] dfi_clk = '0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic host_rst_n = 0;
  logic [3:0] dfi_rst_n = '0;
  bit monitor_on = 0;

  // Host port
  logic         host_idx_valid;
  logic         host_idx_ready;
  logic [255:0] host_idx_data;
  logic         host_res_valid;
  logic         host_res_ready;
  logic [255:0] host_res_data;
  logic         host_res_last;
  logic         host_grant_valid = 0;
  logic [1:0]   host_grant_rank = '0;
  logic [11:0]  host_grant_timer = '0;
  logic [3:0]   host_grant_postponed = '0;
  logic         host_release_valid = 0;
  logic [1:0]   host_release_rank = '0;
  logic         host_ack_valid;
  logic [1:0]   host_ack_rank;
  logic [11:0]  host_ack_timer;
  logic [3:0]   host_ack_postponed;
  logic         host_ack_lost;

  // DFI slices
  logic [3:0]   dfi_cs_n [4];
  logic [55:0]  dfi_ca [4];
  logic         dfi_rddata_en [4];
  logic [255:0] dfi_rddata [4];
  logic         dfi_rddata_valid [4];

  // AXI4-Lite
  logic        axil_awvalid, axil_awready;
  logic [7:0]  axil_awaddr;
  logic        axil_wvalid, axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid, axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid, axil_arready;
  logic [7:0]  axil_araddr;
  logic        axil_rvalid, axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // Test and scan
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [62:0] scan_in = '0;
  logic [62:0] scan_out;

  // Register mirror and per-rank model state
  timing_t     programmed = RESET_VALUES;
  logic [26:0] table_base [8];
  int          phy_latency [4];
  int          dfi_cycles [4];
  bit          engine_owned [4];
  bit          grant_ok [4];
  int          refresh_timer [4];
  int          refresh_count [4];
  int          rd_count [4];
  int          ref_count [4];
  int          open_banks [4];
  int          reads_in_flight [4];
  real         worst_ack_cycles [4];
  int          acks_timed [4];

  string test_name = "workload";
  int    lanes = 4;
  int    own_us = 20;
  string only_case = "";

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    forever begin
      #0.455 host_clk = 1;
      #0.454 host_clk = 0;
    end
  end

  // Each dfi clock has its own phase and a period within 1% of 1.818 ns
  for (genvar r = 0; r < 4; r++) begin : dfi_clock
    localparam realtime OFFSET = 0.211 + 0.437 * r;
    localparam realtime HALF = 0.909 + 0.002 * ((r % 2 == 1) ? r : -r);
    initial begin
      #(OFFSET);
      forever begin
        #(HALF) dfi_clk[r] = 1;
        #(HALF) dfi_clk[r] = 0;
      end
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
    end
  end

  craton_ndp dut (
    .core_clk             (core_clk),
    .cfg_clk              (cfg_clk),
    .host_clk             (host_clk),
    .dfi_clk0             (dfi_clk[0]),
    .dfi_clk1             (dfi_clk[1]),
    .dfi_clk2             (dfi_clk[2]),
    .dfi_clk3             (dfi_clk[3]),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .host_rst_n           (host_rst_n),
    .dfi_rst_n0           (dfi_rst_n[0]),
    .dfi_rst_n1           (dfi_rst_n[1]),
    .dfi_rst_n2           (dfi_rst_n[2]),
    .dfi_rst_n3           (dfi_rst_n[3]),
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
    .dfi0_cs_n            (dfi_cs_n[0]),
    .dfi0_ca              (dfi_ca[0]),
    .dfi0_rddata_en       (dfi_rddata_en[0]),
    .dfi0_rddata          (dfi_rddata[0]),
    .dfi0_rddata_valid    (dfi_rddata_valid[0]),
    .dfi1_cs_n            (dfi_cs_n[1]),
    .dfi1_ca              (dfi_ca[1]),
    .dfi1_rddata_en       (dfi_rddata_en[1]),
    .dfi1_rddata          (dfi_rddata[1]),
    .dfi1_rddata_valid    (dfi_rddata_valid[1]),
    .dfi2_cs_n            (dfi_cs_n[2]),
    .dfi2_ca              (dfi_ca[2]),
    .dfi2_rddata_en       (dfi_rddata_en[2]),
    .dfi2_rddata          (dfi_rddata[2]),
    .dfi2_rddata_valid    (dfi_rddata_valid[2]),
    .dfi3_cs_n            (dfi_cs_n[3]),
    .dfi3_ca              (dfi_ca[3]),
    .dfi3_rddata_en       (dfi_rddata_en[3]),
    .dfi3_rddata          (dfi_rddata[3]),
    .dfi3_rddata_valid    (dfi_rddata_valid[3]),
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

  ndp_tb_stream u_stream (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .monitor_on (monitor_on),
    .idx_valid  (host_idx_valid),
    .idx_ready  (host_idx_ready),
    .idx_data   (host_idx_data),
    .res_valid  (host_res_valid),
    .res_ready  (host_res_ready),
    .res_data   (host_res_data),
    .res_last   (host_res_last),
    .table_base (table_base)
  );

  ndp_tb_axil u_axil (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .monitor_on (monitor_on),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .awaddr     (axil_awaddr),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .bresp      (axil_bresp),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .araddr     (axil_araddr),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp)
  );

  for (genvar r = 0; r < 4; r++) begin : rank_model
    ndp_tb_dram #(.RANK(r)) u_dram (
      .dfi_clk         (dfi_clk[r]),
      .dfi_rst_n       (dfi_rst_n[r]),
      .cs_n            (dfi_cs_n[r]),
      .ca              (dfi_ca[r]),
      .rddata_en       (dfi_rddata_en[r]),
      .rddata          (dfi_rddata[r]),
      .rddata_valid    (dfi_rddata_valid[r]),
      .host_clk        (host_clk),
      .host_rst_n      (host_rst_n),
      .grant_valid     (host_grant_valid),
      .grant_rank      (host_grant_rank),
      .grant_timer     (host_grant_timer),
      .grant_postponed (host_grant_postponed),
      .release_valid   (host_release_valid),
      .release_rank    (host_release_rank),
      .ack_valid       (host_ack_valid),
      .ack_rank        (host_ack_rank),
      .ack_timer       (host_ack_timer),
      .ack_postponed   (host_ack_postponed),
      .ack_lost        (host_ack_lost),
      .programmed      (programmed),
      .phy_latency     (phy_latency[r]),
      .monitor_on      (monitor_on),
      .host_period_ns  (HOST_PERIOD),
      .dfi_cycles      (dfi_cycles[r]),
      .engine_owned    (engine_owned[r]),
      .grant_ok        (grant_ok[r]),
      .refresh_timer   (refresh_timer[r]),
      .refresh_count   (refresh_count[r]),
      .rd_count        (rd_count[r]),
      .ref_count       (ref_count[r]),
      .open_banks      (open_banks[r]),
      .reads_in_flight (reads_in_flight[r]),
      .worst_ack_cycles (worst_ack_cycles[r]),
      .acks_timed      (acks_timed[r])
    );
  end

  // Grant and release requests, one a cycle on the host port
  typedef struct {
    bit release_request;
    int rank;
    int timer;
    int count;
  } own_request_t;

  own_request_t own_requests [$];

  always @(posedge host_clk) begin
    own_request_t request;
    host_grant_valid <= 0;
    host_release_valid <= 0;
    if (own_requests.size() != 0) begin
      request = own_requests.pop_front();
      if (request.release_request) begin
        host_release_valid <= 1;
        host_release_rank <= 2'(request.rank);
      end else begin
        host_grant_valid <= 1;
        host_grant_rank <= 2'(request.rank);
        host_grant_timer <= 12'(request.timer < 0 ? refresh_timer[request.rank] : request.timer);
        host_grant_postponed <= 4'(request.count < 0 ? refresh_count[request.rank] : request.count);
      end
    end
  end

  // REF_LIMIT as reported by lost-state acknowledges
  realtime bvalid_raised = 0.0;

  function automatic realtime edge_after(realtime after, longint first_ps, longint period_ps, int n);
    longint steps;
    steps = (longint'($rtoi(after * 1000.0 + 0.5)) - first_ps) / period_ps + longint'(n);
    return real'(first_ps + steps * period_ps) / 1000.0;
  endfunction

  function automatic realtime host_edge_after(realtime after, int n);
    return edge_after(after, 455, 909, n);
  endfunction

  function automatic realtime cfg_edge_after(realtime after, int n);
    longint first;
    first = longint'($rtoi(core_period * 500.0 + 0.5));
    return edge_after(after, first, 4 * first, n);
  endfunction

  always @(posedge axil_bvalid) begin
    bvalid_raised = $realtime;
  end

  always @(negedge cfg_rst_n) begin
    if (monitor_on) begin
      ref_limit_written(RESET_VALUES.ref_limit, NEVER);
      cfg_reset_fell = $realtime;
      lost_unrecorded_until = NEVER;
    end
  end

  // The cfg domain leaves reset on the fourth or fifth cfg_clk edge
  always @(posedge cfg_rst_n) begin
    if (monitor_on) begin
      lost_unrecorded_until = host_edge_after(cfg_edge_after($realtime, 10), 4);
      limit_due(host_edge_after(cfg_edge_after($realtime, 8), 7));
    end
  end

  // Every reset holds the engine until STATUS.ABORT is cleared
  always @(negedge core_rst_n or negedge cfg_rst_n or negedge host_rst_n or negedge dfi_rst_n[0]
           or negedge dfi_rst_n[1] or negedge dfi_rst_n[2] or negedge dfi_rst_n[3]) begin
    reset_asserted($realtime);
  end

  always @(core_rst_n) begin
    core_in_reset = !core_rst_n;
  end

  // Register access
  function automatic int get_field(timing_t t, int index);
    case (index)
      0: return t.trcd;
      1: return t.trp;
      2: return t.tras;
      3: return t.trc;
      4: return t.trrd_s;
      5: return t.trrd_l;
      6: return t.tfaw;
      7: return t.tccd_s;
      8: return t.tccd_l;
      9: return t.trtp;
      10: return t.trfc;
      11: return t.trefi;
      12: return t.rd_latency;
      default: return t.ref_limit;
    endcase
  endfunction

  function automatic void set_field(ref timing_t t, input int index, input int value);
    case (index)
      0: t.trcd = value;
      1: t.trp = value;
      2: t.tras = value;
      3: t.trc = value;
      4: t.trrd_s = value;
      5: t.trrd_l = value;
      6: t.tfaw = value;
      7: t.tccd_s = value;
      8: t.tccd_l = value;
      9: t.trtp = value;
      10: t.trfc = value;
      11: t.trefi = value;
      12: t.rd_latency = value;
      default: t.ref_limit = value;
    endcase
  endfunction

  function automatic int field_bits(int index);
    case (index)
      0, 1, 2, 3, 6: return 6;
      10: return 9;
      11: return 12;
      default: return 4;
    endcase
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    int index;
    @(posedge cfg_clk);
    u_axil.write(address, data, strobes, response);
    if (response !== expected) begin
      fail($sformatf("write of 0x%08h to 0x%02h: response %b, expected %b", data, address, response, expected));
    end
    if (response == OKAY && expected == OKAY) begin
      if (address >= TABLE_BASE0 && address < TIMING0) begin
        table_base[(address - TABLE_BASE0) / 4] = data[26:0];
      end else if (address >= TIMING0 && address < TIMING0 + 4 * TIMING_FIELDS) begin
        index = (address - TIMING0) / 4;
        set_field(programmed, index, int'(data) & ((1 << field_bits(index)) - 1));
        if (index == 13) begin
          ref_limit_written(programmed.ref_limit, host_edge_after(cfg_edge_after(bvalid_raised, 4), 7));
        end
      end
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    realtime start;
    start = $realtime;
    @(posedge cfg_clk);
    u_axil.read(address, data, response);
    if (response !== expected) begin
      fail($sformatf("read of 0x%02h: response %b, expected %b", address, response, expected));
    end
    if (address == STATUS && response == OKAY && !data[0]) begin
      abort_seen_clear(start);
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, value));
    end
  endtask

  task automatic program_timing(timing_t t);
    for (int i = 0; i < TIMING_FIELDS; i++) begin
      if (i < 11 && get_field(t, i) < get_field(DDR5_4400, i)) begin
        fail($sformatf("bench timing field %0d below the DDR5-4400 minimum", i));
      end
      reg_write(TIMING0 + 8'(4 * i), 32'(get_field(t, i)));
    end
  endtask

  task automatic program_bases(bit randomize);
    for (int t = 0; t < 8; t++) begin
      reg_write(TABLE_BASE0 + 8'(4 * t), randomize ? 32'($urandom) & 32'h07FF_FFFF : 32'd0);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  // Wait for the restart sequence to finish after a reset
  task automatic wait_settled(output logic [31:0] status);
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (!status[2] && status[1]) begin
        break;
      end
      if ($realtime - start > 3000.0) begin
        fail($sformatf("STATUS 0x%08h: restart not finished after 3 us", status));
        break;
      end
    end
  endtask

  // Ownership
  task automatic request_grant(int rank, int timer = -1, int count = -1);
    realtime start;
    own_request_t request;
    start = $realtime;
    while (!grant_ok[rank]) begin
      @(posedge host_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("rank %0d: host not ready to grant after 5 us", rank));
        return;
      end
    end
    request.release_request = 0;
    request.rank = rank;
    request.timer = timer;
    request.count = count;
    own_requests.push_back(request);
  endtask

  task automatic grant(int rank, int timer = -1, int count = -1);
    realtime start;
    request_grant(rank, timer, count);
    start = $realtime;
    while (!engine_owned[rank]) begin
      @(posedge host_clk);
      if ($realtime - start > 100.0) begin
        fail($sformatf("rank %0d: grant not seen by the model", rank));
        return;
      end
    end
  endtask

  function automatic void request_release(int rank);
    own_request_t request;
    request.release_request = 1;
    request.rank = rank;
    request.timer = 0;
    request.count = 0;
    own_requests.push_back(request);
  endfunction

  task automatic release_rank(int rank);
    realtime start;
    request_release(rank);
    start = $realtime;
    while (engine_owned[rank]) begin
      @(posedge host_clk);
      if ($realtime - start > 3000.0) begin
        fail($sformatf("rank %0d: no acknowledge after 3 us", rank));
        return;
      end
    end
  endtask

  task automatic grant_staggered();
    for (int r = 0; r < 4; r++) begin
      grant(r, programmed.trefi * (r + 1) / 4, 0);
    end
  endtask

  // Granted one refresh short of the limit, a busy rank refreshes once per tREFI from its first expiry on.
  // Lookups must be waiting at the grant, because an idle rank may pay its postponed refreshes back at once.
  task automatic grant_steady();
    for (int r = 0; r < 4; r++) begin
      grant(r, programmed.trefi * (r + 1) / 4, programmed.ref_limit - 1);
    end
  endtask

  // Releases on consecutive host_clk cycles, so the closing PREabs fall close together
  task automatic release_together();
    own_request_t request;
    realtime start;
    request.timer = 0;
    request.count = 0;
    request.release_request = 1;
    for (int r = 0; r < 4; r++) begin
      request.rank = r;
      own_requests.push_back(request);
    end
    start = $realtime;
    while (engine_owned[0] || engine_owned[1] || engine_owned[2] || engine_owned[3]) begin
      @(posedge host_clk);
      if ($realtime - start > 3000.0) begin
        fail("ranks released together: not every acknowledge came back");
        break;
      end
    end
  endtask

  task automatic release_all();
    for (int r = 0; r < 4; r++) begin
      if (engine_owned[r]) begin
        release_rank(r);
      end
    end
  endtask

  // Lookup generation
  pattern_t    pattern = SPREAD;
  bit          generating = 0;
  int          bag_min = 8;
  int          bag_max = 40;
  int          invalid_pct = 0;
  int          force_table = -1;
  int          bags_to_make = -1;
  int          spread_index = 0;
  logic [15:0] hit_rows [32];
  logic [26:0] previous_burst = '0;

  function automatic logic [26:0] next_burst();
    logic [26:0] burst;
    logic [4:0]  bank;
    burst = 27'($urandom);
    bank = 5'(spread_index);
    case (pattern)
      SPREAD: begin
        burst[4:0] = bank;
        spread_index++;
      end
      ROW_HITS: begin
        burst[4:0] = bank;
        burst[26:11] = hit_rows[bank];
        spread_index++;
      end
      STRIDE7: begin
        burst[4:0] = 5'(3 * (spread_index % 7));
        spread_index++;
      end
      SAME_GROUP: begin
        burst[4:0] = {bank[1:0], 3'd0};
        burst[26:11] = hit_rows[{bank[1:0], 3'd0}];
        spread_index++;
      end
      CONFLICTS: begin
        if ($urandom_range(1) == 0) begin
          burst[4:0] = previous_burst[4:0];
        end
        if ($urandom_range(3) == 0) begin
          burst[26:11] = previous_burst[26:11];
        end
      end
      default: ;
    endcase
    previous_burst = burst;
    return burst;
  endfunction

  function automatic void make_bag(int size);
    int table_index;
    logic [26:0] burst;
    for (int i = 0; i < size; i++) begin
      while (invalid_pct > 0 && int'($urandom_range(99)) < invalid_pct) begin
        u_stream.push_lookup(make_lookup(1'($urandom), int'($urandom_range(7)), 1'b0, 27'($urandom)));
      end
      table_index = force_table >= 0 ? force_table : int'($urandom_range(7));
      force_table = -1;
      burst = next_burst();
      u_stream.push_lookup(make_lookup(i == size - 1, table_index, 1'b1, burst - table_base[table_index]));
    end
  endfunction

  initial begin
    forever begin
      @(posedge host_clk);
      if (generating && bags_to_make != 0 && u_stream.words.size() < 6) begin
        make_bag(int'($urandom_range(bag_max - bag_min)) + bag_min);
        if (bags_to_make > 0) begin
          bags_to_make--;
        end
      end
    end
  end

  task automatic start_traffic(int bags = -1);
    bags_to_make = bags;
    generating = 1;
    u_stream.hold = 0;
  endtask

  task automatic wait_bags_made();
    while (bags_to_make != 0) begin
      @(posedge host_clk);
    end
  endtask

  task automatic wait_drained(realtime limit = 30000.0);
    realtime start;
    start = $realtime;
    generating = 0;
    u_stream.flush();
    while (!u_stream.drained()) begin
      @(posedge host_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%0d bags still expected after %0.0f ns", u_stream.expected.size(), limit));
        break;
      end
    end
  endtask

  // Stream cut by a reset, then restarted from a bag boundary
  task automatic cut_stream();
    generating = 0;
    u_stream.cut();
  endtask

  task automatic settle_after_reset(output logic [31:0] status);
    read_status(status);
    if (!status[0]) begin
      fail($sformatf("STATUS 0x%08h after a reset: ABORT not set", status));
    end
    u_stream.ports_closed = 1;
    wait_settled(status);
  endtask

  task automatic recover(logic [3:0] lost);
    logic [31:0] status;
    settle_after_reset(status);
    if (status[11:8] !== lost) begin
      fail($sformatf("STATUS.LOST is %04b, expected %04b", status[11:8], lost));
    end
    clear_abort(lost);
  endtask

  // ABORT stays set while the abort lasts, so the clear is repeated until it reads back as 0
  task automatic clear_abort(logic [3:0] lost);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    u_stream.restart();
    u_stream.ports_closed = 0;
    forever begin
      reg_write(STATUS, {20'd0, lost, 8'h01});
      read_status(status);
      if (!status[0]) begin
        break;
      end
      if ($realtime - start > 3000.0) begin
        fail($sformatf("STATUS 0x%08h: ABORT still set 3 us after the restart", status));
        break;
      end
    end
    if (status[11:8] != 0) begin
      fail($sformatf("STATUS 0x%08h: LOST not cleared", status));
    end
  endtask

  // Reset, configuration and first grants
  task automatic bring_up(timing_t timing, bit random_bases);
    logic [31:0] status;
    for (int t = 0; t < 8; t++) begin
      table_base[t] = '0;
    end
    programmed = RESET_VALUES;
    #30.0;
    @(posedge core_clk);
    #(DRIVE_SKEW) core_rst_n = 1;
    #(DRIVE_SKEW) cfg_rst_n = 1;
    @(posedge host_clk);
    #(DRIVE_SKEW) host_rst_n = 1;
    #(DRIVE_SKEW) dfi_rst_n = 4'hF;
    monitor_on = 1;
    reg_read(STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS 0x%08h after reset: ABORT not set", status));
    end
    wait_settled(status);
    program_timing(timing);
    program_bases(random_bases);
    clear_abort(4'b0000);
    #100.0;
  endtask

  task automatic finish_run();
    logic [31:0] status;
    real worst;
    int timed;
    wait_drained();
    #300.0;
    release_all();
    #100.0;
    read_status(status);
    if (!status[1] || status[7:4] != 0 || status[0]) begin
      fail($sformatf("STATUS 0x%08h at the end: expected IDLE, no rank owned, no abort", status));
    end
    note($sformatf("%0d bags checked, %0d lookups, index stalls %0d, result stalls %0d",
                   u_stream.bags_checked, u_stream.lookups_accepted, u_stream.index_stall_cycles,
                   u_stream.result_stall_cycles));
    note($sformatf("refreshes %0d %0d %0d %0d", ref_count[0], ref_count[1], ref_count[2], ref_count[3]));

    // Release acknowledge latency over every rank
    worst = 0.0;
    timed = 0;
    for (int r = 0; r < 4; r++) begin
      note($sformatf("rank %0d: %0d acknowledges, worst %0.2f host_clk cycles after the closing PREab", r,
                     acks_timed[r], worst_ack_cycles[r]));
      timed += acks_timed[r];
      if (worst_ack_cycles[r] > worst) begin
        worst = worst_ack_cycles[r];
      end
    end
    if (timed == 0) begin
      fail("no release acknowledge was timed");
    end
    $display("FIGURE release_ack_host_cycles %0.2f", worst);
  endtask

  task automatic verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, run_name);
    end
    $finish;
  endtask

  // Lookups read per rank per 1,000 core_clk cycles over a window
  task automatic measure(realtime window, output real rate, input bit refresh_check = 0, input real rank_goal = 0.0);
    int start_count [4];
    int start_refreshes [4];
    int start_cycle [4];
    int refreshes, intervals;
    realtime start;
    real total, rank_rate;
    start = $realtime;
    for (int r = 0; r < 4; r++) begin
      start_count[r] = rd_count[r];
      start_refreshes[r] = ref_count[r];
      start_cycle[r] = dfi_cycles[r];
    end
    #(window);
    total = 0.0;
    for (int r = 0; r < 4; r++) begin
      refreshes = ref_count[r] - start_refreshes[r];
      intervals = (dfi_cycles[r] - start_cycle[r]) / programmed.trefi;
      total += real'(rd_count[r] - start_count[r]);
      note($sformatf("rank %0d: %0d reads and %0d refreshes in the window of %0d dfi_clk cycles", r,
                     rd_count[r] - start_count[r], refreshes, dfi_cycles[r] - start_cycle[r]));
      if (refresh_check && refreshes < intervals) begin
        fail($sformatf("rank %0d: %0d refreshes in a window of %0d whole tREFI", r, refreshes, intervals));
      end
      rank_rate = real'(rd_count[r] - start_count[r]) / (($realtime - start) / core_period) * 1000.0;
      if (rank_rate < rank_goal) begin
        fail($sformatf("rank %0d: %0.1f lookups per 1,000 cycles, goal %0.1f per rank", r, rank_rate, rank_goal));
      end
    end
    rate = total / 4.0 / (($realtime - start) / core_period) * 1000.0;
    $display("FIGURE steady_start_ns %0.0f", start);
    $display("FIGURE steady_end_ns %0.0f", $realtime);
  endtask

  // Runs
  task automatic run_workload();
    real rate, goal;
    bring_up(DDR5_4400, 1);
    pattern = SPREAD;
    u_stream.max_outstanding = 512;
    start_traffic();
    #300.0;
    grant_steady();
    #1000.0;
    measure(4.0 * real'(programmed.trefi) * 1.818 + 400.0, rate, 1);
    goal = 0.88 * 1000.0 * real'(lanes) / 32.0;
    $display("FIGURE lookups_per_kcycle %0.1f", rate);
    $display("FIGURE reduce_lanes %0d", lanes);
    if (rate < goal) begin
      fail($sformatf("%0.1f lookups per 1,000 cycles, goal %0.1f", rate, goal));
    end
    finish_run();
  endtask

  task automatic run_random_rows();
    real rate;
    bring_up(DDR5_4400, 1);
    pattern = RANDOM_ROWS;
    data_mix = 1;
    u_stream.max_outstanding = 512;
    start_traffic();
    #300.0;
    grant_steady();
    #800.0;
    measure(6000.0, rate);
    $display("FIGURE random_lookups_per_kcycle %0.1f", rate);
    finish_run();
  endtask

  task automatic run_rowhit_maxlat();
    real rate, goal;
    timing_t timing;
    timing = DDR5_4400;
    timing.rd_latency = 10;
    timing.trefi = 4095;

    // Same-group reads are 8 lookups apart here, so a tCCD_L applied to every group would show in the rate
    timing.tccd_l = 15;
    for (int r = 0; r < 4; r++) begin
      if (!$test$plusargs("phy_latency")) begin
        phy_latency[r] = 6;
      end
    end
    for (int b = 0; b < 32; b++) begin
      hit_rows[b] = 16'($urandom);
    end
    bring_up(timing, 1);
    for (int r = 0; r < 4; r++) begin
      grant(r, 4095, 0);
    end
    pattern = ROW_HITS;
    u_stream.max_outstanding = 256;
    start_traffic();
    #600.0;

    // No refresh falls in the window, so every rank must keep up with its lanes on its own
    measure(3000.0, rate, 0, 0.99 * 1000.0 * real'(lanes) / 32.0);
    goal = 0.98 * 1000.0 * real'(lanes) / 32.0;
    $display("FIGURE rowhit_lookups_per_kcycle %0.1f", rate);
    if (rate < goal) begin
      fail($sformatf("%0.1f lookups per 1,000 cycles on row hits, goal %0.1f", rate, goal));
    end
    finish_run();
  endtask

  task automatic mid_traffic(timing_t timing, bit random_bases);
    bring_up(timing, random_bases);
    grant_staggered();
    data_mix = 1;
    bag_min = 1;
    bag_max = 12;
    u_stream.valid_gap_pct = 20;
    u_stream.ready_pct = 80;
    start_traffic();
    #1500.0;
  endtask

  // The first bag after a reset, ready on the index port in the first cycle
  task automatic first_bag_after(int table_index);
    force_table = table_index;
    make_bag(3);
    u_stream.hold = 0;
    generating = 1;
  endtask

  task automatic run_reset_core();
    mid_traffic(CONSERVATIVE, 1);
    @(posedge core_clk);
    cut_stream();
    #(DRIVE_SKEW) core_rst_n = 0;
    #40.0;
    first_bag_after(3);
    @(posedge core_clk);
    #(DRIVE_SKEW) core_rst_n = 1;
    recover(4'b0000);
    #1500.0;
    finish_run();
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    mid_traffic(CONSERVATIVE, 1);
    @(posedge cfg_clk);
    cut_stream();
    #(DRIVE_SKEW) cfg_rst_n = 0;
    #40.0;
    programmed = RESET_VALUES;
    for (int t = 0; t < 8; t++) begin
      table_base[t] = '0;
    end
    first_bag_after(3);
    @(posedge cfg_clk);
    #(DRIVE_SKEW) cfg_rst_n = 1;
    u_axil.read(TIMING0, data, response);
    if (response !== OKAY || data !== 32'(RESET_VALUES.trcd)) begin
      fail($sformatf("first read after cfg reset: TRCD 0x%08h response %b", data, response));
    end
    recover(4'b0000);
    #1500.0;
    finish_run();
  endtask

  task automatic run_reset_host();
    logic [31:0] status;
    mid_traffic(DDR5_4400, 1);
    @(posedge host_clk);
    cut_stream();
    #(DRIVE_SKEW) host_rst_n = 0;
    #40.0;
    first_bag_after(int'($urandom_range(7)));
    @(posedge host_clk);
    #(DRIVE_SKEW) host_rst_n = 1;
    recover(4'b0000);
    read_status(status);
    if (status[7:4] != 4'hF) begin
      fail($sformatf("STATUS.OWNED %04b after host reset, every rank should stay owned", status[7:4]));
    end
    #500.0;
    release_rank(1);
    grant(1);
    #1000.0;
    finish_run();
  endtask

  // Dfi reset of an owned rank with reads outstanding
  task automatic dfi_reset(int rank, realtime length);
    realtime start;
    start = $realtime;
    while (!(open_banks[rank] > 0 && reads_in_flight[rank] > 0)) begin
      @(posedge dfi_clk[rank]);
      if ($realtime - start > 2000.0) begin
        fail($sformatf("rank %0d: no reads outstanding to reset into", rank));
        break;
      end
    end
    cut_stream();
    #(DRIVE_SKEW) dfi_rst_n[rank] = 0;
    note($sformatf("dfi_rst_n%0d asserted with %0d banks open and %0d reads in flight, %0d refreshes postponed",
                   rank, open_banks[rank], reads_in_flight[rank], refresh_count[rank]));
    #(length);
    @(posedge dfi_clk[rank]);
    #(DRIVE_SKEW) dfi_rst_n[rank] = 1;
    if (!grant_ok[rank]) begin
      fail($sformatf("rank %0d: host has not refreshed in time to grant after the reset", rank));
    end
    grant(rank);

    // Grant again if that grant was answered with a lost state, so the rest of the run is still checked
    #200.0;
    if (!engine_owned[rank]) begin
      grant(rank);
    end
  endtask

  task automatic run_reset_dfi2();
    bring_up(DDR5_4400, 1);
    grant(0, 600, 0);
    grant(1, 1100, 0);
    grant(2, 1500, programmed.ref_limit);
    grant(3, 2100, 0);
    data_mix = 1;
    bag_min = 2;
    bag_max = 12;
    start_traffic();
    #1000.0;
    fork
      dfi_reset(2, 1000.0);
      begin
        #1.0;
        first_bag_after(int'($urandom_range(7)));
      end
    join
    recover(4'b0100);
    #1500.0;
    finish_run();
  endtask

  task automatic run_reset_dfi1();
    mid_traffic(CONSERVATIVE, 1);
    fork
      dfi_reset(1, 1000.0);
      begin
        #1.0;
        first_bag_after(3);
      end
    join
    recover(4'b0010);
    #1500.0;
    finish_run();
  endtask

  // Granted at the limit, the rank refreshes at once, and the release meets that refresh
  task automatic release_in_refresh(int rank);
    int seen, timed;
    realtime start;
    release_rank(rank);
    seen = ref_count[rank];
    grant(rank, -1, programmed.ref_limit);
    start = $realtime;
    while (ref_count[rank] == seen) begin
      @(posedge host_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("rank %0d: no refresh seen in 5 us", rank));
        return;
      end
    end
    timed = acks_timed[rank];
    release_rank(rank);
    if (acks_timed[rank] == timed || $realtime - start > 2000.0) begin
      fail($sformatf("rank %0d: release during refresh not seen", rank));
    end
    grant(rank);
  endtask

  task automatic cycle_ownership(int rank, realtime end_time);
    realtime start;
    while ($realtime < end_time) begin
      start = $realtime;
      grant(rank);
      #120.0;
      release_rank(rank);
      while ($realtime < start + 200.0) begin
        @(posedge host_clk);
      end
    end
    grant(rank);
  endtask

  task automatic run_ownership();
    realtime end_time;
    void'($value$plusargs("own_us=%d", own_us));
    bring_up(DDR5_4400, 1);
    grant_staggered();
    release_rank(0);
    release_rank(1);
    start_traffic();
    end_time = $realtime + 1000.0 * real'(own_us);
    fork
      cycle_ownership(0, end_time);
      begin
        #100.0;
        cycle_ownership(1, end_time);
      end
      begin
        release_in_refresh(2);
        release_in_refresh(2);
      end
      begin
        #2000.0;
        release_rank(3);
        #200.0;
        grant(3, programmed.trp + 30, programmed.ref_limit);
        #1000.0;
        release_rank(3);
        #200.0;
        grant(3, 5, programmed.ref_limit - 1);
      end
    join
    finish_run();
  endtask

  task automatic run_backpressure();
    int checked;
    realtime start;
    for (int r = 0; r < 4; r++) begin
      phy_latency[r] = (r == 2) ? 6 : 1;
    end
    bring_up(DDR5_4400, 1);
    grant_staggered();
    data_mix = 1;

    // Back-to-back one-lookup bags
    bag_min = 1;
    bag_max = 1;
    u_stream.ready_pct = 70;
    start_traffic(300);
    wait_bags_made();
    wait_drained();

    // Result reads held off for 100 bags
    u_stream.ready_hold = 1;
    checked = u_stream.bags_checked;
    start_traffic(100);
    wait_bags_made();
    #2000.0;
    if (u_stream.bags_checked != checked) begin
      fail("bags delivered while host_res_ready was low");
    end
    u_stream.ready_hold = 0;
    wait_drained();

    // Index backpressure with every rank released
    release_all();
    bag_min = 24;
    bag_max = 32;
    u_stream.ready_pct = 100;
    checked = u_stream.index_stall_cycles;
    start_traffic(44);
    start = $realtime;
    while (u_stream.index_stall_cycles < checked + 300) begin
      @(posedge host_clk);
      if ($realtime - start > 3000.0) begin
        fail("index queue never pushed back");
        break;
      end
    end
    for (int r = 0; r < 4; r++) begin
      grant(r);
    end
    finish_run();
  endtask

  // STATUS.IDLE is low from an accepted bag until its last beat is taken, also while the beats wait for the host
  task automatic idle_watch(bit hold_results);
    logic [31:0] status;
    int accepted, checked;
    realtime start;
    accepted = u_stream.lookups_accepted;
    checked = u_stream.bags_checked;
    u_stream.ready_hold = hold_results;
    for (int i = 0; i < 12; i++) begin
      u_stream.push_lookup(make_lookup(i == 11, int'($urandom_range(7)), 1'b1, 27'($urandom)));
    end
    u_stream.hold = 0;
    start = $realtime;
    while (u_stream.lookups_accepted == accepted && $realtime - start < 1000.0) begin
      @(posedge host_clk);
    end

    // Allow the accepted word to reach STATUS through its synchronizers
    #20.0;
    if (hold_results) begin
      #1500.0;
      read_status(status);
      if (status[1]) begin
        fail($sformatf("STATUS 0x%08h: IDLE while a bag waits for host_res_ready", status));
      end
      u_stream.ready_hold = 0;
    end
    while (u_stream.bags_checked == checked && $realtime - start < 3000.0) begin
      read_status(status);
      if (status[1] && u_stream.bags_checked == checked) begin
        fail($sformatf("STATUS 0x%08h: IDLE before the bag was read out", status));
        break;
      end
    end
    wait_drained(3000.0);
  endtask

  task automatic run_registers();
    logic [31:0] data, status;
    logic [1:0] write_response, read_response;
    int checked;
    logic [7:0] unlisted [10] = '{8'h04, 8'h08, 8'h0C, 8'h31, 8'h33, 8'h68, 8'h6C, 8'h80, 8'hC0, 8'hFC};

    #30.0;
    @(posedge core_clk);
    #(DRIVE_SKEW) core_rst_n = 1;
    #(DRIVE_SKEW) cfg_rst_n = 1;
    @(posedge host_clk);
    #(DRIVE_SKEW) host_rst_n = 1;
    #(DRIVE_SKEW) dfi_rst_n = 4'hF;
    monitor_on = 1;
    for (int t = 0; t < 8; t++) begin
      table_base[t] = '0;
    end
    wait_settled(status);
    if (status[11:0] !== 12'h003) begin
      fail($sformatf("STATUS 0x%08h after reset, expected ABORT and IDLE only", status));
    end

    // Reset values, then each register written and read back
    for (int i = 0; i < TIMING_FIELDS; i++) begin
      reg_expect(TIMING0 + 8'(4 * i), 32'(get_field(RESET_VALUES, i)));
    end
    for (int t = 0; t < 8; t++) begin
      reg_expect(TABLE_BASE0 + 8'(4 * t), 32'd0);
      reg_write(TABLE_BASE0 + 8'(4 * t), 32'h0555_5555 ^ 32'(t));
      reg_expect(TABLE_BASE0 + 8'(4 * t), 32'h0555_5555 ^ 32'(t));
      reg_write(TABLE_BASE0 + 8'(4 * t), 32'h02AA_AAAA ^ 32'(t << 20));
      reg_expect(TABLE_BASE0 + 8'(4 * t), 32'h02AA_AAAA ^ 32'(t << 20));
    end
    for (int i = 0; i < TIMING_FIELDS; i++) begin
      int value;
      value = (i == 12) ? 10 : (i == 13) ? 8 : (1 << field_bits(i)) - 1;
      reg_write(TIMING0 + 8'(4 * i), 32'(value));
      reg_expect(TIMING0 + 8'(4 * i), 32'(value));
      value = (i == 12) ? 4 : (i == 13) ? 1 : get_field(RESET_VALUES, i) + 1;
      reg_write(TIMING0 + 8'(4 * i), 32'(value));
      reg_expect(TIMING0 + 8'(4 * i), 32'(value));
    end
    program_timing(DDR5_4400);

    // SLVERR cases change nothing
    reg_write(TIMING0, 32'd20, SLVERR, 4'h7);
    reg_write(TIMING0, 32'd20, SLVERR, 4'h1);
    reg_write(TIMING0, 32'd20, SLVERR, 4'h0);
    reg_expect(TIMING0, 32'(DDR5_4400.trcd));
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF, SLVERR);
      reg_read(unlisted[i], data, SLVERR);
      if (data !== 32'd0) begin
        fail($sformatf("unlisted address 0x%02h reads 0x%08h", unlisted[i], data));
      end
    end
    reg_write(8'h60, 32'd3, SLVERR);
    reg_write(8'h60, 32'd11, SLVERR);
    reg_write(8'h60, 32'd0, SLVERR);
    reg_write(8'h60, 32'd15, SLVERR);
    reg_expect(8'h60, 32'(DDR5_4400.rd_latency));
    reg_write(8'h64, 32'd0, SLVERR);
    reg_write(8'h64, 32'd9, SLVERR);
    reg_write(8'h64, 32'd15, SLVERR);
    reg_expect(8'h64, 32'(DDR5_4400.ref_limit));

    // STATUS is write-one-to-clear
    reg_write(STATUS, 32'h0000_00F6);
    read_status(status);
    if (!status[0]) begin
      fail("STATUS.ABORT cleared by a write of 0");
    end
    @(posedge cfg_clk);
    u_axil.write_and_read(STATUS, 32'h1, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || !data[0]) begin
      fail($sformatf("write and read of STATUS together: responses %b %b, read 0x%08h", write_response,
                     read_response, data));
    end
    read_status(status);
    if (status[0]) begin
      fail("STATUS.ABORT not cleared by a write of 1");
    end

    // Write and read of one register on the same edge
    @(posedge cfg_clk);
    u_axil.write_and_read(TIMING0, 32'd12, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'(DDR5_4400.trcd)) begin
      fail($sformatf("write and read of TRCD together: responses %b %b, read 0x%08h", write_response,
                     read_response, data));
    end
    programmed.trcd = 12;
    reg_expect(TIMING0, 32'd12);
    #100.0;

    // 13 lookups in bags of 8 and 5, then an idle host
    program_bases(1);
    grant_staggered();
    #100.0;
    read_status(status);
    if (status[7:4] != 4'hF) begin
      fail($sformatf("STATUS.OWNED %04b with every rank granted", status[7:4]));
    end
    data_mix = 1;
    for (int i = 0; i < 13; i++) begin
      u_stream.push_lookup(make_lookup(i == 7 || i == 12, int'($urandom_range(7)), 1'b1, 27'($urandom)));
    end
    u_stream.flush();
    u_stream.hold = 0;
    wait_drained(3000.0);
    #1000.0;
    if (u_stream.bags_checked != 2) begin
      fail($sformatf("%0d bags from the 13-lookup batch, expected 2", u_stream.bags_checked));
    end
    read_status(status);
    if (!status[1]) begin
      fail($sformatf("STATUS 0x%08h: not IDLE after the batch", status));
    end
    idle_watch(0);
    idle_watch(1);

    // A timing write while owned waits for the release
    reg_write(TIMING0, 32'd9);
    bag_min = 4;
    bag_max = 16;
    pattern = CONFLICTS;
    start_traffic(30);
    wait_bags_made();
    wait_drained();
    release_all();
    #100.0;
    grant_staggered();

    // TABLE_BASE refused while the engine holds lookups
    release_all();
    checked = u_stream.bags_checked;
    start_traffic(6);
    wait_bags_made();
    u_stream.flush();
    #200.0;
    read_status(status);
    if (status[1]) begin
      fail("STATUS.IDLE set with lookups queued");
    end
    data = 32'(table_base[2]);
    reg_write(TABLE_BASE0 + 8'd8, data ^ 32'h0000_1000, SLVERR);
    reg_expect(TABLE_BASE0 + 8'd8, data);
    grant_staggered();
    finish_run();
  endtask

  task automatic run_cases();
    timing_t timing;
    timing = DDR5_4400;
    timing.rd_latency = 4;
    timing.trefi = 700;
    timing.ref_limit = 1;
    phy_latency[0] = 1;
    phy_latency[1] = 3;
    phy_latency[2] = 5;
    phy_latency[3] = 2;
    bring_up(timing, 0);
    if (only_case != "") begin
      timing_case(only_case);
      grant_rest();
      finish_run();
      return;
    end

    // Bases near the top of the address space wrap
    for (int t = 0; t < 8; t++) begin
      reg_write(TABLE_BASE0 + 8'(4 * t), 32'h07FF_FF00 + 32'(t * 9));
    end
    grant_staggered();
    data_mix = 1;
    pattern = CONFLICTS;
    invalid_pct = 15;
    bag_min = 1;
    bag_max = 20;
    u_stream.ready_pct = 60;
    u_stream.valid_gap_pct = 40;
    start_traffic(60);
    wait_bags_made();

    // One long bag
    bag_min = 300;
    bag_max = 300;
    start_traffic(1);
    wait_bags_made();
    pattern = RANDOM_ROWS;
    invalid_pct = 0;
    bag_min = 1;
    bag_max = 4;
    start_traffic(40);
    wait_bags_made();
    wait_drained();

    // Same row back to back on ranks with every bank closed
    release_together();
    grant_staggered();
    #100.0;
    begin
      logic [26:0] row;
      int table_index;
      row = 27'($urandom);
      table_index = int'($urandom_range(7));
      for (int i = 0; i < 4; i++) begin
        u_stream.push_lookup(make_lookup(i == 3, table_index, 1'b1, row));
      end
      u_stream.flush();
      u_stream.hold = 0;
      wait_drained();
    end

    // A release in the cycle after the grant waits for the take
    release_rank(1);
    grant(1);
    release_rank(1);
    grant(1);

    // An idle rank refreshes once for each refresh that falls due
    begin
      int refreshes;
      release_rank(0);
      refreshes = ref_count[0];
      grant(0, 50, 0);
      #(1100.0 * 1.818);
      release_rank(0);
      if (ref_count[0] - refreshes != 2) begin
        fail($sformatf("idle rank 0: %0d refreshes for 2 due", ref_count[0] - refreshes));
      end
    end

    same_bank_stride();
    host_reset_owned();
    host_reset_in_grant();
    host_reset_in_release();
    dfi_reset_in_grant();
    dfi_reset_not_owned();
    tccd_floor();
    same_group_reads();
    row_cycle_bound();
    foreach (TIMING_CASES[i]) begin
      timing_case(TIMING_CASES[i]);
    end
    finish_run();
  endtask

  // Short resets around ownership changes
  task automatic pulse_host_reset(int cycles);
    @(posedge host_clk);
    #(DRIVE_SKEW) host_rst_n = 0;
    repeat (cycles) @(posedge host_clk);
    #(DRIVE_SKEW) host_rst_n = 1;
  endtask

  task automatic pulse_dfi_reset(int rank, int cycles);
    @(posedge dfi_clk[rank]);
    #(DRIVE_SKEW) dfi_rst_n[rank] = 0;
    repeat (cycles) @(posedge dfi_clk[rank]);
    #(DRIVE_SKEW) dfi_rst_n[rank] = 1;
  endtask

  // A rank granted at REF_LIMIT 1 refreshes at once, so an engine that holds a rank it should not shows it
  task automatic grant_due(int rank);
    if (engine_owned[rank]) begin
      release_rank(rank);
    end
    grant(rank, 300, 1);
  endtask

  // After a reset that can end an ownership with no acknowledge, STATUS.OWNED tells who holds each rank
  task automatic resolve_owners(int rank, int lost_before [4], string label, bit must_stay = 0);
    logic [31:0] status;
    string outcome;
    repeat (24) @(posedge host_clk);
    settle_after_reset(status);
    for (int r = 0; r < 4; r++) begin
      if (status[4 + r] && !engine_owned[r]) begin
        fail($sformatf("%s: STATUS.OWNED shows rank %0d owned after it came back", label, r));
      end
      if (!status[4 + r] && engine_owned[r]) begin
        taken_back[r] = 1;
      end
      if (lost_acks[r] != lost_before[r] && !status[8 + r]
          && !(lost_raised[r] >= cfg_reset_fell && lost_raised[r] < lost_unrecorded_until)) begin
        fail($sformatf("%s: lost-state acknowledge of rank %0d without STATUS.LOST", label, r));
      end
      if (r != rank && (status[8 + r] || status[4 + r] != engine_owned[r])) begin
        fail($sformatf("%s: STATUS 0x%08h, rank %0d should be untouched", label, status, r));
      end
    end
    if (status[4 + rank]) begin
      outcome = "still owned";
    end else if (taken_back[rank]) begin
      outcome = "handed back without an acknowledge";
    end else if (lost_acks[rank] != lost_before[rank]) begin
      outcome = "handed back lost";
    end else begin
      outcome = "acknowledged";
    end
    note($sformatf("%s: rank %0d %s", label, rank, outcome));
    if (must_stay && !status[4 + rank]) begin
      fail($sformatf("%s: rank %0d %s, it should stay owned", label, rank, outcome));
    end
    clear_abort(status[11:8]);
    @(posedge dfi_clk[rank]);
    #(DRIVE_SKEW);
  endtask

  // Lookup k and k + 7 share a bank with different rows, so every window holds same-bank pairs
  task automatic same_bank_stride();
    for (int r = 0; r < 4; r++) begin
      if (!engine_owned[r]) begin
        grant(r);
      end
    end
    pattern = STRIDE7;
    bag_min = 5;
    bag_max = 9;
    start_traffic(12);
    wait_bags_made();
    wait_drained();
  endtask

  // A host reset of any length leaves an owned rank owned. Rank 3 is used because its dfi_clk drifts
  // against host_clk, so each reset meets the rank at another phase.
  task automatic host_reset_owned();
    int lost_before [4];
    int lengths [8] = '{2, 3, 5, 8, 11, 13, 16, 30};
    if (!engine_owned[3]) begin
      grant(3);
    end
    foreach (lengths[i]) begin
      lost_before = lost_acks;
      pulse_host_reset(lengths[i]);
      resolve_owners(3, lost_before, $sformatf("host reset of %0d cycles", lengths[i]), 1);
    end
  endtask

  // A delay of 0 starts the reset on the edge that drives the grant pulse
  task automatic host_reset_in_grant();
    int lost_before [4];
    int delays [8] = '{0, 1, 2, 3, 4, 6, 9, 12};
    foreach (delays[i]) begin
      if (engine_owned[1]) begin
        release_rank(1);
      end
      lost_before = lost_acks;
      request_grant(1, 300, 1);
      repeat (delays[i]) @(posedge host_clk);
      pulse_host_reset(2);
      resolve_owners(1, lost_before, $sformatf("host reset %0d cycles into a grant", delays[i]));
    end

    // Two resets in one crossing make a rank wait more than 16 cycles, all of which it must count.
    // The acknowledge check then finds a hand-back state later than the truth.
    for (int rank = 0; rank < 4; rank++) begin
      if (engine_owned[rank]) begin
        release_rank(rank);
      end
      lost_before = lost_acks;
      request_grant(rank, 300, 1);
      pulse_host_reset(10);
      repeat (6) @(posedge host_clk);
      pulse_host_reset(10);
      resolve_owners(rank, lost_before, "two host resets in a grant");
      #400.0;
      if (engine_owned[rank]) begin
        release_rank(rank);
      end
    end
  endtask

  // Resets of 20 cycles let the bridge follow the ranks, resets of 2 cycles do not
  task automatic host_reset_in_release();
    int lost_before [4];
    realtime asked;
    for (int variant = 0; variant < 6; variant++) begin
      if (!engine_owned[1]) begin
        grant(1, 300, 1);
      end
      #400.0;
      lost_before = lost_acks;
      asked = $realtime;
      request_release(1);
      if (variant < 3) begin
        repeat (1 + 3 * variant) @(posedge host_clk);
      end else begin
        while (preab_time[1] < asked && $realtime - asked < 1000.0) begin
          @(posedge host_clk);
        end
        repeat (2 * (variant - 3)) @(posedge host_clk);
      end
      pulse_host_reset((variant % 2 == 0) ? 20 : 2);
      resolve_owners(1, lost_before, $sformatf("host reset in release, variant %0d", variant));
      if (engine_owned[1]) begin
        release_rank(1);
      end
    end
  endtask

  // The sweep of delays crosses the cycle in which the rank takes the grant. In the overlapping
  // variants the host reset starts two host_clk cycles ahead, so the bridge is in reset when the dfi reset lands.
  task automatic dfi_reset_in_grant();
    int lost_before [4];
    for (int delay = 0; delay < 17; delay++) begin
      grant_due(2);
      lost_before = lost_acks;
      if (delay < 10) begin
        repeat (delay) @(posedge dfi_clk[2]);
        pulse_dfi_reset(2, 2);
        resolve_owners(2, lost_before, $sformatf("dfi reset %0d cycles into a grant", delay));
      end else begin
        repeat (delay - 8) @(posedge dfi_clk[2]);
        fork
          pulse_host_reset(6);
          begin
            repeat (2) @(posedge host_clk);
            pulse_dfi_reset(2, 2);
          end
        join
        resolve_owners(2, lost_before, $sformatf("dfi reset %0d cycles into a grant with a host reset", delay - 8));
      end
    end
  endtask

  // Rank 0 is not owned. A grant in the first cycle after its reset may come back lost at once. If it
  // is taken, the rank waited for its timing set, and RD_LATENCY 4 against the reset value 9 shows it.
  task automatic dfi_reset_not_owned();
    int lost_before [4];
    if (engine_owned[0]) begin
      release_rank(0);
    end
    lost_before = lost_acks;
    pulse_dfi_reset(0, 110);
    request_grant(0, 300, 1);
    resolve_owners(0, lost_before, "grant after a dfi reset of a rank not owned");
    if (engine_owned[0]) begin
      grant_rest();
      send_bags(SPREAD, 2);
      release_rank(0);
    end
  endtask

  // tCCD of 1 is below the DDR5 minimum and is written directly, because the case checks the design's own floor
  task automatic tccd_floor();
    int stalls;
    realtime start;
    release_all();
    reg_write(TIMING0 + 8'(4 * 7), 32'd1);
    reg_write(TIMING0 + 8'(4 * 8), 32'd1);
    reg_write(TIMING0 + 8'(4 * 12), 32'd10);
    #100.0;
    grant_staggered();
    pattern = SPREAD;
    bag_min = 1;
    bag_max = 4;
    u_stream.ready_pct = 100;
    u_stream.valid_gap_pct = 0;
    u_stream.ready_hold = 1;
    stalls = u_stream.index_stall_cycles;
    start_traffic();
    start = $realtime;
    while (u_stream.index_stall_cycles < stalls + 200) begin
      @(posedge host_clk);
      if ($realtime - start > 30000.0) begin
        fail("tCCD case: index queue never pushed back");
        break;
      end
    end
    u_stream.ready_hold = 0;
    wait_drained();
  endtask

  // Row hits in one bank group, so reads back to back are held apart by tCCD_L alone
  task automatic same_group_reads();
    release_all();
    reg_write(TIMING0 + 8'(4 * 8), 32'd6);
    #100.0;
    for (int b = 0; b < 32; b++) begin
      hit_rows[b] = 16'($urandom);
    end
    grant_staggered();
    pattern = SAME_GROUP;
    bag_min = 4;
    bag_max = 8;
    start_traffic(12);
    wait_bags_made();
    wait_drained();
  endtask

  // tRC above tRAS + tRP, so that tRC alone spaces two ACTs to one bank on a row conflict.
  // REF_LIMIT is written again afterwards, so the TRC write is not the last one the ranks see.
  task automatic row_cycle_bound();
    release_all();
    reg_write(TIMING0 + 8'(4 * 3), 32'd40);
    reg_write(TIMING0 + 8'(4 * 13), 32'(programmed.ref_limit));
    #100.0;
    grant_staggered();
    pattern = CONFLICTS;
    bag_min = 2;
    bag_max = 10;
    start_traffic(20);
    wait_bags_made();
    wait_drained();
  endtask

  // Timing set, STATUS.LOST, tCCD_L rate and hold-off cases, also run alone with +case=NAME
  localparam string TIMING_CASES [14] = '{"write_pair", "write_pair_trcd", "replay_owned", "release_in_flight",
                                          "grant_after_dfi_reset", "grant_in_replay", "host_reset_lost",
                                          "lost_near_host_reset", "refresh_progress", "ref_limit_lost",
                                          "limit_after_cfg_reset", "limit_write_at_grant", "same_group_rate",
                                          "release_hold_off"};

  task automatic timing_case(string name);
    realtime start;
    start = $realtime;
    run_name = {test_name, " ", name};
    errors_before_case = errors;
    case (name)
      "write_pair": write_pair_owned(12, 10, 0, -1);
      "write_pair_trcd": write_pair_owned(0, 23, 8, 6);
      "replay_owned": replay_while_owned();
      "release_in_flight": release_in_flight();
      "grant_after_dfi_reset": grant_after_dfi_reset();
      "grant_in_replay": grant_in_replay();
      "host_reset_lost": host_reset_after_lost();
      "lost_near_host_reset": lost_near_host_reset();
      "refresh_progress": refresh_progress();
      "ref_limit_lost": ref_limit_lost();
      "limit_after_cfg_reset": limit_after_cfg_reset();
      "limit_write_at_grant": limit_write_at_grant();
      "same_group_rate": same_group_rate();
      "release_hold_off": release_hold_off();
      default: fail($sformatf("unknown case %s", name));
    endcase
    note($sformatf("%0d errors in %0.1f us", errors - errors_before_case, ($realtime - start) / 1000.0));
    run_name = test_name;
    errors_before_case = errors;
  endtask

  task automatic reprogram(timing_t timing);
    release_all();
    program_timing(timing);
    #100.0;
  endtask

  task automatic grant_rest();
    for (int r = 0; r < 4; r++) begin
      if (!engine_owned[r]) begin
        grant(r);
      end
    end
  endtask

  task automatic send_bags(pattern_t kind, int bags);
    pattern = kind;
    bag_min = 6;
    bag_max = 12;
    start_traffic(bags);
    wait_bags_made();
    wait_drained();
  endtask

  // tRCD to tRTP away from their reset values, for the reset cases
  function automatic timing_t slow_set();
    timing_t timing;
    timing = DDR5_4400;
    timing.trcd = 20;
    timing.trp = 22;
    timing.tras = 40;
    timing.trc = 60;
    timing.trrd_s = 6;
    timing.trrd_l = 8;
    timing.tfaw = 30;
    timing.tccd_s = 4;
    timing.tccd_l = 6;
    timing.trtp = 10;
    return timing;
  endfunction

  // Two timing writes while every rank is owned and reading. Both must reach the ranks at the release.
  // A second value of -1 rewrites that field with its own value.
  task automatic write_pair_owned(int first_field, int first_value, int second_field, int second_value);
    reprogram(DDR5_4400);
    if (second_value < 0) begin
      second_value = get_field(programmed, second_field);
    end
    grant_staggered();
    pattern = SPREAD;
    bag_min = 8;
    bag_max = 16;
    start_traffic(6);
    #200.0;
    reg_write(TIMING0 + 8'(4 * first_field), 32'(first_value));
    reg_write(TIMING0 + 8'(4 * second_field), 32'(second_value));
    wait_bags_made();
    wait_drained();
    #100.0;
    release_all();
    #1000.0;
    grant_staggered();
    send_bags(SPREAD, 3);
  endtask

  // The replay after a cfg reset rewrites the reset values, which the owned ranks take at their release
  task automatic replay_while_owned();
    timing_t timing;
    timing = DDR5_4400;
    timing.rd_latency = 6;
    reprogram(timing);
    grant_staggered();
    send_bags(SPREAD, 2);
    @(posedge cfg_clk);
    #(DRIVE_SKEW) cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    programmed = RESET_VALUES;
    for (int t = 0; t < 8; t++) begin
      table_base[t] = '0;
    end
    #(DRIVE_SKEW) cfg_rst_n = 1;
    recover(4'b0000);
    release_all();
    #1000.0;
    grant_staggered();
    send_bags(SPREAD, 3);
  endtask

  // Releases with reads in flight, after RD_LATENCY was lowered and then raised while owned.
  // Those reads keep the latency they were issued under.
  task automatic release_in_flight();
    int outstanding_limit;
    reprogram(DDR5_4400);
    outstanding_limit = u_stream.max_outstanding;
    u_stream.max_outstanding = 64;
    for (int b = 0; b < 32; b++) begin
      hit_rows[b] = 16'($urandom);
    end
    grant_staggered();
    pattern = ROW_HITS;
    bag_min = 8;
    bag_max = 16;
    start_traffic();
    for (int i = 0; i < 2; i++) begin
      #400.0;
      reg_write(TIMING0 + 8'(4 * 12), i == 0 ? 32'd8 : 32'd10);
      #100.0;
      for (int r = 0; r < 4; r++) begin
        if (reads_in_flight[r] == 0) begin
          fail($sformatf("rank %0d: no read in flight at the release", r));
        end
      end
      release_together();
      #100.0;
      grant_staggered();
    end
    #400.0;
    wait_drained();
    u_stream.max_outstanding = outstanding_limit;
  endtask

  // A rank granted soon after a dfi reset runs on the programmed set from its first command. The
  // second round follows one more timing write, so the reset comes after both an odd and an even
  // number of updates.
  task automatic grant_after_dfi_reset();
    int lost_before [4];
    reprogram(slow_set());
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        release_all();
        reg_write(TIMING0, 32'(programmed.trcd + 1));
        #100.0;
      end
      lost_before = lost_acks;
      pulse_dfi_reset(0, 6);
      repeat (12) @(posedge dfi_clk[0]);
      request_grant(0, 300, 1);
      resolve_owners(0, lost_before, "grant 12 dfi_clk cycles after a dfi reset");
      if (!engine_owned[0]) begin
        fail("rank 0: the grant after the dfi reset was not taken, so the case did not run");
      end
      grant_rest();
      send_bags(SPREAD, 2);
    end
  endtask

  // Ranks granted 30 to 120 ns after a core reset, while the replay runs, hold the programmed set.
  // RD_LATENCY 5 makes rddata_en show a set left at reset values.
  task automatic grant_in_replay();
    timing_t timing;
    logic [31:0] status;
    realtime released, first_replay, last_replay;
    int granted_inside;
    timing = slow_set();
    timing.rd_latency = 5;
    reprogram(timing);

    // The host has every rank closed and refreshed, so no grant below waits for it
    while (!(grant_ok[0] && grant_ok[1] && grant_ok[2] && grant_ok[3])) begin
      @(posedge host_clk);
    end
    @(posedge core_clk);
    #(DRIVE_SKEW) core_rst_n = 0;
    repeat (6) @(posedge core_clk);
    #(DRIVE_SKEW) core_rst_n = 1;
    released = $realtime;
    first_replay = -1.0;
    last_replay = -1.0;
    fork
      for (int r = 0; r < 4; r++) begin
        if ($realtime < released + 30.0 * (r + 1)) begin
          #(released + 30.0 * (r + 1) - $realtime);
        end
        request_grant(r, -1, -1);
      end
      while ($realtime < released + 200.0) begin
        read_status(status);
        if (status[2]) begin
          last_replay = $realtime - released;
          if (first_replay < 0.0) begin
            first_replay = last_replay;
          end
        end
      end
    join

    // The grants are sampled on the host_clk edge after their request
    granted_inside = 0;
    for (int r = 0; r < 4; r++) begin
      if (first_replay >= 0.0 && 30.0 * (r + 1) > first_replay && 30.0 * (r + 1) + 1.0 < last_replay) begin
        granted_inside++;
      end
    end
    note($sformatf("STATUS.REPLAY read 1 from %0.1f to %0.1f ns after the core reset, %0d grants inside it",
                   first_replay, last_replay, granted_inside));
    if (granted_inside == 0) begin
      fail("no grant fell inside the replay, so the case did not run");
    end
    settle_after_reset(status);
    clear_abort(4'b0000);
    send_bags(SPREAD, 4);
  endtask

  // A host reset alone hands no rank back, so it must not set STATUS.LOST again after a clear.
  // Two rounds, so that the host reset follows both an odd and an even number of lost-state acknowledges.
  task automatic host_reset_after_lost();
    int lost_before [4];
    logic [31:0] status;
    reprogram(DDR5_4400);
    for (int round = 0; round < 2; round++) begin
      grant(0);
      #100.0;
      lost_before = lost_acks;
      pulse_dfi_reset(0, 6);
      resolve_owners(0, lost_before, "dfi reset of owned rank 0");
      if (lost_acks[0] == lost_before[0]) begin
        fail("rank 0: no lost-state acknowledge for the dfi reset");
      end
      release_all();
      pulse_host_reset(8);
      repeat (24) @(posedge host_clk);
      settle_after_reset(status);
      if (status[11:8] != 0) begin
        fail($sformatf("STATUS 0x%08h: LOST %04b after a host reset alone", status, status[11:8]));
      end
      clear_abort(status[11:8]);
    end
  endtask

  // A host reset starting 3 to 5.5 ns after a dfi reset of owned rank 2, in steps of 0.125 ns.
  // The lost-state acknowledge leaves the port in some of them, and each one that does must set STATUS.LOST.
  task automatic lost_near_host_reset();
    int lost_before [4];
    int acknowledged;
    realtime delay;
    reprogram(DDR5_4400);
    acknowledged = 0;
    for (int i = 0; i < 21; i++) begin
      delay = 3.0 + 0.125 * i;
      if (!engine_owned[2]) begin
        grant(2);
      end
      #100.0;
      lost_before = lost_acks;
      @(posedge dfi_clk[2]);
      #(DRIVE_SKEW) dfi_rst_n[2] = 0;
      fork
        begin
          repeat (6) @(posedge dfi_clk[2]);
          #(DRIVE_SKEW) dfi_rst_n[2] = 1;
        end
        begin
          #(delay) host_rst_n = 0;
          repeat (8) @(posedge host_clk);
          #(DRIVE_SKEW) host_rst_n = 1;
        end
      join
      resolve_owners(2, lost_before, $sformatf("host reset %0.3f ns after a dfi reset", delay));
      if (lost_acks[2] != lost_before[2]) begin
        acknowledged++;
      end
    end
    if (acknowledged == 0) begin
      fail("no lost-state acknowledge reached the port, so STATUS.LOST was not checked");
    end
  endtask

  // REF_LIMIT 1 and a TREFI 8 cycles above the least that the Rank ownership document allows, then at
  // that least, tRFC + max(tRC, max(tRAS, tRCD + 1) + tRTP + tRP) = 565. TRC is at its field's largest
  // value, and tRAS + tRP still spaces ACTs to one bank. TRTP 1 is below the DDR5 minimum and is written
  // directly.
  task automatic refresh_progress();
    timing_t timing;
    int reads_before [4];
    int intervals [2] = '{573, 565};
    realtime start, limit;
    timing = DDR5_4400;
    timing.trcd = 20;
    timing.tras = 55;
    timing.trp = 39;
    timing.trc = 63;
    timing.trfc = 470;
    timing.ref_limit = 1;
    foreach (intervals[i]) begin
      timing.trefi = intervals[i];
      reprogram(timing);
      reg_write(TIMING0 + 8'(4 * 9), 32'd1);
      #100.0;
      grant_staggered();
      reads_before = rd_count;
      pattern = SPREAD;
      make_bag(33);
      u_stream.flush();
      u_stream.hold = 0;

      // At least one lookup is read between two REFabs, so the bound allows a tREFI for each and two more
      start = $realtime;
      limit = 35.0 * real'(programmed.trefi) * 1.818;
      wait_drained(limit);
      for (int r = 0; r < 4; r++) begin
        if (rd_count[r] - reads_before[r] != 33) begin
          fail($sformatf("TREFI %0d: rank %0d: %0d of 33 lookups read in %0.1f us", intervals[i], r,
                         rd_count[r] - reads_before[r], limit / 1000.0));
        end
      end
      note($sformatf("TREFI %0d: 33 lookups read in %0.1f us", intervals[i], ($realtime - start) / 1000.0));
      reprogram(DDR5_4400);
      grant_staggered();
      wait_drained();
    end
  endtask

  task automatic dfi_reset_now(int rank);
    dfi_rst_n[rank] = 0;
    repeat (6) @(posedge dfi_clk[rank]);
    #(DRIVE_SKEW) dfi_rst_n[rank] = 1;
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment) begin
      #(moment - $realtime);
    end
  endtask

  // The count of a case's lost-state acknowledge against the one that the documented rule gives
  function automatic void expect_lost_count(int rank, int lost_before [4], int expected, string label);
    if (lost_acks[rank] == lost_before[rank]) begin
      fail($sformatf("%s: no lost-state acknowledge of rank %0d, so the case did not run", label, rank));
      return;
    end
    note($sformatf("%s: rank %0d: count %0d, REF_LIMIT up to %0d, %0d refreshes postponed at the dfi reset",
                   label, rank, lost_count[rank], lost_run_limit[rank], lost_postponed[rank]));
    if (lost_count[rank] != expected) begin
      fail($sformatf("%s: rank %0d: lost-state acknowledge with count %0d, the rule gives %0d", label, rank,
                     lost_count[rank], expected));
    end
  endfunction

  // Rank 0 must have postponed more refreshes than the smaller REF_LIMIT allows, or the case shows nothing
  function automatic void rank0_postponed(int refreshes, int smaller);
    note($sformatf("rank 0: %0d REFabs since the grant, %0d refreshes postponed with REF_LIMIT up to %0d at the dfi reset",
                   refreshes, refresh_count[0], rank_model[0].u_dram.checked.ref_limit));
    if (refresh_count[0] <= smaller) begin
      fail($sformatf("rank 0: %0d refreshes postponed, not above %0d, so the case did not run", refresh_count[0],
                     smaller));
    end
  endfunction

  // REF_LIMIT changed while a rank is owned, then a dfi reset of that rank, so that its lost-state
  // acknowledge falls near the time from which the new value is due. The lost-state check of the
  // rank models holds each acknowledge to the counts allowed at its rising edge.
  task automatic ref_limit_lost();
    timing_t timing;
    int lost_before [4];
    int after_bound;
    logic [15:0] allowed;
    realtime due;
    timing = DDR5_4400;
    timing.ref_limit = 3;
    reprogram(timing);

    // A larger value, with the dfi reset 5.5 to 4.0 ns before it is due, one rank each. Each rank is
    // first left to the host for 200 ns, so that its count has come down to 3.
    after_bound = 0;
    for (int r = 0; r < 4; r++) begin
      #200.0;
      grant(r);
      #100.0;
      reg_write(TIMING0 + 8'(4 * 13), 32'd8);
      due = limit_steps[$].from;
      lost_before = lost_acks;
      wait_until(due - 5.5 + 0.5 * r);
      dfi_reset_now(r);
      resolve_owners(r, lost_before, "dfi reset after a larger REF_LIMIT");
      if (lost_acks[r] != lost_before[r]) begin
        note($sformatf("rank %0d: lost-state acknowledge %0.3f ns after REF_LIMIT 8 was due, count %0d", r,
                       lost_raised[r] - due, lost_count[r]));
        if (lost_raised[r] >= due) begin
          after_bound++;
        end
      end
      reg_write(TIMING0 + 8'(4 * 13), 32'd3);
    end
    if (after_bound == 0) begin
      fail("no lost-state acknowledge rose after REF_LIMIT 8 was due, so the case did not run");
    end

    // A smaller value while rank 0 stays owned. Rank 1 is granted as soon as the abort that follows has
    // ended, before its count may come down, and rank 3 after 200 ns more.
    reg_write(TIMING0 + 8'(4 * 13), 32'd8);
    #200.0;
    grant(0);
    #100.0;
    reg_write(TIMING0 + 8'(4 * 13), 32'd3);
    #40.0;
    lost_before = lost_acks;
    dfi_reset_now(0);
    resolve_owners(0, lost_before, "dfi reset after a smaller REF_LIMIT, rank owned throughout");
    expect_lost_count(0, lost_before, 8, "smaller REF_LIMIT, rank owned throughout");
    grant(1);
    #100.0;
    lost_before = lost_acks;
    dfi_reset_now(1);
    resolve_owners(1, lost_before, "dfi reset after a smaller REF_LIMIT, rank granted after the abort");
    expect_lost_count(1, lost_before, 8, "smaller REF_LIMIT, rank granted after the abort");
    #200.0;
    grant(3);
    #100.0;
    lost_before = lost_acks;
    dfi_reset_now(3);
    resolve_owners(3, lost_before, "dfi reset after a smaller REF_LIMIT, rank the host's for 200 ns");
    expect_lost_count(3, lost_before, 3, "smaller REF_LIMIT, rank the host's for 200 ns");

    // The reset value after a cfg reset, with the acknowledge just after it is due. Rank 2 is left to the
    // host for 200 ns first, so that its count has come down to 3.
    #200.0;
    grant(2);
    #100.0;
    @(posedge cfg_clk);
    #(DRIVE_SKEW) cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    programmed = RESET_VALUES;
    for (int t = 0; t < 8; t++) begin
      table_base[t] = '0;
    end
    #(DRIVE_SKEW) cfg_rst_n = 1;
    #(DRIVE_SKEW);
    due = limit_steps[$].from;
    wait_until(due - 4.5);
    lost_before = lost_acks;
    dfi_reset_now(2);
    resolve_owners(2, lost_before, "dfi reset after a cfg reset");
    if (lost_acks[2] != lost_before[2]) begin
      note($sformatf("rank 2: lost-state acknowledge %0.3f ns after the reset value was due, count %0d",
                     lost_raised[2] - due, lost_count[2]));
      if (lost_raised[2] < due) begin
        fail("the lost-state acknowledge rose before the reset value was due, so the check did not run");
      end
    end
    expect_lost_count(2, lost_before, 4, "cfg reset with REF_LIMIT 3");

    // A raise to 6 while one rank is owned with a count of 4, one rank each. The rank must take 6 at
    // the edge at which it is due, although it has not settled. Every rank is first left to the host
    // for 300 ns under 4, so that the bench refuses 8 and, once 6 is due, 4 as well.
    for (int r = 0; r < 4; r++) begin
      #300.0;
      allowed = counts_at(r, $realtime);
      if (allowed != 16'(1) << 4) begin
        fail($sformatf("rank %0d: the bench allows count %s before REF_LIMIT 6, so the step did not run", r,
                       count_list(allowed)));
      end
      grant(r);
      #100.0;
      reg_write(TIMING0 + 8'(4 * 13), 32'd6);
      due = limit_steps[$].from;
      wait_until(due + 20.0);
      allowed = counts_at(r, $realtime);
      if (allowed != 16'(1) << 6) begin
        fail($sformatf("rank %0d: the bench allows count %s after REF_LIMIT 6, so the step did not run", r,
                       count_list(allowed)));
      end
      lost_before = lost_acks;
      dfi_reset_now(r);
      resolve_owners(r, lost_before, "dfi reset after REF_LIMIT 4 raised to 6");
      expect_lost_count(r, lost_before, 6, "REF_LIMIT 4 raised to 6, rank owned");
      reg_write(TIMING0 + 8'(4 * 13), 32'd4);
    end
  endtask

  // Every rank runs under REF_LIMIT 8 when a cfg reset returns the register to 4, and all four are
  // granted before the replay, so they keep 8 until their release. The other fields stay at their
  // reset values, which the replay writes again. Rank 0 is granted with none postponed, because it is
  // idle until the abort has ended and would pay them back at once. It reads from then on and has
  // postponed 5 refreshes after 18.5 us.
  task automatic limit_after_cfg_reset();
    timing_t timing;
    logic [31:0] status;
    int lost_before [4];
    int refreshes;
    realtime released, granted;
    timing = RESET_VALUES;
    timing.ref_limit = 8;
    reprogram(timing);
    program_bases(1);
    #1500.0;

    @(posedge cfg_clk);
    #(DRIVE_SKEW) cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    programmed = RESET_VALUES;
    for (int t = 0; t < 8; t++) begin
      table_base[t] = '0;
    end
    #(DRIVE_SKEW) cfg_rst_n = 1;
    released = $realtime;
    wait_until(released + 46.0);
    refreshes = ref_count[0];
    request_grant(0, 1036, 0);
    for (int r = 1; r < 4; r++) begin
      request_grant(r, -1, 0);
    end
    granted = $realtime;
    #13.0;
    read_status(status);
    note($sformatf("STATUS 0x%08h %0.1f ns after the grants", status, $realtime - granted));
    if (status[7:0] !== 8'hF7) begin
      fail($sformatf("STATUS 0x%08h after the grants, expected 0x000000F7, so the grants did not fall in the replay",
                     status));
    end
    settle_after_reset(status);
    note($sformatf("abort sequence ended %0.1f ns after the cfg reset", $realtime - released));
    program_bases(1);
    clear_abort(4'b0000);
    pattern = SPREAD;
    bag_min = 8;
    bag_max = 16;
    start_traffic();

    wait_until(granted + 18500.0);
    lost_before = lost_acks;
    cut_stream();
    @(posedge dfi_clk[0]);
    #(DRIVE_SKEW);
    rank0_postponed(ref_count[0] - refreshes, RESET_VALUES.ref_limit);
    dfi_reset_now(0);
    resolve_owners(0, lost_before, "dfi reset 18.5 us after a grant in the replay");
    expect_lost_count(0, lost_before, 8, "grant in the replay after a cfg reset");
  endtask

  // A grant about 10 ns after a REF_LIMIT write from 8 to 3, which reaches the rank only after the
  // take, so rank 0 runs under 8. TRCD is rewritten first with its own value.
  task automatic limit_write_at_grant();
    timing_t timing;
    int lost_before [4];
    int refreshes;
    realtime granted;
    timing = DDR5_4400;
    timing.trefi = 400;
    timing.ref_limit = 8;
    reprogram(timing);

    // The host has every rank closed and refreshed, so no grant below waits for it
    while (!(grant_ok[0] && grant_ok[1] && grant_ok[2] && grant_ok[3])) begin
      @(posedge host_clk);
    end
    #200.0;

    // Lookups wait at the grant, so rank 0 does not pay back its first refresh at once
    pattern = SPREAD;
    bag_min = 8;
    bag_max = 16;
    start_traffic();
    #100.0;
    refreshes = ref_count[0];
    reg_write(TIMING0, 32'(programmed.trcd));
    reg_write(TIMING0 + 8'(4 * 13), 32'd3);
    #10.0;
    request_grant(0, 43, 0);
    for (int r = 1; r < 4; r++) begin
      request_grant(r, -1, 0);
    end
    granted = $realtime;

    wait_until(granted + 4100.0);
    lost_before = lost_acks;
    cut_stream();
    @(posedge dfi_clk[0]);
    #(DRIVE_SKEW);
    rank0_postponed(ref_count[0] - refreshes, 3);
    dfi_reset_now(0);
    resolve_owners(0, lost_before, "dfi reset 4.1 us after a grant just after a REF_LIMIT write");
    expect_lost_count(0, lost_before, 8, "grant just after REF_LIMIT 8 to 3");
  endtask

  // Row hits in bank group 0 alone, so only tCCD_L spaces the reads. With TCCD_L 5 the DRAM keeps ahead
  // of 4 lanes, and each rank must read at 90% of the lower of the two rates. A rank that spaced its reads
  // by 7 cycles would drop to 79% of the lane rate.
  task automatic same_group_rate();
    timing_t timing;
    int reads_before [4];
    int cycles_before [4];
    int reads, dfi_limit, outstanding_limit;
    real lane_limit, expected;
    realtime start;
    timing = DDR5_4400;
    timing.tccd_l = 5;
    timing.trefi = 4095;
    reprogram(timing);
    for (int b = 0; b < 32; b++) begin
      hit_rows[b] = 16'($urandom);
    end
    for (int r = 0; r < 4; r++) begin
      grant(r, 4095, 0);
    end
    pattern = SAME_GROUP;
    bag_min = 4;
    bag_max = 8;
    u_stream.ready_pct = 100;
    u_stream.valid_gap_pct = 0;
    outstanding_limit = u_stream.max_outstanding;
    u_stream.max_outstanding = 128;
    start_traffic();
    #600.0;

    // No refresh falls due before the window ends
    start = $realtime;
    reads_before = rd_count;
    cycles_before = dfi_cycles;
    #1500.0;
    lane_limit = ($realtime - start) / core_period * real'(lanes) / 32.0;
    for (int r = 0; r < 4; r++) begin
      reads = rd_count[r] - reads_before[r];
      dfi_limit = (dfi_cycles[r] - cycles_before[r]) / programmed.tccd_l;
      expected = real'(dfi_limit) < lane_limit ? real'(dfi_limit) : lane_limit;
      note($sformatf("rank %0d: %0d same-group reads in %0d dfi_clk cycles, tCCD_L allows %0d and the lanes %0.1f",
                     r, reads, dfi_cycles[r] - cycles_before[r], dfi_limit, lane_limit));
      if (real'(reads) < 0.9 * expected) begin
        fail($sformatf("rank %0d: %0d same-group reads, expected at least %0.1f", r, reads, 0.9 * expected));
      end
    end
    wait_drained();
    u_stream.max_outstanding = outstanding_limit;
  endtask

  // A release that waits for tRFC is cancelled by a host reset of four cycles, which the rank sees before
  // tRFC ends, and is taken up again after the hold-off. The synchronized host reset rises on the fourth
  // host_clk edge at the earliest, and the rank sees it two dfi_clk edges later and then acts on no request
  // for HOLD cycles. The PREab can be launched one edge after that at the earliest, and the DFI model sees
  // it on the next. The reset is timed so that the hold-off, and not tRFC, holds the PREab back.
  localparam int HOLD = 6;

  task automatic release_hold_off();
    int lost_before [4];
    int refreshes;
    realtime start, refreshed, reset_start, earliest;
    reprogram(DDR5_4400);
    for (int rank = 0; rank < 4; rank++) begin
      if (engine_owned[rank]) begin
        release_rank(rank);
      end

      // One refresh postponed on an idle rank, so it refreshes at once and then owes none
      refreshes = ref_count[rank];
      grant(rank, 2000, 1);
      start = $realtime;
      while (ref_count[rank] == refreshes && $realtime - start < 2000.0) begin
        @(posedge host_clk);
      end
      if (ref_count[rank] == refreshes) begin
        fail($sformatf("rank %0d: no refresh after a grant with one postponed, so the case did not run", rank));
        continue;
      end
      refreshed = $realtime;
      request_release(rank);

      // The rank sees the reset within about 9 ns, so it starts 14 ns before tRFC ends
      lost_before = lost_acks;
      reset_start = refreshed + real'(programmed.trfc - 1) * 1.818 - 14.0;
      wait_until(reset_start);
      pulse_host_reset(4);
      repeat (4) @(posedge host_clk);
      repeat (2 + HOLD + 2) @(posedge dfi_clk[rank]);
      earliest = $realtime;
      while (engine_owned[rank] && $realtime - earliest < 2000.0) begin
        @(posedge host_clk);
      end
      if (engine_owned[rank]) begin
        fail($sformatf("rank %0d: release not acknowledged after a host reset of four cycles", rank));
      end else if (preab_time[rank] < reset_start) begin
        fail($sformatf("rank %0d: closing PREab before the host reset, so the case did not run", rank));
      end else if (preab_time[rank] < earliest - 0.001) begin
        fail($sformatf("rank %0d: closing PREab %0.3f ns before the end of the hold-off after a host reset",
                       rank, earliest - preab_time[rank]));
      end else if (preab_time[rank] > earliest + 8.0) begin
        fail($sformatf("rank %0d: closing PREab %0.3f ns after the hold-off allows, so tRFC held it and the case did not run",
                       rank, preab_time[rank] - earliest));
      end else begin
        note($sformatf("rank %0d: closing PREab seen %0.3f ns after the hold-off allows", rank,
                       preab_time[rank] - earliest));
      end
      resolve_owners(rank, lost_before, "host reset in a release that waits for tRFC");
    end
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 60000.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload" || test_name == "ownership" || test_name == "cases") begin
      limit = 200000.0;
    end
    #(limit);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit));
    verdict();
  end

  // FP32 adder against the specification's vectors
  task automatic check_fp32_vectors();
    logic [32:0] vectors [12000];
    int count;

    // Bit 32 marks a word that the file did not fill, because Verilator has no X to test for
    for (int i = 0; i < 12000; i++) begin
      vectors[i] = {1'b1, 32'd0};
    end
    $readmemh("tests/cases/fp32_add.hex", vectors);
    count = 0;
    for (int i = 0; i < 4000; i++) begin
      if (vectors[3*i][32] || vectors[3*i+1][32] || vectors[3*i+2][32]) begin
        break;
      end
      count++;
      if (fp32_add(vectors[3*i][31:0], vectors[3*i+1][31:0]) !== vectors[3*i+2][31:0]) begin
        fail($sformatf("bench FP32 add: 0x%08h + 0x%08h gives 0x%08h, vector says 0x%08h", vectors[3*i][31:0],
                       vectors[3*i+1][31:0], fp32_add(vectors[3*i][31:0], vectors[3*i+1][31:0]),
                       vectors[3*i+2][31:0]));
      end
    end
    if (count < 100) begin
      fail($sformatf("tests/cases/fp32_add.hex: %0d vectors read", count));
    end
  endtask

  initial begin
    for (int r = 0; r < 4; r++) begin
      phy_latency[r] = 2;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("seed=%d", data_seed));
    void'($value$plusargs("release_ack_limit=%d", release_ack_limit));
    void'($value$plusargs("lost_count_margin=%d", lost_count_margin));
    void'($value$plusargs("case=%s", only_case));
    if ($value$plusargs("phy_latency=%d", phy_latency[0])) begin
      for (int r = 1; r < 4; r++) begin
        phy_latency[r] = phy_latency[0];
      end
    end
    run_name = test_name;
    check_fp32_vectors();
    case (test_name)
      "workload": run_workload();
      "random_rows": run_random_rows();
      "rowhit_maxlat": run_rowhit_maxlat();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_host": run_reset_host();
      "reset_dfi2": run_reset_dfi2();
      "reset_dfi1": run_reset_dfi1();
      "ownership": run_ownership();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "cases": run_cases();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    verdict();
  end

endmodule
