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
  output logic [3:0]  owned,
  output logic [3:0]  lost_req
);

  // Host reset cycles before we follow the ranks. By then every rank has seen
  // the reset and its own_owned has crossed back, so no rank acts on a change
  // of own_req that we make while following.
  localparam int TRACK_AFTER = 12;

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
  logic [3:0]             lost_limit;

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
  // Neither register has a reset. The registers hand REF_LIMIT over again
  // after a cfg reset, and a host reset changes no rank's limit. An owned
  // rank keeps the limit it was granted under until its release, so a
  // smaller one is taken only while no rank is owned.
  always_ff @(posedge clk) begin
    if (limit_enable) begin
      limit_host <= limit_held;
    end
  end

  always_ff @(posedge clk) begin
    if (engine == 4'd0 || limit_host >= lost_limit) begin
      lost_limit <= limit_host;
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
            host_ack_postponed <= lost_limit;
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
