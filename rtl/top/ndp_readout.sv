// Readout of the result store into the readout FIFO. Once all four ranks
// have written bag b, its words are read from every rank's SRAM pair in
// lockstep, even SRAM then odd SRAM every four cycles, and each word gives
// two FIFO entries. A bag takes 16 cycles and the next one follows directly.
module ndp_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         discard,
  input  logic [27:0]  done_bag,
  input  logic [511:0] even_rdata,
  input  logic [511:0] odd_rdata,
  input  logic [2:0]   read_gray,
  output logic         phase,
  output logic         read_even,
  output logic         read_odd,
  output logic [7:0]   read_addr,
  output logic [6:0]   read_bag,
  output logic         macro_write,
  output logic [5:0]   macro_addr,
  output logic [255:0] macro_data,
  output logic [2:0]   write_gray,
  output logic         fifo_empty,
  output logic         idle
);

  logic [2:0] host_bag;
  logic       active;
  logic [3:0] step;
  logic [2:0] fifo_bag;
  logic [2:0] write_bag;
  logic       finishing;
  logic       can_start;
  logic [6:0] read_bag_next;
  logic [2:0] fifo_bag_next;
  logic       fifo_full;
  logic       bag_flushed;
  logic       bag_pending;
  logic       start;
  logic [1:0] entry_valid;
  logic [3:0] entry_index [2];

  ndp_gray_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .gray_in    (read_gray),
    .binary_out (host_bag)
  );

  // Start of a bag
  assign finishing = active & (step == 4'd15);
  assign can_start = !active | finishing;
  assign read_bag_next = finishing ? read_bag + 7'd1 : read_bag;
  assign fifo_bag_next = finishing ? fifo_bag + 3'd1 : fifo_bag;
  assign fifo_full = (3'(fifo_bag_next - host_bag) >= 3'd4);

  always_comb begin
    bag_flushed = 1'b1;
    bag_pending = 1'b0;
    for (int rank = 0; rank < 4; rank++) begin
      if (done_bag[7*rank +: 7] == read_bag_next) begin
        bag_flushed = 1'b0;
      end
      if (done_bag[7*rank +: 7] != read_bag) begin
        bag_pending = 1'b1;
      end
    end
  end

  // Step 0 must fall on a phase-0 cycle, so that the even SRAM reads on phase 1
  assign start = can_start & bag_flushed & !fifo_full & phase & !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      read_bag <= '0;
      fifo_bag <= '0;
    end else if (discard) begin
      active <= 1'b0;
      step <= '0;
      read_bag <= '0;
      fifo_bag <= write_bag;
    end else begin
      if (start) begin
        active <= 1'b1;
        step <= '0;
      end else if (can_start) begin
        active <= 1'b0;
      end else begin
        step <= step + 4'd1;
      end
      read_bag <= read_bag_next;
      fifo_bag <= fifo_bag_next;
    end
  end

  // SRAM reads for the next cycle
  assign read_even = active & (step[1:0] == 2'd0);
  assign read_odd = active & (step[1:0] == 2'd1);
  assign read_addr = {read_bag[5:0], step[3:2]};

  // Entry k is taken from the SRAM outputs two cycles after step k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_bag <= '0;
      write_gray <= '0;
      macro_write <= 1'b0;
    end else begin
      entry_valid <= discard ? 2'b00 : {entry_valid[0], active};
      if (entry_valid[1] && entry_index[1] == 4'd15 && !discard) begin
        write_bag <= write_bag + 3'd1;
      end
      write_gray <= write_bag ^ (write_bag >> 1);
      macro_write <= entry_valid[1] & !discard;
    end
  end

  always_ff @(posedge clk) begin
    entry_index[0] <= step;
    entry_index[1] <= entry_index[0];
  end

  // Readout FIFO address and data, one 64-bit column per rank
  always_ff @(posedge clk) begin
    macro_addr <= {write_bag[1:0], entry_index[1]};
    for (int rank = 0; rank < 4; rank++) begin
      case (entry_index[1][1:0])
        2'd0: macro_data[64*rank +: 64] <= even_rdata[128*rank +: 64];
        2'd1: macro_data[64*rank +: 64] <= even_rdata[128*rank + 64 +: 64];
        2'd2: macro_data[64*rank +: 64] <= odd_rdata[128*rank +: 64];
        default: macro_data[64*rank +: 64] <= odd_rdata[128*rank + 64 +: 64];
      endcase
    end
  end

  assign fifo_empty = (write_bag == host_bag);
  assign idle = !active & (entry_valid == 2'b00) & !bag_pending & fifo_empty;

endmodule
