// Flush buffer holding a bag's 32 sums, drained as eight 128-bit words.
// Lanes 4c to 4c+3 feed column c, and every capture of an element group
// shifts all columns by one entry. The drain reads the words of the head
// entry in turn, and the head then leaves with the next shift. A bag being
// captured fills from the tail while the previous one drains from the head, so
// once its first group is in, a shift waits for both a drained head and a
// capture, and the bag lines up at the head after its last group.
module ndp_flush #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                clear,
  input  logic                capture,
  output logic                capture_ok,
  input  logic [LANES*32-1:0] lane_sum,
  output logic                holding,
  output logic                fl_valid,
  input  logic                fl_ready,
  output logic [127:0]        fl_data
);

  localparam int COLUMNS     = LANES / 4;
  localparam int DEPTH       = 32 / LANES;
  localparam int DEPTH_BITS  = $clog2(DEPTH + 1);
  localparam int COLUMN_BITS = COLUMNS > 1 ? $clog2(COLUMNS) : 1;

  typedef logic [DEPTH_BITS-1:0]  count_t;
  typedef logic [COLUMN_BITS-1:0] column_t;

  localparam count_t  FULL        = count_t'(DEPTH);
  localparam count_t  LAST_FILL   = count_t'(DEPTH - 1);
  localparam column_t LAST_COLUMN = column_t'(COLUMNS - 1);

  count_t  drain_groups;
  count_t  fill_groups;
  column_t column;
  logic    head_done;
  logic    drain;
  logic    round_end;
  logic    head_free;
  logic    head_shift;
  logic    shift;

  // Drain control
  // A head read out in this cycle already counts as free, so the next bag's
  // capture can take the same shift. This puts fl_ready on the loop's enable.
  assign fl_valid   = (drain_groups != '0) & ~head_done;
  assign drain      = fl_valid & fl_ready;
  assign round_end  = drain & (column == LAST_COLUMN);
  assign head_free  = round_end | head_done;
  assign capture_ok = (drain_groups == '0) | head_free;
  assign head_shift = head_free & (capture | (fill_groups == '0));
  assign shift      = capture | head_shift;
  assign holding    = (drain_groups != '0) | (fill_groups != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drain_groups <= '0;
      fill_groups  <= '0;
      column       <= '0;
      head_done    <= 1'b0;
    end else begin
      head_done <= head_free & ~head_shift;

      if (drain) begin
        column <= (column == LAST_COLUMN) ? '0 : column + column_t'(1);
      end

      if (capture && fill_groups == LAST_FILL) begin
        fill_groups  <= '0;
        drain_groups <= FULL;
      end else begin
        if (capture) begin
          fill_groups <= fill_groups + count_t'(1);
        end
        if (head_shift) begin
          drain_groups <= drain_groups - count_t'(1);
        end
      end
    end
  end

  // Columns
  logic [COLUMNS-1:0][127:0] head_word;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                    column_clk;
    logic [DEPTH-1:0][127:0] entry;

    ndp_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift),
      .test_mode (test_mode),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int j = 0; j < DEPTH - 1; j++) begin
        entry[j] <= entry[j+1];
      end
      entry[DEPTH-1] <= lane_sum[c*128 +: 128];
    end

    assign head_word[c] = entry[0];
  end

  if (COLUMNS > 1) begin : g_select
    assign fl_data = head_word[column];
  end else begin : g_single
    assign fl_data = head_word[0];
  end

endmodule
