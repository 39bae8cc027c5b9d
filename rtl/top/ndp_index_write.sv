// Host side of the index queue, writing index words into the four regfiles
module ndp_index_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         host_idx_valid,
  output logic         host_idx_ready,
  input  logic [255:0] host_idx_data,
  input  logic [7:0]   free_gray,
  output logic [7:0]   write_gray,
  output logic         macro_write,
  output logic [6:0]   macro_addr,
  output logic [255:0] macro_data
);

  logic [7:0] write_pointer;
  logic [7:0] free_pointer;
  logic [7:0] used;
  logic       accept;
  logic       room;

  ndp_gray_sync #(
    .WIDTH (8)
  ) u_free_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .gray_in    (free_gray),
    .binary_out (free_pointer)
  );

  assign accept = host_idx_valid & host_idx_ready;
  assign used = write_pointer - free_pointer;

  // Ready is registered, so it assumes a word was taken whenever it was high
  assign room = host_idx_ready ? (used < 8'd127) : (used < 8'd128);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      host_idx_ready <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      write_gray <= write_pointer ^ (write_pointer >> 1);
      host_idx_ready <= room & !hold;
      macro_write <= accept;
    end
  end

  // Regfile address and data
  always_ff @(posedge clk) begin
    macro_addr <= write_pointer[6:0];
    macro_data <= host_idx_data;
  end

endmodule
