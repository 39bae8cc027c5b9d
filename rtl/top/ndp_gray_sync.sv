// Gray pointer into the local domain, returned as a registered binary count
module ndp_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    ndp_sync u_sync (
      .clk (clk),
      .d   (gray_in[bit_index]),
      .q   (gray_sync[bit_index])
    );
  end

  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary_out <= '0;
    end else begin
      binary_out <= binary;
    end
  end

endmodule
