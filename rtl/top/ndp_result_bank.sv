// Result SRAM with its input registers, shared in turn by flush writes and readout reads
module ndp_result_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic         read,
  input  logic [7:0]   read_addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= write | read;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= write ? write_addr : read_addr;
  end

  // Slot parity keeps flush and readout apart
  // The check waits until rst_n has been high for three edges, because the
  // reset synchronizer's plain stages hold random values for the first two
  // edges after power-up, when write and read are random too. The history
  // is kept in two registers of its own rather than by $past, which Icarus
  // does not know; synthesis drops them with the assertion. They start at
  // zero, as $past does, since a simulation that starts every register at
  // random would otherwise open the check at the first edge.
  logic [1:0] rst_history_q;
  initial rst_history_q = 2'b00;
  always_ff @(posedge clk) begin
    rst_history_q <= {rst_history_q[0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_history_q == 2'b11) begin
      assert (!(write && read));
    end
  end

  ndp_sram_256x128 u_sram (
    .clk    (clk),
    .enable (enable_q),
    .write  (write_q),
    .addr   (addr_q),
    .wdata  (wdata),
    .rdata  (rdata)
  );

endmodule
