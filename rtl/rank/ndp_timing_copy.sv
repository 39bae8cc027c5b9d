// dfi-side timing set, loaded from the core-side copy as a held bus
module ndp_timing_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_toggle,
  input  logic        allow,
  input  logic [5:0]  core_trcd,
  input  logic [5:0]  core_trp,
  input  logic [5:0]  core_tras,
  input  logic [5:0]  core_trc,
  input  logic [3:0]  core_trrd_s,
  input  logic [3:0]  core_trrd_l,
  input  logic [5:0]  core_tfaw,
  input  logic [3:0]  core_tccd_s,
  input  logic [3:0]  core_tccd_l,
  input  logic [3:0]  core_trtp,
  input  logic [8:0]  core_trfc,
  input  logic [11:0] core_trefi,
  input  logic [3:0]  core_rd_latency,
  input  logic [3:0]  core_ref_limit,
  output logic [5:0]  trcd,
  output logic [5:0]  trp,
  output logic [5:0]  tras,
  output logic [5:0]  trc,
  output logic [3:0]  trrd_s,
  output logic [3:0]  trrd_l,
  output logic [5:0]  tfaw,
  output logic [3:0]  tccd_s,
  output logic [3:0]  tccd_l,
  output logic [3:0]  trtp,
  output logic [8:0]  trfc,
  output logic [11:0] trefi,
  output logic [3:0]  rd_latency,
  output logic [3:0]  ref_limit
);

  logic toggle_synced;
  logic toggle_loaded;
  logic load;

  ndp_sync u_toggle_sync (
    .clk (clk),
    .d   (update_toggle),
    .q   (toggle_synced)
  );

  // An update that arrives while loading is not allowed stays pending
  assign load = allow && toggle_synced != toggle_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_loaded <= 1'b0;
    end else if (load) begin
      toggle_loaded <= toggle_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trcd       <= 6'd9;
      trp        <= 6'd10;
      tras       <= 6'd18;
      trc        <= 6'd27;
      trrd_s     <= 4'd2;
      trrd_l     <= 4'd3;
      tfaw       <= 6'd10;
      tccd_s     <= 4'd2;
      tccd_l     <= 4'd3;
      trtp       <= 4'd5;
      trfc       <= 9'd164;
      trefi      <= 12'd2145;
      rd_latency <= 4'd9;
      ref_limit  <= 4'd4;
    end else if (load) begin
      trcd       <= core_trcd;
      trp        <= core_trp;
      tras       <= core_tras;
      trc        <= core_trc;
      trrd_s     <= core_trrd_s;
      trrd_l     <= core_trrd_l;
      tfaw       <= core_tfaw;
      tccd_s     <= core_tccd_s;
      tccd_l     <= core_tccd_l;
      trtp       <= core_trtp;
      trfc       <= core_trfc;
      trefi      <= core_trefi;
      rd_latency <= core_rd_latency;
      ref_limit  <= core_ref_limit;
    end
  end

endmodule
