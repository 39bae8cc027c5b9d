// Reduce path from BF16 read data to the FP32 sums of a bag.
// Each lane adds one element a cycle into sums that circulate through its own
// adder pipeline, one sum per register stage. Element group k of a slice
// enters only when the loop's phase is k, so it meets its own sum. The loop
// stops while no data arrives, and after a bag's last slice it keeps turning
// with -0 addends until every final sum has reached the flush buffer.
module ndp_reduce #(
  parameter int REDUCE_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // The name is fixed by the partition interface and only clashes with C++
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_last,
  output logic         word_ready,
  output logic         fl_valid,
  input  logic         fl_ready,
  output logic [127:0] fl_data,
  output logic         busy
);

  localparam int LANES      = REDUCE_LANES;
  localparam int STAGES     = 32 / LANES;
  localparam int PER_WORD   = 16 / LANES;
  localparam int PHASE_BITS = $clog2(STAGES);

  typedef logic [PHASE_BITS-1:0] group_t;

  localparam group_t LAST_GROUP = group_t'(STAGES - 1);

  // Input register, one element group
  logic                held_valid;
  group_t              held_group;
  logic                held_first;
  logic                held_last;
  logic [LANES*16-1:0] held_data;
  logic                held_clk;

  // Position in the read data
  group_t next_group;
  logic   next_first;

  // Loop state
  group_t            phase;
  logic [STAGES-1:0] final_tag;
  logic              match;
  logic              load;
  logic [LANES*32-1:0] lane_sum;

  logic   capture_ok;
  logic   holding;
  logic   draining;
  logic   block;
  logic   advance;
  logic   enter;
  logic   capture;
  logic   take;
  logic   word_done;
  logic   fill;
  logic   held_valid_next;
  group_t held_group_next;
  logic   held_first_next;
  group_t phase_next;
  logic   match_next;

  // Loop control
  // A final sum waits in the last stage until the flush buffer can shift it
  // in, and the whole loop waits with it.
  assign draining  = |final_tag;
  assign block     = final_tag[STAGES-1] & ~capture_ok;
  assign advance   = ~block & (held_valid | draining);
  assign enter     = advance & match;
  assign capture   = advance & final_tag[STAGES-1];

  // Input handshake
  // Words offered during an abort are dropped, so read data still in flight
  // drains away.
  assign take       = ~held_valid | enter;
  assign word_done  = (int'(next_group) % PER_WORD) == PER_WORD - 1;
  assign fill       = word_valid & take;
  assign word_ready = rst_n & (abort | (take & word_done));

  // Next state
  assign held_valid_next = fill | (held_valid & ~enter);
  assign held_group_next = fill ? next_group : held_group;
  assign held_first_next = fill ? next_first : held_first;
  assign phase_next      = advance ? phase + group_t'(1) : phase;
  assign match_next      = held_valid_next & (phase_next == held_group_next);

  // match and load are registered from next state because they fan out to
  // every operand bit of every lane.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      held_valid <= 1'b0;
      next_group <= '0;
      next_first <= 1'b1;
      phase      <= '0;
      final_tag  <= '0;
      match      <= 1'b0;
      load       <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      phase      <= phase_next;
      match      <= match_next;
      load       <= match_next & held_first_next;

      if (fill) begin
        next_group <= next_group + group_t'(1);
        if (next_group == LAST_GROUP) begin
          next_first <= word_last;
        end
      end

      if (advance) begin
        final_tag <= {final_tag[STAGES-2:0], enter & held_last};
      end
    end
  end

  // Group select and conversion
  // A subnormal element becomes a zero of its sign here, outside the loop.
  ndp_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (fill),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  logic [LANES*16-1:0] group_data;
  logic [LANES*16-1:0] converted;

  assign group_data = word_data[(int'(next_group) % PER_WORD)*LANES*16 +: LANES*16];

  for (genvar l = 0; l < LANES; l++) begin : g_convert
    logic [15:0] element;

    assign element = group_data[l*16 +: 16];
    assign converted[l*16 +: 16] = (|element[14:7]) ? element : {element[15], 15'd0};
  end

  always_ff @(posedge held_clk) begin
    held_group <= next_group;
    held_first <= next_first;
    held_last  <= word_last;
    held_data  <= converted;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ndp_lane #(
      .STAGES (STAGES)
    ) u_lane (
      .clk       (clk),
      .advance   (advance),
      .test_mode (test_mode),
      .load      (load),
      .bubble    (~match),
      .addend    (held_data[l*16 +: 16]),
      .sum       (lane_sum[l*32 +: 32])
    );
  end

  // Flush buffer
  ndp_flush #(
    .LANES (LANES)
  ) u_flush (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (abort),
    .capture      (capture),
    .capture_ok   (capture_ok),
    .lane_sum     (lane_sum),
    .holding      (holding),
    .fl_valid     (fl_valid),
    .fl_ready     (fl_ready),
    .fl_data      (fl_data)
  );

  assign busy = held_valid | (next_group != '0) | ~next_first | draining | holding;

endmodule
