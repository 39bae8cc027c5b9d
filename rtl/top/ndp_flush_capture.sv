// Flush port of one rank. Word w of a bag goes to SRAM w[0], which takes
// writes only on cycles whose phase equals w[0], so each SRAM has its own
// write register where a word waits at most one cycle for its slot. Words
// alternate between the two registers, which is why the port never waits
// for a slot. fl_ready falls only when the next bag would overwrite one that
// the readout has not read yet.
module ndp_flush_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         discard,
  input  logic         phase,
  input  logic [6:0]   read_bag,
  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [127:0] fl_data,
  output logic [127:0] even_data,
  output logic [127:0] odd_data,
  output logic         write_even,
  output logic         write_odd,
  output logic [7:0]   even_addr,
  output logic [7:0]   odd_addr,
  output logic [6:0]   done_bag,
  output logic         idle
);

  logic       even_clk;
  logic       odd_clk;
  logic       accept;
  logic       accept_even;
  logic       accept_odd;
  logic       even_held;
  logic       odd_held;
  logic [7:0] even_addr_q;
  logic [7:0] odd_addr_q;
  logic       even_written;
  logic       odd_written;
  logic       even_held_next;
  logic       odd_held_next;
  logic [2:0] word;
  logic [6:0] bag;
  logic [6:0] bag_next;

  assign accept = fl_valid & fl_ready;
  assign accept_even = accept & !word[0];
  assign accept_odd = accept & word[0];

  // Even SRAM writes on phase 0, odd SRAM on phase 1
  assign even_written = even_held & !phase;
  assign odd_written = odd_held & phase;
  assign even_held_next = accept_even | (even_held & !even_written);
  assign odd_held_next = accept_odd | (odd_held & !odd_written);

  // Write requests for the next cycle, registered in the SRAM wrapper
  assign write_even = even_held_next & phase;
  assign write_odd = odd_held_next & !phase;
  assign even_addr = accept_even ? {bag[5:0], word[2:1]} : even_addr_q;
  assign odd_addr = accept_odd ? {bag[5:0], word[2:1]} : odd_addr_q;

  // The next bag may not land on one that is still waiting for readout
  assign bag_next = (accept && word == 3'd7) ? bag + 7'd1 : bag;

  assign idle = !even_held & !odd_held & (word == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_held <= 1'b0;
      odd_held <= 1'b0;
      word <= '0;
      bag <= '0;
      done_bag <= '0;
      fl_ready <= 1'b0;
    end else if (discard) begin
      even_held <= 1'b0;
      odd_held <= 1'b0;
      word <= '0;
      bag <= '0;
      done_bag <= '0;
      fl_ready <= 1'b0;
    end else begin
      even_held <= even_held_next;
      odd_held <= odd_held_next;
      if (accept) begin
        word <= word + 3'd1;
      end
      bag <= bag_next;
      if (odd_written && odd_addr_q[1:0] == 2'd3) begin
        done_bag <= done_bag + 7'd1;
      end
      fl_ready <= !((bag_next[5:0] == read_bag[5:0]) && (bag_next[6] != read_bag[6]));
    end
  end

  always_ff @(posedge clk) begin
    even_addr_q <= even_addr;
    odd_addr_q <= odd_addr;
  end

  // Write registers
  ndp_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (accept_even),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  ndp_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (accept_odd),
    .test_mode (test_mode),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= fl_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_data <= fl_data;
  end

endmodule
