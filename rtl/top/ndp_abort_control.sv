// Abort sequence of the stream. After a core reset, and whenever the host,
// cfg or a dfi domain is in reset, the ranks are held in abort and the top
// discards its queues. Once every rank is idle and no domain is in reset,
// the configuration is replayed into the ranks and the link credits follow.
module ndp_abort_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       host_rst_n,
  input  logic       cfg_rst_n,
  input  logic [3:0] dfi_rst_n,
  input  logic [3:0] lk_idle,
  input  logic       fifo_empty,
  input  logic       replay_running,
  input  logic       replay_ack,
  input  logic       status_abort,
  input  logic       queue_empty,
  input  logic [3:0] fetch_idle,
  input  logic [3:0] flush_idle,
  input  logic       readout_idle,
  output logic       lk_abort,
  output logic       discard,
  output logic       stopping,
  output logic       load_credits,
  output logic       replay_req,
  output logic       hold,
  output logic       idle
);

  typedef enum logic [1:0] {
    ABORT,
    REPLAY,
    RUN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       host_up;
  logic [3:0] dfi_up;
  logic [3:0] rank_idle;
  logic       any_reset;

  // Peer resets seen in core_clk. The cfg reset is synchronous and is used as it is.
  ndp_sync u_host_sync (
    .clk (clk),
    .d   (host_rst_n),
    .q   (host_up)
  );

  for (genvar rank = 0; rank < 4; rank++) begin : g_dfi
    ndp_sync u_dfi_sync (
      .clk (clk),
      .d   (dfi_rst_n[rank]),
      .q   (dfi_up[rank])
    );
  end

  assign any_reset = !host_up | !cfg_rst_n | (dfi_up != 4'hF);

  always_comb begin
    state_next = state;
    case (state)
      ABORT: begin
        if (!any_reset && rank_idle == 4'hF && fifo_empty && !replay_running && !replay_ack) begin
          state_next = REPLAY;
        end
      end
      REPLAY: begin
        if (any_reset) begin
          state_next = ABORT;
        end else if (replay_ack) begin
          state_next = RUN;
        end
      end
      default: begin
        if (any_reset) begin
          state_next = ABORT;
        end
      end
    endcase
  end

  // Lets the fetchers hold back a lookup that would meet the first abort cycle
  assign stopping = (state_next != RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ABORT;
      lk_abort <= 1'b1;
      discard <= 1'b1;
      load_credits <= 1'b0;
      replay_req <= 1'b0;
      hold <= 1'b1;
      rank_idle <= '0;
      idle <= 1'b0;
    end else begin
      state <= state_next;
      lk_abort <= (state_next == ABORT);
      discard <= (state_next != RUN);
      load_credits <= (state == REPLAY) && (state_next == RUN);
      replay_req <= (state_next == REPLAY);
      hold <= (state_next != RUN) | status_abort;
      rank_idle <= lk_idle;
      idle <= queue_empty & (fetch_idle == 4'hF) & (rank_idle == 4'hF) & (flush_idle == 4'hF) & readout_idle;
    end
  end

endmodule
