// Host side of rank ownership: grant and release requests out, acknowledges back.
// Each rank gets a level own_req with its refresh state on a held bus. The
// acknowledge is sent when the synchronized own_owned of a taken rank falls,
// or at once with the lost flag when the rank's dfi domain is seen in reset,
// and a lost one is held on lost_req until the registers have taken it.
// In a host reset we hold every rank as it is at first and then keep only
// what the ranks hold, so an owned rank stays owned.
module ndp_own_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_grant_valid,
  input  logic [1:0]  host_grant_rank,
  input  logic [11:0] host_grant_timer,
  input  logic [3:0]  host_grant_postponed,
  input  logic        host_release_valid,
  input  logic [1:0]  host_release_rank,
  output logic        host_ack_valid,
  output logic [1:0]  host_ack_rank,
  output logic [11:0] host_ack_timer,
  output logic [3:0]  host_ack_postponed,
  output logic        host_ack_lost,
  output logic [3:0]  own_req,
  output logic [47:0] own_grant_timer,
  output logic [15:0] own_grant_postponed,
  input  logic [3:0]  own_owned,
  input  logic [47:0] own_ack_timer,
  input  logic [15:0] own_ack_postponed,
  input  logic [3:0]  dfi_rst_n,
  input  logic        limit_valid,
  input  logic [3:0]  limit_held,
  input  logic [3:0]  lost_taken,
  input  logic        held,
  output logic [3:0]  owned,
  output logic [3:0]  lost_req
);

  // Host reset cycles before we follow the ranks. By then every rank has seen
  // the reset and its own_owned has crossed back, so no rank acts on a change
  // of own_req that we make while following.
  localparam int TRACK_AFTER = 12;

  // host_clk cycles (116 ns) for which a rank must be the host's, with the
  // engine running and the copy unchanged, before its reported limit may
  // fall. A rank that is not owned loads a new value within about 60 ns of
  // the bridge taking it (the send waits until the bridge can have it, then
  // the cfg_ port, the rank's send slot, the dfi side's capture and any read
  // still due from its last ownership).
  localparam logic [6:0] SETTLE_CYCLES = 7'd127;

  // REF_LIMIT of the dfi copies after a dfi reset
  localparam logic [3:0] RESET_LIMIT = 4'd4;
  localparam logic [3:0] MAX_LIMIT = 4'd8;

  logic                   grant_valid_q;
  logic [1:0]             grant_rank_q;
  logic [11:0]            grant_timer_q;
  logic [3:0]             grant_postponed_q;
  logic                   release_valid_q;
  logic [1:0]             release_rank_q;
  logic [TRACK_AFTER-1:0] reset_history;
  logic                   tracking;
  logic [3:0]             rank_owned;
  logic [3:0]             owned_prev;
  logic [3:0]             dfi_ok;
  logic [3:0]             engine;
  logic [3:0]             taken;
  logic [3:0]             grant_pending;
  logic [3:0]             release_pending;
  logic [3:0]             lost_seen;
  logic [3:0]             handed_back;
  logic [3:0]             want_ack;
  logic [3:0]             serve;
  logic [3:0]             drop;
  logic [3:0]             serve_lost;
  logic [3:0]             taken_sync;
  logic                   limit_enable;
  logic [3:0]             limit_host;
  logic [3:0]             limit_last;
  logic                   limit_change;
  logic                   limit_legal;
  logic [3:0]             settle_run;
  logic [6:0]             settle_count [4];
  logic [3:0]             settled;
  logic [3:0]             reset_seen;
  logic [3:0]             rank_limit [4];

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= host_grant_valid;
      release_valid_q <= host_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_rank_q <= host_grant_rank;
    grant_timer_q <= host_grant_timer;
    grant_postponed_q <= host_grant_postponed;
    release_rank_q <= host_release_rank;
  end

  // Reset length
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[TRACK_AFTER-2:0], !rst_n};
  end

  assign tracking = &reset_history;

  // Crossings and rank status
  for (genvar rank = 0; rank < 4; rank++) begin : g_rank
    ndp_sync u_owned_sync (
      .clk (clk),
      .d   (own_owned[rank]),
      .q   (rank_owned[rank])
    );

    ndp_sync u_dfi_ok_sync (
      .clk (clk),
      .d   (dfi_rst_n[rank]),
      .q   (dfi_ok[rank])
    );

    ndp_sync u_taken_sync (
      .clk (clk),
      .d   (lost_taken[rank]),
      .q   (taken_sync[rank])
    );
  end

  ndp_sync u_limit_sync (
    .clk (clk),
    .d   (limit_valid),
    .q   (limit_enable)
  );

  always_ff @(posedge clk) begin
    owned_prev <= rank_owned;
  end

  // Only a rise of own_owned marks a rank taken, so a rank still seen owned
  // after a lost acknowledge is not taken again
  assign handed_back = taken & ~rank_owned;
  assign want_ack = engine & (lost_seen | ~dfi_ok | handed_back);
  assign drop = engine & (~dfi_ok | handed_back | grant_pending);

  // One acknowledge a cycle, lowest rank first
  always_comb begin
    serve = 4'd0;
    if (want_ack[0]) begin
      serve = 4'b0001;
    end else if (want_ack[1]) begin
      serve = 4'b0010;
    end else if (want_ack[2]) begin
      serve = 4'b0100;
    end else if (want_ack[3]) begin
      serve = 4'b1000;
    end
  end

  for (genvar rank = 0; rank < 4; rank++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        // Nothing is acknowledged in reset. A dfi reset, a hand-back or a
        // grant not yet requested ends the ownership, and the host finds the
        // rank not owned after its reset.
        if (drop[rank]) begin
          engine[rank] <= 1'b0;
          taken[rank] <= 1'b0;
          own_req[rank] <= 1'b0;
        end else if (tracking) begin
          engine[rank] <= engine[rank] & rank_owned[rank];
          taken[rank] <= engine[rank] & rank_owned[rank];
          own_req[rank] <= engine[rank] & rank_owned[rank];
        end else if (engine[rank] && rank_owned[rank] && !owned_prev[rank]) begin
          taken[rank] <= 1'b1;
        end
        grant_pending[rank] <= 1'b0;
        release_pending[rank] <= 1'b0;
        lost_seen[rank] <= 1'b0;
      end else if (serve[rank]) begin
        engine[rank] <= 1'b0;
        taken[rank] <= 1'b0;
        own_req[rank] <= 1'b0;
        grant_pending[rank] <= 1'b0;
        release_pending[rank] <= 1'b0;
        lost_seen[rank] <= 1'b0;
      end else begin
        if (engine[rank] && rank_owned[rank] && !owned_prev[rank]) begin
          taken[rank] <= 1'b1;
        end

        // A dfi reset drops the request at once, before its acknowledge
        if (engine[rank] && !dfi_ok[rank]) begin
          lost_seen[rank] <= 1'b1;
          own_req[rank] <= 1'b0;
          grant_pending[rank] <= 1'b0;
        end else if (grant_pending[rank]) begin
          own_req[rank] <= 1'b1;
          grant_pending[rank] <= 1'b0;
        end

        if (grant_valid_q && grant_rank_q == rank[1:0] && !engine[rank]) begin
          engine[rank] <= 1'b1;
          grant_pending[rank] <= 1'b1;
        end

        // A release waits until the rank is seen taken, so that a short
        // request is never missed by the rank
        if (release_valid_q && release_rank_q == rank[1:0] && engine[rank]) begin
          release_pending[rank] <= 1'b1;
        end
        if (engine[rank] && taken[rank] && (release_pending[rank] || (release_valid_q && release_rank_q == rank[1:0]))) begin
          own_req[rank] <= 1'b0;
          release_pending[rank] <= 1'b0;
        end
      end
    end

    // Held grant bus, loaded a cycle before own_req rises
    always_ff @(posedge clk) begin
      if (rst_n && grant_valid_q && grant_rank_q == rank[1:0] && !engine[rank]) begin
        own_grant_timer[12*rank+:12] <= grant_timer_q;
        own_grant_postponed[4*rank+:4] <= grant_postponed_q;
      end
    end
  end

  // Acknowledge
  assign serve_lost = serve & (lost_seen | ~dfi_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ack_valid <= 1'b0;
      host_ack_lost <= 1'b0;
    end else begin
      host_ack_valid <= serve != 4'd0;
      host_ack_lost <= serve_lost != 4'd0;
    end
  end

  // Lost acknowledge to STATUS.LOST
  // lost_req has no host reset, so an acknowledge that has left the port is
  // recorded even if a host reset follows. The registers hold lost_taken high
  // in their own reset, which clears the request and gives it its value at
  // power-up.
  for (genvar rank = 0; rank < 4; rank++) begin : g_lost
    always_ff @(posedge clk) begin
      if (rst_n && serve_lost[rank]) begin
        lost_req[rank] <= 1'b1;
      end else if (taken_sync[rank]) begin
        lost_req[rank] <= 1'b0;
      end
    end
  end

  // Postponed limit of a lost acknowledge
  // rank_limit[r] is never below the REF_LIMIT of rank r's dfi copy. The
  // registers send a REF_LIMIT value to the ranks only after we can have
  // taken it, so a larger value is taken for every rank at once. A smaller
  // one is taken for rank r only once rank r has been the host's for
  // SETTLE_CYCLES cycles with its dfi domain up, the engine not held and our
  // copy unchanged, so that rank r has loaded it. The engine is held from a
  // core, cfg, host or dfi reset until the replay has ended and STATUS.ABORT
  // is cleared, which covers a cfg reset (the ranks keep the old value until
  // the replay) and a core reset (a rank loads nothing until the replay has
  // rewritten every field). A dfi reset returns the rank's copy to its reset
  // value, 4, which it keeps if no reload comes, so rank_limit[r] is raised
  // to at least 4 once the rank is not owned, or with its lost acknowledge.
  // Power-up can leave any value in these registers and on the held bus
  // until the cfg reset has run, so a count outside 1 to 8 becomes 8 and
  // only a value of 1 to 8 is taken.
  // None of these registers has a reset: the registers hand REF_LIMIT over
  // again after a cfg reset, and a host reset changes no rank's limit.
  always_ff @(posedge clk) begin
    if (limit_enable) begin
      limit_host <= limit_held;
    end
  end

  always_ff @(posedge clk) begin
    limit_last <= limit_host;
  end

  assign limit_change = (limit_host != limit_last);
  assign limit_legal = (limit_host >= 4'd1) && (limit_host <= MAX_LIMIT);
  assign reset_seen = (~dfi_ok & ~engine) | serve_lost;

  for (genvar rank = 0; rank < 4; rank++) begin : g_limit
    assign settle_run[rank] = !engine[rank] && dfi_ok[rank] && !held && !limit_change;
    assign settled[rank] = settle_run[rank] && (settle_count[rank] == SETTLE_CYCLES);

    always_ff @(posedge clk) begin
      if (!rst_n || !settle_run[rank]) begin
        settle_count[rank] <= '0;
      end else if (settle_count[rank] != SETTLE_CYCLES) begin
        settle_count[rank] <= settle_count[rank] + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (settled[rank] && limit_legal) begin
        rank_limit[rank] <= limit_host;
      end else begin
        case (rank_limit[rank])
          4'd1, 4'd2, 4'd3: begin
            if (limit_legal && limit_host > RESET_LIMIT) begin
              rank_limit[rank] <= limit_host;
            end else if (reset_seen[rank]) begin
              rank_limit[rank] <= RESET_LIMIT;
            end else if (limit_legal && limit_host > rank_limit[rank]) begin
              rank_limit[rank] <= limit_host;
            end
          end
          4'd4, 4'd5, 4'd6, 4'd7, 4'd8: begin
            if (limit_legal && limit_host > rank_limit[rank]) begin
              rank_limit[rank] <= limit_host;
            end
          end
          // Only power-up leaves a value outside 1 to 8
          default: begin
            rank_limit[rank] <= MAX_LIMIT;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ack_rank <= 2'd0;
      host_ack_timer <= 12'd0;
      host_ack_postponed <= 4'd0;
    end else begin
      for (int rank = 0; rank < 4; rank++) begin
        if (serve[rank]) begin
          host_ack_rank <= rank[1:0];
          if (lost_seen[rank] || !dfi_ok[rank]) begin
            host_ack_timer <= 12'd0;
            host_ack_postponed <= rank_limit[rank];
          end else begin
            host_ack_timer <= own_ack_timer[12*rank+:12];
            host_ack_postponed <= own_ack_postponed[4*rank+:4];
          end
        end
      end
    end
  end

  assign owned = engine;

endmodule
