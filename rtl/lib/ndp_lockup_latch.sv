// Scan lockup latch, open while its clock is low
module ndp_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
