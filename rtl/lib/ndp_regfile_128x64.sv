// Two-clock 128 x 64 register file, one write and one read port
module ndp_regfile_128x64 (
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
