// DDR5 command scheduler of one rank. Each dfi_clk cycle carries two command
// slots: phases 0-1 take ACT, PREpb, PREab or REFab, and phases 2-3 take a RD.
// Column reads leave in index order from lookahead slot 0 only. ACT and PRE
// go to the oldest window entry that can use one, and only the oldest entry
// of a bank may open or close it, so a row that an older entry still needs
// is never closed. Refresh and release close the rank with PREab first, and
// a refresh still reads the rows opened before it until the PREab is due.
module ndp_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic         fifo_empty,
  input  logic [27:0]  fifo_data,
  output logic         fifo_read,

  input  logic [5:0]   trcd,
  input  logic [5:0]   trp,
  input  logic [5:0]   tras,
  input  logic [5:0]   trc,
  input  logic [3:0]   trrd_s,
  input  logic [3:0]   trrd_l,
  input  logic [5:0]   tfaw,
  input  logic [3:0]   tccd_s,
  input  logic [3:0]   tccd_l,
  input  logic [3:0]   trtp,
  input  logic [8:0]   trfc,
  input  logic [3:0]   rd_latency,

  input  logic         owned,
  input  logic         release_req,
  output logic         release_done,
  input  logic         refresh_due,
  input  logic         refresh_urgent,
  output logic         refresh_issued,

  input  logic         space_ok,
  output logic         reserve,
  output logic         reserve_last,

  output logic [3:0]   dfi_cs_n,
  output logic [55:0]  dfi_ca,
  output logic         dfi_rddata_en,
  output logic         busy,
  output logic         reads_pending
);

  // Counter loads: a command at cycle t allows the next one at t + value
  function automatic logic [8:0] less_one(logic [8:0] value);
    return (value == 9'd0) ? 9'd0 : value - 9'd1;
  endfunction

  logic [5:0] trcd_m1;
  logic [5:0] trp_m1;
  logic [5:0] tras_m1;
  logic [5:0] trc_m1;
  logic [5:0] trtp_m1;
  logic [3:0] trrd_s_m1;
  logic [3:0] trrd_l_m1;
  logic [5:0] tfaw_m1;
  logic [3:0] tccd_s_m1;
  logic [3:0] tccd_l_m1;
  logic [8:0] trfc_m1;

  assign trcd_m1   = 6'(less_one(9'(trcd)));
  assign trp_m1    = 6'(less_one(9'(trp)));
  assign tras_m1   = 6'(less_one(9'(tras)));
  assign trc_m1    = 6'(less_one(9'(trc)));
  assign trtp_m1   = 6'(less_one(9'(trtp)));
  assign trrd_s_m1 = 4'(less_one(9'(trrd_s)));
  assign trrd_l_m1 = 4'(less_one(9'(trrd_l)));
  assign tfaw_m1   = 6'(less_one(9'(tfaw)));
  // A read holds the data bus for two dfi_clk cycles, so RDs stay two
  // cycles apart even if TCCD_S or TCCD_L is set below 2
  assign tccd_s_m1 = (tccd_s < 4'd2) ? 4'd1 : tccd_s - 4'd1;
  assign tccd_l_m1 = (tccd_l < 4'd2) ? 4'd1 : tccd_l - 4'd1;
  assign trfc_m1   = less_one(trfc);

  // ACT loads tRC, or tRCD if that were longer, and RD waits until the
  // count has fallen by tRCD
  logic [5:0] act_load;
  logic [5:0] rd_threshold;

  assign act_load     = (trc_m1 > trcd_m1) ? trc_m1 : trcd_m1;
  assign rd_threshold = act_load - trcd_m1;

  // A refresh closes the rank no earlier than tRAS, or tRCD + 1, after the
  // last ACT, so the row of that ACT can still be read
  logic [5:0] close_load;

  assign close_load = (tras_m1 > trcd_m1) ? tras_m1 : trcd_m1 + 6'd1;

  // Lookahead and bank table
  logic        act;
  logic        pre;
  logic        preab;
  logic        refab;
  logic        rd;
  logic [4:0]  target_bank;
  logic [15:0] target_row;

  logic        fetch_valid;
  logic [15:0] valid;
  logic [15:0] entry_open;
  logic [15:0] entry_hit;
  logic [15:0] first;
  logic [4:0]  bank [16];
  logic [15:0] row [16];
  logic [5:0]  head_col;
  logic        head_last;
  logic [4:0]  lookup_bank;
  logic        lookup_open;
  logic [15:0] lookup_row;
  logic [31:0] bank_open;
  logic [31:0] act_ok;
  logic [31:0] rd_ok;
  logic [31:0] pre_ok;

  ndp_lookahead u_lookahead (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (hold),
    .fifo_empty  (fifo_empty),
    .fifo_data   (fifo_data),
    .fifo_read   (fifo_read),
    .lookup_bank (lookup_bank),
    .lookup_open (lookup_open),
    .lookup_row  (lookup_row),
    .act         (act),
    .pre         (pre),
    .preab       (preab),
    .target_bank (target_bank),
    .target_row  (target_row),
    .rd          (rd),
    .fetch_valid (fetch_valid),
    .valid       (valid),
    .open        (entry_open),
    .hit         (entry_hit),
    .first       (first),
    .bank        (bank),
    .row         (row),
    .head_col    (head_col),
    .head_last   (head_last)
  );

  ndp_bank_table u_bank_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .act          (act),
    .pre          (pre),
    .preab        (preab),
    .target_bank  (target_bank),
    .target_row   (target_row),
    .rd           (rd),
    .rd_bank      (bank[0]),
    .act_load     (act_load),
    .rd_threshold (rd_threshold),
    .trp_m1       (trp_m1),
    .tras_m1      (tras_m1),
    .trtp_m1      (trtp_m1),
    .lookup_bank  (lookup_bank),
    .lookup_open  (lookup_open),
    .lookup_row   (lookup_row),
    .open         (bank_open),
    .act_ok       (act_ok),
    .rd_ok        (rd_ok),
    .pre_ok       (pre_ok)
  );

  // Rank-wide timers
  logic [3:0] rrd_s_wait;
  logic [3:0] rrd_l_wait [8];
  logic [5:0] faw_wait [4];
  logic [3:0] ccd_s_wait;
  logic [3:0] ccd_l_wait [8];
  logic [8:0] rfc_wait;
  logic [5:0] preab_wait;
  logic [5:0] close_wait;
  logic [7:0] rrd_l_ok;
  logic [7:0] ccd_l_ok;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign rrd_l_ok[g] = rrd_l_wait[g] == 4'd0;
    assign ccd_l_ok[g] = ccd_l_wait[g] == 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rrd_l_wait[g] <= '0;
        ccd_l_wait[g] <= '0;
      end else begin
        if (act && target_bank[4:2] == 3'(g)) begin
          rrd_l_wait[g] <= trrd_l_m1;
        end else if (rrd_l_wait[g] != 4'd0) begin
          rrd_l_wait[g] <= rrd_l_wait[g] - 4'd1;
        end

        if (rd && bank[0][4:2] == 3'(g)) begin
          ccd_l_wait[g] <= tccd_l_m1;
        end else if (ccd_l_wait[g] != 4'd0) begin
          ccd_l_wait[g] <= ccd_l_wait[g] - 4'd1;
        end
      end
    end
  end

  // tFAW: the counters of the last four ACTs shift on each ACT, and a new
  // ACT waits for the oldest one
  logic [5:0] faw_left [4];

  for (genvar k = 0; k < 4; k++) begin : g_faw
    assign faw_left[k] = (faw_wait[k] == 6'd0) ? 6'd0 : faw_wait[k] - 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        faw_wait[k] <= '0;
      end else if (act && k == 0) begin
        faw_wait[k] <= tfaw_m1;
      end else if (act) begin
        faw_wait[k] <= faw_left[(k == 0) ? 0 : k - 1];
      end else begin
        faw_wait[k] <= faw_left[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrd_s_wait <= '0;
      ccd_s_wait <= '0;
      rfc_wait   <= '0;
      preab_wait <= '0;
      close_wait <= '0;
    end else begin
      if (act) begin
        rrd_s_wait <= trrd_s_m1;
      end else if (rrd_s_wait != 4'd0) begin
        rrd_s_wait <= rrd_s_wait - 4'd1;
      end

      if (rd) begin
        ccd_s_wait <= tccd_s_m1;
      end else if (ccd_s_wait != 4'd0) begin
        ccd_s_wait <= ccd_s_wait - 4'd1;
      end

      if (refab) begin
        rfc_wait <= trfc_m1;
      end else if (rfc_wait != 9'd0) begin
        rfc_wait <= rfc_wait - 9'd1;
      end

      if (preab) begin
        preab_wait <= trp_m1;
      end else if (preab_wait != 6'd0) begin
        preab_wait <= preab_wait - 6'd1;
      end

      if (act) begin
        close_wait <= close_load;
      end else if (close_wait != 6'd0) begin
        close_wait <= close_wait - 6'd1;
      end
    end
  end

  // Rank state
  logic rfc_ok;
  logic all_pre_ok;
  logic all_act_ok;
  logic any_open;
  logic act_rank_ok;
  logic refreshing;
  logic release_sent;
  logic stream;
  logic refresh_now;
  logic refresh_read;

  assign rfc_ok      = rfc_wait == 9'd0;
  assign all_pre_ok  = rfc_ok && (&pre_ok);
  assign all_act_ok  = rfc_ok && preab_wait == 6'd0 && (&act_ok);
  assign any_open    = |bank_open;
  assign act_rank_ok = rfc_ok && preab_wait == 6'd0 && rrd_s_wait == 4'd0 &&
                       faw_wait[3] == 6'd0;
  // An urgent refresh stops the stream in the cycle it is seen, before the
  // registered refreshing flag follows, so no ACT slips in after a grant at
  // the postponed limit
  assign refresh_now = refreshing || refresh_urgent;
  assign stream      = owned && !release_req && !refresh_now && !hold;
  // A refresh issues no ACT, but slot 0 may still read an open row until
  // close_wait runs out. Without this, rows opened just before the refresh
  // turns urgent are closed unread, and with TREFI near its minimum every
  // interval can end that way.
  assign refresh_read = owned && !release_req && refresh_now && !hold &&
                        close_wait != 6'd0;

  // ACT and PRE candidates, oldest first
  logic [15:0] act_candidate;
  logic [15:0] pre_candidate;
  logic [15:0] candidate;
  logic [15:0] pick;

  for (genvar i = 0; i < 16; i++) begin : g_candidate
    logic [4:0] entry_bank;

    assign entry_bank = bank[i];
    assign act_candidate[i] = valid[i] && first[i] && !entry_open[i] &&
                              act_ok[entry_bank] && rrd_l_ok[entry_bank[4:2]] &&
                              act_rank_ok;
    assign pre_candidate[i] = valid[i] && first[i] && entry_open[i] &&
                              !entry_hit[i] && pre_ok[entry_bank];
  end

  assign candidate = act_candidate | pre_candidate;
  assign pick[0]   = candidate[0];

  for (genvar i = 1; i < 16; i++) begin : g_pick
    assign pick[i] = candidate[i] && !(|candidate[i-1:0]);
  end

  always_comb begin
    target_bank = '0;
    target_row  = '0;
    for (int i = 0; i < 16; i++) begin
      target_bank = target_bank | (pick[i] ? bank[i] : 5'd0);
      target_row  = target_row | (pick[i] ? row[i] : 16'd0);
    end
  end

  // Slot 0: release, refresh or the window's ACT or PRE
  always_comb begin
    act          = 1'b0;
    pre          = 1'b0;
    preab        = 1'b0;
    refab        = 1'b0;
    release_done = 1'b0;
    if (release_req) begin
      if (!release_sent && all_pre_ok) begin
        preab        = 1'b1;
        release_done = 1'b1;
      end
    end else if (owned && refresh_now) begin
      if (any_open) begin
        preab = all_pre_ok && close_wait == 6'd0;
      end else begin
        refab = all_act_ok;
      end
    end else if (stream) begin
      act = |(pick & act_candidate);
      pre = |(pick & pre_candidate);
    end
  end

  // Slot 1: RD for the oldest entry only
  assign rd = (stream || refresh_read) && valid[0] && entry_hit[0] &&
              rd_ok[bank[0]] && ccd_s_wait == 4'd0 &&
              ccd_l_ok[bank[0][4:2]] && space_ok;

  assign reserve        = rd;
  assign reserve_last   = head_last;
  assign refresh_issued = refab;

  // Refresh starts when the limit is reached, or early when the window is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refreshing   <= 1'b0;
      release_sent <= 1'b0;
    end else begin
      refreshing   <= !refab && owned && !release_req &&
                      (refreshing || refresh_urgent ||
                       (refresh_due && !valid[0] && !fetch_valid));
      release_sent <= release_req && (release_sent || release_done);
    end
  end

  // DFI command registers, all loaded on the same edge
  logic [13:0] phase0;
  logic [13:0] phase1;
  logic [13:0] phase2;
  logic [13:0] phase3;
  logic [2:0]  target_group;
  logic [1:0]  target_ba;

  localparam logic [13:0] IDLE_PHASE0 = 14'h3803;
  localparam logic [13:0] IDLE_PHASE1 = 14'h3000;
  localparam logic [13:0] IDLE_PHASE2 = 14'h3802;
  localparam logic [13:0] IDLE_PHASE3 = 14'h0103;

  assign target_group = target_bank[4:2];
  assign target_ba    = target_bank[1:0];

  // Each phase starts its own kind of command: ACT on phase 0, PREpb on
  // phase 1, RD on phase 2, PREab and REFab on phase 3. PREab and REFab never
  // meet a RD, because a refresh reads only while close_wait runs and its
  // PREab waits for close_wait to end. Release stops RDs at once. Idle phases
  // drive the inverse of the commands' fixed bits, so every CA and cs_n flop
  // toggles and no port is a constant that the rank's timing model would
  // leave without an arc.
  always_comb begin
    phase0 = IDLE_PHASE0;
    phase1 = IDLE_PHASE1;
    if (act) begin
      phase0 = {3'b000, target_group, target_ba, target_row[3:0], 2'b00};
      phase1 = {2'b00, target_row[15:4]};
    end else if (pre) begin
      phase1 = {3'b000, target_group, target_ba, 1'b1, 5'b11011};
    end
  end

  always_comb begin
    phase2 = IDLE_PHASE2;
    phase3 = IDLE_PHASE3;
    if (rd) begin
      phase2 = {3'b000, bank[0][4:2], bank[0][1:0], 1'b1, 5'b11101};
      phase3 = {3'b111, 1'b1, 1'b1, 1'b0, head_col, 2'b00};
    end else if (preab) begin
      phase3 = {3'b000, 1'b0, 5'b11111, 5'b01011};
    end else if (refab) begin
      phase3 = {3'b000, 1'b0, 5'b11111, 5'b10011};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_cs_n <= 4'b1111;
      dfi_ca   <= {IDLE_PHASE3, IDLE_PHASE2, IDLE_PHASE1, IDLE_PHASE0};
    end else begin
      dfi_cs_n <= {!(preab || refab), !rd, !pre, !act};
      dfi_ca   <= {phase3, phase2, phase1, phase0};
    end
  end

  // rddata_en for the two cycles that start RD_LATENCY after the RD cycle
  logic [10:0] rd_history;
  logic        rddata_en_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_history    <= '0;
      dfi_rddata_en <= 1'b0;
    end else begin
      rd_history    <= {rd_history[9:0], rd};
      dfi_rddata_en <= rddata_en_next;
    end
  end

  always_comb begin
    case (rd_latency)
      4'd4:    rddata_en_next = rd_history[3] || rd_history[4];
      4'd5:    rddata_en_next = rd_history[4] || rd_history[5];
      4'd6:    rddata_en_next = rd_history[5] || rd_history[6];
      4'd7:    rddata_en_next = rd_history[6] || rd_history[7];
      4'd8:    rddata_en_next = rd_history[7] || rd_history[8];
      4'd9:    rddata_en_next = rd_history[8] || rd_history[9];
      4'd10:   rddata_en_next = rd_history[9] || rd_history[10];
      default: rddata_en_next = 1'b0;
    endcase
  end

  assign busy = fifo_read || fetch_valid || (|valid);

  // A RD stays in rd_history for 11 cycles, longer than its rddata_en at
  // any latency. A new RD_LATENCY must wait until the history is empty,
  // since a longer latency would decode an older RD a second time.
  assign reads_pending = |rd_history;

endmodule
