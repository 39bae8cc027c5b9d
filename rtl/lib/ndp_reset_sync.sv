// Reset synchronizer: asserts and releases on the domain's own edge
module ndp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // The first two stages clear asynchronously. Two plain stages follow, so
  // functional flops see assertion on a clock edge too and every register of
  // the domain enters reset in the same cycle.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], async_stage[1]};
  end

  assign rst_n_out = sync_stage[1] | test_mode;

endmodule
