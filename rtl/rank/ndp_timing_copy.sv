// dfi-side timing set. Every change of the synchronized update toggle
// captures the core side's held copy into a shadow, which is the one moment
// that bus is known to be still. The active set takes the shadow while
// loading is allowed and a captured set is pending, so updates that arrive
// while the rank is owned all land at the release. After a dfi reset, ready
// stays low until an announcement has been captured or RELOAD_CYCLES have
// passed, and the rank takes no grant meanwhile.
module ndp_timing_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_toggle,
  input  logic        set_valid,
  input  logic        allow,
  input  logic [5:0]  core_trcd,
  input  logic [5:0]  core_trp,
  input  logic [5:0]  core_tras,
  input  logic [5:0]  core_trc,
  input  logic [3:0]  core_trrd_s,
  input  logic [3:0]  core_trrd_l,
  input  logic [5:0]  core_tfaw,
  input  logic [3:0]  core_tccd_s,
  input  logic [3:0]  core_tccd_l,
  input  logic [3:0]  core_trtp,
  input  logic [8:0]  core_trfc,
  input  logic [11:0] core_trefi,
  input  logic [3:0]  core_rd_latency,
  input  logic [3:0]  core_ref_limit,
  output logic [5:0]  trcd,
  output logic [5:0]  trp,
  output logic [5:0]  tras,
  output logic [5:0]  trc,
  output logic [3:0]  trrd_s,
  output logic [3:0]  trrd_l,
  output logic [5:0]  tfaw,
  output logic [3:0]  tccd_s,
  output logic [3:0]  tccd_l,
  output logic [3:0]  trtp,
  output logic [8:0]  trfc,
  output logic [11:0] trefi,
  output logic [3:0]  rd_latency,
  output logic [3:0]  ref_limit,
  output logic        ready
);

  // An announcement from a core side that is running comes within 13 cycles
  // of the end of a dfi reset. Longer waits mean a core reset, and the rank
  // then goes on with the set it has.
  localparam logic [4:0] RELOAD_CYCLES = 5'd16;

  // Reset values for DDR5-4400 at 16 Gb, in the order of the set below
  localparam logic [78:0] RESET_SET = {
    6'd9, 6'd10, 6'd18, 6'd27, 4'd2, 4'd3, 6'd10, 4'd2, 4'd3, 4'd5,
    9'd164, 12'd2145, 4'd9, 4'd4
  };

  logic [78:0] core_set;
  logic [78:0] shadow;
  logic        toggle_synced;
  logic        toggle_seen;
  logic        capture;
  logic        captured;
  logic        answered;
  logic        valid_first;
  logic        valid_second;
  logic        pending;
  logic        load;
  logic        reloaded;
  logic [4:0]  reload_left;

  assign core_set = {
    core_trcd, core_trp, core_tras, core_trc, core_trrd_s, core_trrd_l,
    core_tfaw, core_tccd_s, core_tccd_l, core_trtp, core_trfc, core_trefi,
    core_rd_latency, core_ref_limit
  };

  ndp_sync u_toggle_sync (
    .clk (clk),
    .d   (update_toggle),
    .q   (toggle_synced)
  );

  // Every change is one announcement. The last sample follows the toggle in
  // reset, so a change seen in reset is dropped.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign capture = rst_n && (toggle_synced != toggle_seen);

  // Shadow capture
  // The shadow has no reset and is read only while a valid capture is
  // pending. set_valid falls in a core reset at any time, so it passes a
  // second flop before it is used.
  always_ff @(posedge clk) begin
    if (capture) begin
      shadow <= core_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_first  <= 1'b0;
      valid_second <= 1'b0;
      captured     <= 1'b0;
      answered     <= 1'b0;
    end else begin
      if (capture) begin
        valid_first <= set_valid;
      end
      valid_second <= valid_first;
      captured     <= capture;
      answered     <= captured;
    end
  end

  // Pending set and load
  assign load = allow && pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (answered && valid_second) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {trcd, trp, tras, trc, trrd_s, trrd_l, tfaw, tccd_s, tccd_l, trtp,
       trfc, trefi, rd_latency, ref_limit} <= RESET_SET;
    end else if (load) begin
      {trcd, trp, tras, trc, trrd_s, trrd_l, tfaw, tccd_s, tccd_l, trtp,
       trfc, trefi, rd_latency, ref_limit} <= shadow;
    end
  end

  // Reload after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloaded    <= 1'b0;
      reload_left <= RELOAD_CYCLES;
    end else begin
      if (answered) begin
        reloaded <= 1'b1;
      end
      if (reload_left != 5'd0) begin
        reload_left <= reload_left - 5'd1;
      end
    end
  end

  assign ready = !pending && (reloaded || reload_left == 5'd0);

endmodule
