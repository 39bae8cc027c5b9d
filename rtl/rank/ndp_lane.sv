// One reduce lane: its accumulators circulate through the adder's own pipeline
module ndp_lane #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        advance,
  input  logic        test_mode,
  input  logic        load,
  input  logic        bubble,
  input  logic [15:0] addend,
  output logic [31:0] sum
);

  logic        loop_clk;
  logic [31:0] accumulator;
  logic [15:0] operand;
  logic [31:0] add_sum;

  ndp_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (loop_clk)
  );

  // Both substitutes are -0, the identity of the addition. A load discards the
  // old sum and a bubble leaves it unchanged.
  assign accumulator = {sum[31] | load, sum[30:0] & {31{~load}}};
  assign operand     = {addend[15] | bubble, addend[14:0] & {15{~bubble}}};

  ndp_fp32_add #(
    .STAGES (STAGES < 4 ? 2 : 4)
  ) u_add (
    .clk (loop_clk),
    .a   (accumulator),
    .b   (operand),
    .sum (add_sum)
  );

  // A loop longer than the adder holds the extra sums in plain registers
  if (STAGES > 4) begin : g_delay
    logic [STAGES-5:0][31:0] delay;

    always_ff @(posedge loop_clk) begin
      delay[0] <= add_sum;
      for (int i = 1; i < STAGES - 4; i++) begin
        delay[i] <= delay[i-1];
      end
    end

    assign sum = delay[STAGES-5];
  end else begin : g_direct
    assign sum = add_sum;
  end

endmodule
