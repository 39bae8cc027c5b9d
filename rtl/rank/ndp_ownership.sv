// Rank ownership and refresh duty on the dfi_clk side.
// The host's own_req level grants the rank when it rises and asks for it back
// when it falls. On a grant we load the host's refresh timer and postponed
// count, shortened by the grant crossing time, wait tRP and let the scheduler
// run. On a release we stop the scheduler, wait for its closing PREab and hold
// the shortened state on own_ack_* one cycle before own_owned falls.
module ndp_ownership (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        own_req,
  input  logic [11:0] own_grant_timer,
  input  logic [3:0]  own_grant_postponed,
  input  logic        own_host_rst_n,
  output logic        own_owned,
  output logic [11:0] own_ack_timer,
  output logic [3:0]  own_ack_postponed,
  input  logic [11:0] trefi,
  input  logic [3:0]  ref_limit,
  input  logic [5:0]  trp,
  input  logic        timing_ready,
  output logic        owned,
  output logic        release_req,
  input  logic        release_done,
  output logic        refresh_due,
  output logic        refresh_urgent,
  input  logic        refresh_issued
);

  // Crossing allowances in dfi_clk cycles, derived in the ownership document
  localparam logic [11:0] GRANT_CROSS = 12'd7;
  localparam logic [11:0] ACK_CROSS = 12'd6;

  // Hold-off after a host or dfi reset, so that the bridge's last change of
  // own_req has crossed before we act on it
  localparam logic [2:0] HOLD_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    GRANT_WAIT,
    OWNED,
    RELEASING,
    HANDBACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request;
  logic        host_ok;
  logic        host_active;
  logic [2:0]  hold;
  logic [4:0]  waited;
  logic [5:0]  trp_left;
  logic [11:0] refresh_timer;
  logic [3:0]  postponed;
  logic        counting;
  logic        expire;
  logic [11:0] timer_next;
  logic [3:0]  postponed_next;
  logic [11:0] grant_allowance;
  logic        grant_wraps;
  logic        ack_wraps;
  logic        take;
  logic        reset_late_n;

  // Crossings
  ndp_sync u_request_sync (
    .clk (clk),
    .d   (own_req),
    .q   (request)
  );

  ndp_sync u_host_ok_sync (
    .clk (clk),
    .d   (own_host_rst_n),
    .q   (host_ok)
  );

  // Host hold-off
  always_ff @(posedge clk) begin
    if (!rst_n || !host_ok) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign host_active = host_ok && (hold == 3'd0);

  // A request held off by a host reset or by the timing reload is counted,
  // and the wait comes off the granted timer. A host reset holds a request
  // off for at most 14 cycles and the reload after a dfi reset for at most
  // 14, so 31 covers one of each.
  always_ff @(posedge clk) begin
    if (!rst_n || state != IDLE || !request || take) begin
      waited <= 5'd0;
    end else if (waited != 5'd31) begin
      waited <= waited + 5'd1;
    end
  end

  // Refresh duty
  assign counting = (state == GRANT_WAIT) || (state == OWNED) || (state == RELEASING);
  assign expire = refresh_timer <= 12'd1;
  assign timer_next = expire ? trefi : refresh_timer - 12'd1;
  assign postponed_next = postponed + {3'd0, expire} - {3'd0, refresh_issued};

  assign take = (state == IDLE) && request && host_active && timing_ready;
  assign grant_allowance = GRANT_CROSS + {7'd0, waited};
  assign grant_wraps = own_grant_timer <= grant_allowance;
  assign ack_wraps = timer_next <= ACK_CROSS;

  // When the allowance reaches past the next due refresh, that refresh is
  // counted now and the timer moves on by one interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_timer <= 12'd0;
      postponed <= 4'd0;
    end else if (take) begin
      if (grant_wraps) begin
        refresh_timer <= own_grant_timer + trefi - grant_allowance;
        postponed <= own_grant_postponed + 4'd1;
      end else begin
        refresh_timer <= own_grant_timer - grant_allowance;
        postponed <= own_grant_postponed;
      end
    end else if (counting) begin
      refresh_timer <= timer_next;
      postponed <= postponed_next;
    end
  end

  // No reset: the bridge samples this bus after own_owned falls, which may be
  // in the first cycles of a dfi reset
  always_ff @(posedge clk) begin
    if (rst_n && state == RELEASING && host_active && release_done) begin
      if (ack_wraps) begin
        own_ack_timer <= timer_next + trefi - ACK_CROSS;
        own_ack_postponed <= postponed_next + 4'd1;
      end else begin
        own_ack_timer <= timer_next - ACK_CROSS;
        own_ack_postponed <= postponed_next;
      end
    end
  end

  // Ownership state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = GRANT_WAIT;
        end
      end
      GRANT_WAIT: begin
        if (trp_left <= 6'd1) begin
          state_next = OWNED;
        end
      end
      OWNED: begin
        if (!request && host_active) begin
          state_next = RELEASING;
        end
      end
      RELEASING: begin
        // A host reset cancels the release, even in the cycle of the closing
        // PREab, because the bridge could not acknowledge it
        if (!host_active) begin
          state_next = OWNED;
        end else if (release_done) begin
          state_next = HANDBACK;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trp_left <= 6'd0;
    end else if (take) begin
      trp_left <= trp;
    end else if (state == GRANT_WAIT && trp_left != 6'd0) begin
      trp_left <= trp_left - 6'd1;
    end
  end

  // own_owned falls one cycle after the rest of a dfi reset, so the bridge
  // always sees the reset before it sees the rank go
  always_ff @(posedge clk) begin
    reset_late_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      own_owned <= 1'b0;
    end else if (rst_n) begin
      own_owned <= state_next != IDLE;
    end
  end

  // Scheduler controls
  assign owned = (state == OWNED) || (state == RELEASING);
  assign release_req = state == RELEASING;
  assign refresh_due = counting && (postponed != 4'd0);
  assign refresh_urgent = counting && (postponed >= ref_limit);

endmodule
