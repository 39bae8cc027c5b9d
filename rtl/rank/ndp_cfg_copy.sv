// Core-side copy of the table bases and the DRAM timing set.
// Timing writes land in the copy at once. The dfi side reads a second, held
// copy, which we reload from the first and announce by flipping the update
// toggle two cycles later, at most once every SEND_CYCLES + 1 cycles, so the
// held copy never moves while the dfi side may still be capturing it. After
// a core reset nothing is announced until every timing field has been
// written again, and while the dfi side is down we announce in every slot.
module ndp_cfg_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_toggle,
  input  logic [4:0]   cfg_addr,
  input  logic [26:0]  cfg_data,
  input  logic         reload,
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
  output logic         set_valid,
  output logic         update_toggle
);

  // The dfi side captures an announcement at most 8.5 ns after the toggle
  // flips (crossing path, a metastable first stage, second stage, capture).
  // The held copy moves again 8 core_clk cycles (10 ns) after the flip.
  localparam logic [3:0] SEND_CYCLES = 4'd9;

  logic        toggle_in;
  logic        toggle_seen;
  logic [4:0]  addr_in;
  logic [26:0] data_in;
  logic        write;
  logic        timing_write;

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
  assign timing_write = write && addr_in >= 5'd8 && addr_in <= 5'd21;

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

  // Timing copy, reset values for DDR5-4400 at 16 Gb
  logic [5:0]  copy_trcd;
  logic [5:0]  copy_trp;
  logic [5:0]  copy_tras;
  logic [5:0]  copy_trc;
  logic [3:0]  copy_trrd_s;
  logic [3:0]  copy_trrd_l;
  logic [5:0]  copy_tfaw;
  logic [3:0]  copy_tccd_s;
  logic [3:0]  copy_tccd_l;
  logic [3:0]  copy_trtp;
  logic [8:0]  copy_trfc;
  logic [11:0] copy_trefi;
  logic [3:0]  copy_rd_latency;
  logic [3:0]  copy_ref_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_trcd       <= 6'd9;
      copy_trp        <= 6'd10;
      copy_tras       <= 6'd18;
      copy_trc        <= 6'd27;
      copy_trrd_s     <= 4'd2;
      copy_trrd_l     <= 4'd3;
      copy_tfaw       <= 6'd10;
      copy_tccd_s     <= 4'd2;
      copy_tccd_l     <= 4'd3;
      copy_trtp       <= 4'd5;
      copy_trfc       <= 9'd164;
      copy_trefi      <= 12'd2145;
      copy_rd_latency <= 4'd9;
      copy_ref_limit  <= 4'd4;
    end else if (write) begin
      case (addr_in)
        5'd8:  copy_trcd       <= data_in[5:0];
        5'd9:  copy_trp        <= data_in[5:0];
        5'd10: copy_tras       <= data_in[5:0];
        5'd11: copy_trc        <= data_in[5:0];
        5'd12: copy_trrd_s     <= data_in[3:0];
        5'd13: copy_trrd_l     <= data_in[3:0];
        5'd14: copy_tfaw       <= data_in[5:0];
        5'd15: copy_tccd_s     <= data_in[3:0];
        5'd16: copy_tccd_l     <= data_in[3:0];
        5'd17: copy_trtp       <= data_in[3:0];
        5'd18: copy_trfc       <= data_in[8:0];
        5'd19: copy_trefi      <= data_in[11:0];
        5'd20: copy_rd_latency <= data_in[3:0];
        5'd21: copy_ref_limit  <= data_in[3:0];
        default: ;
      endcase
    end
  end

  // Fields written since reset. The replay after a reset writes all of them,
  // and a bus write during the abort counts too, since it carries the
  // register's value.
  logic [13:0] written;
  logic [3:0]  field;
  logic        complete;

  assign field = 4'(addr_in - 5'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (timing_write) begin
      written[field] <= 1'b1;
    end
  end

  assign complete = &written;

  // Send slots
  logic       stale;
  logic       send;
  logic [3:0] gap;
  logic [1:0] announce;

  assign send = (gap == 4'd0) && ((complete && stale) || reload);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale    <= 1'b0;
      gap      <= SEND_CYCLES;
      announce <= 2'b00;
    end else begin
      if (timing_write) begin
        stale <= 1'b1;
      end else if (send && complete) begin
        stale <= 1'b0;
      end

      if (send) begin
        gap <= SEND_CYCLES;
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end

      announce <= {announce[0], send};
    end
  end

  // Held copy
  // No reset, because a core reset must not move it while the dfi side may
  // be capturing it. set_valid tells the dfi side whether it holds a whole
  // set written since reset; an announcement without one only answers a
  // reload.
  always_ff @(posedge clk) begin
    if (rst_n && send && complete) begin
      trcd       <= copy_trcd;
      trp        <= copy_trp;
      tras       <= copy_tras;
      trc        <= copy_trc;
      trrd_s     <= copy_trrd_s;
      trrd_l     <= copy_trrd_l;
      tfaw       <= copy_tfaw;
      tccd_s     <= copy_tccd_s;
      tccd_l     <= copy_tccd_l;
      trtp       <= copy_trtp;
      trfc       <= copy_trfc;
      trefi      <= copy_trefi;
      rd_latency <= copy_rd_latency;
      ref_limit  <= copy_ref_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else if (send && complete) begin
      set_valid <= 1'b1;
    end
  end

  // Announcement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_toggle <= 1'b0;
    end else if (announce[1]) begin
      update_toggle <= !update_toggle;
    end
  end

endmodule
