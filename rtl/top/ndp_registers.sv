// AXI4-Lite registers, the cfg_ write port into the ranks and its replay.
// Every configuration write, from the bus or from the replay after an abort,
// leaves on cfg_ as one toggle with its field index and value, at least two
// cycles after the previous one. The replay walks all 22 fields in order.
module ndp_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        abort_active,
  input  logic        idle,
  input  logic        replay_req,
  input  logic [3:0]  owned,
  input  logic [3:0]  lost_req,
  output logic        replay_running,
  output logic        replay_ack,
  output logic        status_abort,
  output logic        cfg_toggle,
  output logic [4:0]  cfg_addr,
  output logic [26:0] cfg_data,
  output logic [3:0]  lost_taken,
  output logic        limit_valid,
  output logic [3:0]  limit_held
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Timing fields in register order, TRCD (index 8) to REF_LIMIT (index 21)
  function automatic logic [11:0] timing_mask(input logic [3:0] field);
    case (field)
      4'd0: timing_mask = 12'h03F;
      4'd1: timing_mask = 12'h03F;
      4'd2: timing_mask = 12'h03F;
      4'd3: timing_mask = 12'h03F;
      4'd4: timing_mask = 12'h00F;
      4'd5: timing_mask = 12'h00F;
      4'd6: timing_mask = 12'h03F;
      4'd7: timing_mask = 12'h00F;
      4'd8: timing_mask = 12'h00F;
      4'd9: timing_mask = 12'h00F;
      4'd10: timing_mask = 12'h1FF;
      4'd11: timing_mask = 12'hFFF;
      4'd12: timing_mask = 12'h00F;
      default: timing_mask = 12'h00F;
    endcase
  endfunction

  function automatic logic [11:0] timing_reset(input logic [3:0] field);
    case (field)
      4'd0: timing_reset = 12'd9;
      4'd1: timing_reset = 12'd10;
      4'd2: timing_reset = 12'd18;
      4'd3: timing_reset = 12'd27;
      4'd4: timing_reset = 12'd2;
      4'd5: timing_reset = 12'd3;
      4'd6: timing_reset = 12'd10;
      4'd7: timing_reset = 12'd2;
      4'd8: timing_reset = 12'd3;
      4'd9: timing_reset = 12'd5;
      4'd10: timing_reset = 12'd164;
      4'd11: timing_reset = 12'd2145;
      4'd12: timing_reset = 12'd9;
      default: timing_reset = 12'd4;
    endcase
  endfunction

  localparam logic [4:0] RD_LATENCY_INDEX = 5'd20;
  localparam logic [4:0] REF_LIMIT_INDEX = 5'd21;

  logic [26:0] table_base [8];
  logic [11:0] timing [14];
  logic [3:0]  lost;
  logic [3:0]  lost_sync;
  logic [3:0]  ref_limit;
  logic [1:0]  limit_quiet;
  logic [1:0]  limit_age;
  logic        limit_sent_ok;
  logic        send_ready;
  logic [3:0]  owned_sync;
  logic [11:0] status;

  logic        aw_full;
  logic        aw_full_next;
  logic [7:0]  aw_addr;
  logic        w_full;
  logic        w_full_next;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic        ar_full_next;
  logic [7:0]  ar_addr;

  logic        write_status;
  logic        write_config;
  logic [4:0]  write_index;
  logic        write_in_range;
  logic        write_ok;
  logic        perform;
  logic        read_status;
  logic        read_config;
  logic        read_now;

  logic        send_pending;
  logic [4:0]  pending_index;
  logic [4:0]  replay_index;
  logic        cfg_wrote;
  logic        send_now;
  logic [4:0]  send_index;
  logic        start_replay;
  logic [4:0]  value_index;
  logic [3:0]  value_field;
  logic [3:0]  write_field;
  logic [26:0] config_value;

  // Status crossings from the host domain
  for (genvar rank = 0; rank < 4; rank++) begin : g_rank
    ndp_sync u_owned_sync (
      .clk (clk),
      .d   (owned[rank]),
      .q   (owned_sync[rank])
    );

    ndp_sync u_lost_sync (
      .clk (clk),
      .d   (lost_req[rank]),
      .q   (lost_sync[rank])
    );
  end

  assign status = {lost, owned_sync, 1'b0, replay_running, idle, status_abort};

  // Shared field select for cfg_ writes and bus reads
  assign value_index = send_now ? send_index : (ar_addr[6:2] - 5'd4);
  assign value_field = 4'(value_index - 5'd8);

  always_comb begin
    if (value_index < 5'd8) begin
      config_value = table_base[value_index[2:0]];
    end else if (value_index < 5'd22) begin
      config_value = {15'd0, timing[value_field]};
    end else begin
      config_value = '0;
    end
  end

  // Write decode
  assign write_status = (aw_addr == 8'h00);
  assign write_config = (aw_addr[1:0] == 2'b00) && (aw_addr >= 8'h10) && (aw_addr <= 8'h64);
  assign write_index = aw_addr[6:2] - 5'd4;
  assign write_field = 4'(write_index - 5'd8);

  always_comb begin
    write_in_range = 1'b1;
    if (write_index == RD_LATENCY_INDEX) begin
      write_in_range = (w_data >= 32'd4) && (w_data <= 32'd10);
    end
    if (write_index == REF_LIMIT_INDEX) begin
      write_in_range = (w_data >= 32'd1) && (w_data <= 32'd8);
    end
    if (write_index < 5'd8 && !idle) begin
      write_in_range = 1'b0;
    end
  end

  assign write_ok = (w_strb == 4'hF) && (write_status || (write_config && write_in_range));

  // A write waits while the replay runs or a cfg_ write is still to be sent
  assign perform = aw_full & w_full & !axil_bvalid & !replay_running & !send_pending & !start_replay;

  // Read decode. A read waits for the field select while a cfg_ write uses it.
  assign read_status = (ar_addr == 8'h00);
  assign read_config = (ar_addr[1:0] == 2'b00) && (ar_addr >= 8'h10) && (ar_addr <= 8'h64);
  assign read_now = ar_full & !axil_rvalid & !send_now;

  // Write channel
  assign aw_full_next = (axil_awvalid & axil_awready) | (aw_full & !perform);
  assign w_full_next = (axil_wvalid & axil_wready) | (w_full & !perform);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axil_awready <= !aw_full_next;
      axil_wready <= !w_full_next;
      if (perform) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_ok ? OKAY : SLVERR;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_addr <= axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        table_base[index] <= '0;
      end
      for (int index = 0; index < 14; index++) begin
        timing[index] <= timing_reset(4'(index));
      end
    end else if (perform && write_ok && write_config) begin
      if (write_index < 5'd8) begin
        table_base[write_index[2:0]] <= w_data[26:0];
      end else begin
        timing[write_field] <= w_data[11:0] & timing_mask(write_field);
      end
    end
  end

  assign ref_limit = timing[13][3:0];

  // REF_LIMIT to the bridge
  // limit_held changes only after limit_valid has been low for two cycles,
  // which covers the bridge's synchronizer and the bound on the path, and
  // limit_valid rises a cycle after it. A change of the register or a reset
  // starts the sequence again, and the reset leaves limit_held alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
      limit_quiet <= '0;
    end else if (limit_valid) begin
      if (limit_held != ref_limit) begin
        limit_valid <= 1'b0;
        limit_quiet <= '0;
      end
    end else begin
      limit_quiet <= limit_quiet + 2'd1;
      if (limit_quiet == 2'd2) begin
        limit_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!limit_valid && limit_quiet == 2'd1) begin
      limit_held <= ref_limit;
    end
  end

  // A REF_LIMIT value leaves on cfg_ only once limit_valid has been high for
  // two cycles with it, so the cfg_ toggle flips three cycles (7.5 ns) after
  // limit_valid rises. The bridge has then taken the value and raised its
  // counts (at most six host_clk cycles, 5.5 ns), before any rank can load
  // it.
  always_ff @(posedge clk) begin
    if (!rst_n || !limit_valid) begin
      limit_age <= '0;
    end else if (limit_age != 2'd2) begin
      limit_age <= limit_age + 2'd1;
    end
  end

  assign limit_sent_ok = limit_valid && (limit_age == 2'd2) && (limit_held == ref_limit);

  // Status bits. An abort in progress keeps ABORT set against a clear, and a
  // LOST event in the cycle of a clear of the same bit leaves it set.
  // lost_taken is held high in reset, so the bridge drops any request then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_abort <= 1'b1;
      lost <= '0;
      lost_taken <= '1;
    end else begin
      if (abort_active) begin
        status_abort <= 1'b1;
      end else if (perform && write_ok && write_status && w_data[0]) begin
        status_abort <= 1'b0;
      end
      lost_taken <= lost_sync;
      for (int rank = 0; rank < 4; rank++) begin
        if (lost_sync[rank] && !lost_taken[rank]) begin
          lost[rank] <= 1'b1;
        end else if (perform && write_ok && write_status && w_data[8+rank]) begin
          lost[rank] <= 1'b0;
        end
      end
    end
  end

  // Read channel. When a read and a write to one register fall in the same
  // cycle, the read returns the value before the write, because both see the
  // registers as they stand in that cycle and the write lands at its end.
  // The same holds for the W1C bits of STATUS.
  assign ar_full_next = (axil_arvalid & axil_arready) | (ar_full & !read_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
      axil_rdata <= '0;
    end else begin
      ar_full <= ar_full_next;
      axil_arready <= !ar_full_next;
      if (read_now) begin
        axil_rvalid <= 1'b1;
        if (read_status) begin
          axil_rdata <= {20'd0, status};
          axil_rresp <= OKAY;
        end else if (read_config) begin
          axil_rdata <= {5'd0, config_value};
          axil_rresp <= OKAY;
        end else begin
          axil_rdata <= '0;
          axil_rresp <= SLVERR;
        end
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arvalid && axil_arready) begin
      ar_addr <= axil_araddr;
    end
  end

  // cfg_ writes and the replay
  assign send_ready = (send_index != REF_LIMIT_INDEX) | limit_sent_ok;
  assign send_now = (replay_running | send_pending) & !cfg_wrote & send_ready;
  assign send_index = replay_running ? replay_index : pending_index;
  assign start_replay = replay_req & !replay_running & !replay_ack & !send_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      pending_index <= '0;
      replay_running <= 1'b0;
      replay_ack <= 1'b0;
      replay_index <= '0;
      cfg_wrote <= 1'b0;
      // A set toggle falls here, and the ranks take that as a write of 0 to
      // TABLE_BASE0. It matches the reset value, and the replay follows.
      cfg_toggle <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_wrote <= send_now;
      if (send_now) begin
        cfg_toggle <= !cfg_toggle;
        cfg_addr <= send_index;
        cfg_data <= config_value;
      end

      if (perform && write_ok && write_config) begin
        send_pending <= 1'b1;
        pending_index <= write_index;
      end else if (send_now && !replay_running) begin
        send_pending <= 1'b0;
      end

      if (!replay_req) begin
        replay_running <= 1'b0;
        replay_ack <= 1'b0;
      end else if (start_replay) begin
        replay_running <= 1'b1;
        replay_index <= '0;
      end else if (send_now && replay_running) begin
        replay_index <= replay_index + 5'd1;
        if (replay_index == REF_LIMIT_INDEX) begin
          replay_running <= 1'b0;
          replay_ack <= 1'b1;
        end
      end
    end
  end

endmodule
