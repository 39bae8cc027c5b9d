// Host side of the readout FIFO. At most three beats are issued and not yet
// taken by the host. The output register and a skid pair behind it catch the
// reads still in flight when the host stops, so a beat can leave on every
// host_clk cycle. While hold is high every beat is dropped and the read side
// catches up with the write side.
module ndp_result_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold,
  input  logic [2:0]   write_gray,
  output logic         macro_read,
  output logic [5:0]   macro_addr,
  input  logic [255:0] macro_rdata,
  output logic [2:0]   read_gray,
  output logic         host_res_valid,
  input  logic         host_res_ready,
  output logic [255:0] host_res_data,
  output logic         host_res_last
);

  logic [2:0]   write_bag;
  logic [2:0]   issue_bag;
  logic [3:0]   beat;
  logic [2:0]   read_bag;
  logic [1:0]   occupancy;
  logic         read_last;
  logic         arrive;
  logic         arrive_last;
  logic         take;
  logic         issue;
  logic         out_free;
  logic         out_load;
  logic         push;
  logic         tail;
  logic         skid_head;
  logic [1:0]   skid_count;
  logic [255:0] skid_data0;
  logic [255:0] skid_data1;
  logic         skid_last0;
  logic         skid_last1;
  logic         skid_clk0;
  logic         skid_clk1;
  logic [255:0] head_data;
  logic         head_last;
  logic         out_clk;

  ndp_gray_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .gray_in    (write_gray),
    .binary_out (write_bag)
  );

  assign take = host_res_valid & host_res_ready;
  assign issue = (issue_bag != write_bag) & ((occupancy != 2'd3) | take) & !hold;

  // Read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_bag <= '0;
      beat <= '0;
      read_bag <= '0;
      read_gray <= '0;
      occupancy <= '0;
      macro_read <= 1'b0;
      arrive <= 1'b0;
    end else if (hold) begin
      issue_bag <= write_bag;
      beat <= '0;
      read_bag <= write_bag;
      read_gray <= read_bag ^ (read_bag >> 1);
      occupancy <= '0;
      macro_read <= 1'b0;
      arrive <= 1'b0;
    end else begin
      if (issue) begin
        beat <= beat + 4'd1;
        if (beat == 4'd15) begin
          issue_bag <= issue_bag + 3'd1;
        end
      end
      if (take && host_res_last) begin
        read_bag <= read_bag + 3'd1;
      end
      read_gray <= read_bag ^ (read_bag >> 1);
      occupancy <= occupancy + {1'b0, issue} - {1'b0, take};
      macro_read <= issue;
      arrive <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= {issue_bag[1:0], beat};
    read_last <= (beat == 4'd15);
    arrive_last <= read_last;
  end

  // Output register and skid pair
  assign out_free = !host_res_valid | take;
  assign out_load = out_free & ((skid_count != 2'd0) | arrive);
  assign push = arrive & !(out_free & (skid_count == 2'd0));
  assign tail = skid_head ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_res_valid <= 1'b0;
      host_res_last <= 1'b0;
      skid_head <= 1'b0;
      skid_count <= '0;
    end else if (hold) begin
      host_res_valid <= 1'b0;
      host_res_last <= 1'b0;
      skid_head <= 1'b0;
      skid_count <= '0;
    end else begin
      if (out_free) begin
        host_res_valid <= out_load;
      end
      if (out_load) begin
        host_res_last <= (skid_count != 2'd0) ? head_last : arrive_last;
      end
      if (out_free && skid_count != 2'd0) begin
        skid_head <= !skid_head;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, out_free && skid_count != 2'd0};
    end
  end

  ndp_clock_gate u_skid_gate0 (
    .clk       (clk),
    .enable    (push & !tail),
    .test_mode (test_mode),
    .gated_clk (skid_clk0)
  );

  ndp_clock_gate u_skid_gate1 (
    .clk       (clk),
    .enable    (push & tail),
    .test_mode (test_mode),
    .gated_clk (skid_clk1)
  );

  always_ff @(posedge skid_clk0) begin
    skid_data0 <= macro_rdata;
    skid_last0 <= arrive_last;
  end

  always_ff @(posedge skid_clk1) begin
    skid_data1 <= macro_rdata;
    skid_last1 <= arrive_last;
  end

  assign head_data = skid_head ? skid_data1 : skid_data0;
  assign head_last = skid_head ? skid_last1 : skid_last0;

  ndp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_count != 2'd0) begin
      host_res_data <= head_data;
    end else begin
      host_res_data <= macro_rdata;
    end
  end

endmodule
