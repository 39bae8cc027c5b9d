// Core-side copy of the table bases and the DRAM timing set
module ndp_cfg_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_toggle,
  input  logic [4:0]   cfg_addr,
  input  logic [26:0]  cfg_data,
  output logic [215:0] table_base,
  output logic [5:0]   trcd,
  output logic [5:0]   trp,
  output logic [5:0]   tras,
  output logic [5:0]   trc,
  output logic [3:0]   trrd_s,
  output logic [3:0]   trrd_l,
  output logic [5:0]   tfaw,
  output logic [3:0]   tccd_s,
  output logic [3:0]   tccd_l,
  output logic [3:0]   trtp,
  output logic [8:0]   trfc,
  output logic [11:0]  trefi,
  output logic [3:0]   rd_latency,
  output logic [3:0]   ref_limit,
  output logic         update_toggle
);

  logic        toggle_in;
  logic        toggle_seen;
  logic [4:0]  addr_in;
  logic [26:0] data_in;
  logic        write;

  // cfg_ is driven from cfg_clk flops, so this is a timed path and not a
  // crossing. The port is registered before any decoding because the
  // cfg_clk launch leaves it the shortest path into the rank; writes are at
  // least two cfg_clk cycles apart, so the extra cycle costs nothing. The
  // samples keep tracking the toggle in reset, so leaving reset never looks
  // like a write.
  always_ff @(posedge clk) begin
    toggle_in   <= cfg_toggle;
    addr_in     <= cfg_addr;
    data_in     <= cfg_data;
    toggle_seen <= toggle_in;
  end

  assign write = rst_n && (toggle_in != toggle_seen);

  // Table bases
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        table_base[27*t +: 27] <= '0;
      end else if (write && addr_in == 5'(t)) begin
        table_base[27*t +: 27] <= data_in;
      end
    end
  end

  // Timing set, reset values for DDR5-4400 at 16 Gb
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
    end else if (write) begin
      case (addr_in)
        5'd8:  trcd       <= data_in[5:0];
        5'd9:  trp        <= data_in[5:0];
        5'd10: tras       <= data_in[5:0];
        5'd11: trc        <= data_in[5:0];
        5'd12: trrd_s     <= data_in[3:0];
        5'd13: trrd_l     <= data_in[3:0];
        5'd14: tfaw       <= data_in[5:0];
        5'd15: tccd_s     <= data_in[3:0];
        5'd16: tccd_l     <= data_in[3:0];
        5'd17: trtp       <= data_in[3:0];
        5'd18: trfc       <= data_in[8:0];
        5'd19: trefi      <= data_in[11:0];
        5'd20: rd_latency <= data_in[3:0];
        5'd21: ref_limit  <= data_in[3:0];
        default: ;
      endcase
    end
  end

  // The dfi side reloads the whole set when this flips
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_toggle <= 1'b0;
    end else if (write && addr_in >= 5'd8 && addr_in <= 5'd21) begin
      update_toggle <= !update_toggle;
    end
  end

endmodule
