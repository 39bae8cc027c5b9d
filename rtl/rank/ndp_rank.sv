// Rank partition: lookup ingress and configuration copy on core_clk, DDR5
// scheduler and ownership on dfi_clk, read data back to the reduce lanes.
// Each domain tells the other when it is in reset or flushing, and the link
// between them reopens only after both sides have seen the flush end, so the
// FIFO pointers of both sides restart from zero together.
module ndp_rank #(
  parameter int REDUCE_LANES = 4
) (
  input  logic         core_clk,
  input  logic         dfi_clk,
  input  logic         core_rst_n,
  input  logic         dfi_rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */ // scan is stitched after synthesis
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]  scan_out,

  input  logic         lk_valid,
  input  logic [31:0]  lk_data,
  output logic         lk_credit,
  input  logic         lk_abort,
  output logic         lk_idle,

  output logic         fl_valid,
  input  logic         fl_ready,
  output logic [127:0] fl_data,

  input  logic         cfg_toggle,
  input  logic [4:0]   cfg_addr,
  input  logic [26:0]  cfg_data,

  input  logic         own_req,
  input  logic [11:0]  own_grant_timer,
  input  logic [3:0]   own_grant_postponed,
  input  logic         own_host_rst_n,
  output logic         own_owned,
  output logic [11:0]  own_ack_timer,
  output logic [3:0]   own_ack_postponed,

  output logic [3:0]   dfi_cs_n,
  output logic [55:0]  dfi_ca,
  output logic         dfi_rddata_en,
  input  logic [255:0] dfi_rddata,
  input  logic         dfi_rddata_valid
);

  // Read-data FIFO depth in slices, from the reservation loop at the largest
  // read latency. At 16 lanes the DRAM, not the lanes, sets the slice rate.
  localparam int SLICES = (REDUCE_LANES == 4) ? 7 : (REDUCE_LANES == 8) ? 12 : 15;

  // Chains are inserted after synthesis
  assign scan_out = '0;

  // Peer status across the two domains
  logic core_flush;
  logic flush_synced;
  logic dfi_down;
  logic dfi_down_synced;
  logic flush_done;
  logic flush_done_synced;
  logic dfi_busy;
  logic dfi_busy_synced;
  logic hold_stream;
  logic link_open;

  ndp_sync u_flush_sync (
    .clk (dfi_clk),
    .d   (core_flush),
    .q   (flush_synced)
  );

  ndp_sync u_down_sync (
    .clk (core_clk),
    .d   (dfi_down),
    .q   (dfi_down_synced)
  );

  ndp_sync u_flush_done_sync (
    .clk (core_clk),
    .d   (flush_done),
    .q   (flush_done_synced)
  );

  ndp_sync u_busy_sync (
    .clk (core_clk),
    .d   (dfi_busy),
    .q   (dfi_busy_synced)
  );

  // Core-side flush: set by reset, abort or a dfi side in reset, and held
  // until the dfi side reports that it has emptied its side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || lk_abort || dfi_down_synced) begin
      core_flush <= 1'b1;
    end else if (flush_done_synced) begin
      core_flush <= 1'b0;
    end
  end

  assign link_open = !core_flush && !flush_done_synced && !dfi_down_synced;

  // Configuration copy
  logic [215:0] table_base;
  logic [5:0]   core_trcd;
  logic [5:0]   core_trp;
  logic [5:0]   core_tras;
  logic [5:0]   core_trc;
  logic [3:0]   core_trrd_s;
  logic [3:0]   core_trrd_l;
  logic [5:0]   core_tfaw;
  logic [3:0]   core_tccd_s;
  logic [3:0]   core_tccd_l;
  logic [3:0]   core_trtp;
  logic [8:0]   core_trfc;
  logic [11:0]  core_trefi;
  logic [3:0]   core_rd_latency;
  logic [3:0]   core_ref_limit;
  logic         core_set_valid;
  logic         update_toggle;

  ndp_cfg_copy u_cfg_copy (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg_toggle    (cfg_toggle),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .reload        (dfi_down_synced),
    .table_base    (table_base),
    .trcd          (core_trcd),
    .trp           (core_trp),
    .tras          (core_tras),
    .trc           (core_trc),
    .trrd_s        (core_trrd_s),
    .trrd_l        (core_trrd_l),
    .tfaw          (core_tfaw),
    .tccd_s        (core_tccd_s),
    .tccd_l        (core_tccd_l),
    .trtp          (core_trtp),
    .trfc          (core_trfc),
    .trefi         (core_trefi),
    .rd_latency    (core_rd_latency),
    .ref_limit     (core_ref_limit),
    .set_valid     (core_set_valid),
    .update_toggle (update_toggle)
  );

  // Ingress
  logic        ingress_valid;
  logic        ingress_ready;
  logic [27:0] ingress_data;
  logic        ingress_empty;
  logic        lookup_full;
  logic        lookup_write_empty;

  ndp_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clear      (lk_abort || dfi_down_synced),
    .lk_valid   (lk_valid),
    .lk_data    (lk_data),
    .lk_credit  (lk_credit),
    .table_base (table_base),
    .out_valid  (ingress_valid),
    .out_ready  (ingress_ready),
    .out_data   (ingress_data),
    .empty      (ingress_empty)
  );

  assign ingress_ready = link_open && !lookup_full;

  // Lookup FIFO into dfi_clk
  logic        lookup_empty;
  logic        lookup_read;
  logic [27:0] lookup_data;

  ndp_lookup_fifo u_lookup_fifo (
    .test_mode   (test_mode),
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (!link_open),
    .write       (ingress_valid && ingress_ready),
    .write_data  (ingress_data),
    .full        (lookup_full),
    .write_empty (lookup_write_empty),
    .read_clk    (dfi_clk),
    .read_rst_n  (dfi_rst_n),
    .read_clear  (hold_stream),
    .read        (lookup_read),
    .read_data   (lookup_data),
    .empty       (lookup_empty)
  );

  // dfi-side status: after a dfi reset the outstanding reads are unknown,
  // so returning data is ignored for RD_LATENCY 10 + 6 PHY cycles + 2 words
  logic [4:0] drop_count;
  logic       outstanding;
  logic       word_write;
  logic       scheduler_busy;

  always_ff @(posedge dfi_clk) begin
    if (!dfi_rst_n) begin
      drop_count <= 5'd24;
      dfi_down   <= 1'b1;
    end else begin
      if (drop_count != 5'd0) begin
        drop_count <= drop_count - 5'd1;
      end
      dfi_down <= drop_count != 5'd0;
    end
  end

  assign hold_stream = flush_synced || dfi_down;

  always_ff @(posedge dfi_clk) begin
    if (!dfi_rst_n) begin
      flush_done <= 1'b0;
      dfi_busy   <= 1'b0;
    end else begin
      flush_done <= flush_synced && !dfi_down && !outstanding && !scheduler_busy;
      dfi_busy   <= scheduler_busy || outstanding || word_write;
    end
  end

  // dfi-side timing set and ownership
  logic [5:0]  trcd;
  logic [5:0]  trp;
  logic [5:0]  tras;
  logic [5:0]  trc;
  logic [3:0]  trrd_s;
  logic [3:0]  trrd_l;
  logic [5:0]  tfaw;
  logic [3:0]  tccd_s;
  logic [3:0]  tccd_l;
  logic [3:0]  trtp;
  logic [8:0]  trfc;
  logic [11:0] trefi;
  logic [3:0]  rd_latency;
  logic [3:0]  ref_limit;
  logic        owned;
  logic        release_req;
  logic        release_done;
  logic        refresh_due;
  logic        refresh_urgent;
  logic        refresh_issued;
  logic        reads_pending;
  logic        timing_ready;

  // The set may change only while neither side owns the rank and no read
  // still decodes its rddata_en with the old RD_LATENCY
  ndp_timing_copy u_timing_copy (
    .clk             (dfi_clk),
    .rst_n           (dfi_rst_n),
    .update_toggle   (update_toggle),
    .set_valid       (core_set_valid),
    .allow           (!own_owned && !owned && !reads_pending),
    .core_trcd       (core_trcd),
    .core_trp        (core_trp),
    .core_tras       (core_tras),
    .core_trc        (core_trc),
    .core_trrd_s     (core_trrd_s),
    .core_trrd_l     (core_trrd_l),
    .core_tfaw       (core_tfaw),
    .core_tccd_s     (core_tccd_s),
    .core_tccd_l     (core_tccd_l),
    .core_trtp       (core_trtp),
    .core_trfc       (core_trfc),
    .core_trefi      (core_trefi),
    .core_rd_latency (core_rd_latency),
    .core_ref_limit  (core_ref_limit),
    .trcd            (trcd),
    .trp             (trp),
    .tras            (tras),
    .trc             (trc),
    .trrd_s          (trrd_s),
    .trrd_l          (trrd_l),
    .tfaw            (tfaw),
    .tccd_s          (tccd_s),
    .tccd_l          (tccd_l),
    .trtp            (trtp),
    .trfc            (trfc),
    .trefi           (trefi),
    .rd_latency      (rd_latency),
    .ref_limit       (ref_limit),
    .ready           (timing_ready)
  );

  ndp_ownership u_ownership (
    .clk                 (dfi_clk),
    .rst_n               (dfi_rst_n),
    .own_req             (own_req),
    .own_grant_timer     (own_grant_timer),
    .own_grant_postponed (own_grant_postponed),
    .own_host_rst_n      (own_host_rst_n),
    .own_owned           (own_owned),
    .own_ack_timer       (own_ack_timer),
    .own_ack_postponed   (own_ack_postponed),
    .trefi               (trefi),
    .ref_limit           (ref_limit),
    .trp                 (trp),
    .timing_ready        (timing_ready),
    .owned               (owned),
    .release_req         (release_req),
    .release_done        (release_done),
    .refresh_due         (refresh_due),
    .refresh_urgent      (refresh_urgent),
    .refresh_issued      (refresh_issued)
  );

  // Scheduler
  logic space_ok;
  logic reserve;
  logic reserve_last;

  ndp_scheduler u_scheduler (
    .clk            (dfi_clk),
    .rst_n          (dfi_rst_n),
    .hold           (hold_stream),
    .fifo_empty     (lookup_empty),
    .fifo_data      (lookup_data),
    .fifo_read      (lookup_read),
    .trcd           (trcd),
    .trp            (trp),
    .tras           (tras),
    .trc            (trc),
    .trrd_s         (trrd_s),
    .trrd_l         (trrd_l),
    .tfaw           (tfaw),
    .tccd_s         (tccd_s),
    .tccd_l         (tccd_l),
    .trtp           (trtp),
    .trfc           (trfc),
    .rd_latency     (rd_latency),
    .owned          (owned),
    .release_req    (release_req),
    .release_done   (release_done),
    .refresh_due    (refresh_due),
    .refresh_urgent (refresh_urgent),
    .refresh_issued (refresh_issued),
    .space_ok       (space_ok),
    .reserve        (reserve),
    .reserve_last   (reserve_last),
    .dfi_cs_n       (dfi_cs_n),
    .dfi_ca         (dfi_ca),
    .dfi_rddata_en  (dfi_rddata_en),
    .busy           (scheduler_busy),
    .reads_pending  (reads_pending)
  );

  // Read data back to core_clk
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_last;
  logic         word_ready;
  logic         read_empty;

  ndp_read_fifo #(
    .SLICES (SLICES)
  ) u_read_fifo (
    .test_mode    (test_mode),
    .write_clk    (dfi_clk),
    .write_rst_n  (dfi_rst_n),
    .write_clear  (hold_stream),
    .reserve      (reserve),
    .reserve_last (reserve_last),
    .space_ok     (space_ok),
    .rddata_valid (dfi_rddata_valid),
    .rddata       (dfi_rddata),
    .outstanding  (outstanding),
    .word_write   (word_write),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_clear   (!link_open),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_ready   (word_ready),
    .read_empty   (read_empty)
  );

  // Reduce lanes and flush
  logic reduce_busy;

  ndp_reduce #(
    .REDUCE_LANES (REDUCE_LANES)
  ) u_reduce (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .abort      (lk_abort || core_flush),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_ready (word_ready),
    .fl_valid   (fl_valid),
    .fl_ready   (fl_ready),
    .fl_data    (fl_data),
    .busy       (reduce_busy)
  );

  // Idle needs two quiet cycles in a row, because the pointer and status
  // synchronizers can resolve one core_clk cycle apart
  logic idle_now;
  logic idle_before;

  assign idle_now = !dfi_down_synced && ingress_empty && lookup_write_empty &&
                    read_empty && !reduce_busy &&
                    (core_flush ? flush_done_synced : !flush_done_synced && !dfi_busy_synced);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_before <= 1'b0;
      lk_idle     <= 1'b0;
    end else begin
      idle_before <= idle_now;
      lk_idle     <= idle_now && idle_before;
    end
  end

endmodule
