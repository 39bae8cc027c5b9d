// Host index writes, result reads and the bag scoreboard
`timescale 1ns/1ps

module ndp_tb_stream (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  bit           monitor_on,
  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [255:0] idx_data,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data,
  input  logic         res_last,
  input  logic [26:0]  table_base [8]
);

  import craton_ndp_bench_pkg::*;

  typedef logic [31:0] bag_t [128];

  // Controls set by the test
  bit hold = 1;
  bit ports_closed = 0;
  bit ready_hold = 0;
  int valid_gap_pct = 0;
  int ready_pct = 100;
  int max_outstanding = 1 << 30;

  // Words waiting for the index port
  logic [31:0]  word_fill [$];
  logic [255:0] words [$];

  // Expected bags in the order of their last lookups
  bag_t        expected [$];
  int          expected_lookups [$];
  logic [31:0] sums [128];
  bit          bag_open = 0;
  int          bag_lookups = 0;
  int          beat = 0;

  int outstanding = 0;
  int bags_checked = 0;
  int bags_accepted = 0;
  int lookups_accepted = 0;
  int index_stall_cycles = 0;
  int result_stall_cycles = 0;
  int reset_cycles = 0;
  realtime last_beat_time = 0.0;

  initial begin
    idx_valid = 0;
    idx_data = '0;
    res_ready = 0;
    for (int i = 0; i < 128; i++) begin
      sums[i] = '0;
    end
  end

  function automatic void push_lookup(logic [31:0] lookup);
    logic [255:0] word;
    word_fill.push_back(lookup);
    if (word_fill.size() == 8) begin
      for (int k = 0; k < 8; k++) begin
        word[32*k +: 32] = word_fill[k];
      end
      words.push_back(word);
      word_fill.delete();
    end
  endfunction

  // Pad the open word with unused slots whose other fields are random
  function automatic void flush();
    while (word_fill.size() != 0) begin
      push_lookup(make_lookup(1'($urandom), int'($urandom_range(7)), 1'b0, 27'($urandom)));
    end
  endfunction

  function automatic void cut();
    hold = 1;
    words.delete();
    word_fill.delete();
    for (int r = 0; r < RANKS; r++) begin
      read_order[r].delete();
    end
    stream_cut = 1;
  endfunction

  function automatic void restart();
    expected.delete();
    expected_lookups.delete();
    bag_open = 0;
    bag_lookups = 0;
    beat = 0;
    outstanding = 0;
  endfunction

  function automatic bit drained();
    return expected.size() == 0 && !bag_open && words.size() == 0 && word_fill.size() == 0 && !idx_valid;
  endfunction

  // Reference model of one accepted index word
  function automatic void accept(logic [255:0] word);
    logic [31:0] lookup;
    logic [26:0] burst;
    logic [31:0] addend;
    stream_cut = 0;
    for (int k = 0; k < 8; k++) begin
      lookup = word[32*k +: 32];
      if (lookup[27]) begin
        burst = burst_address(table_base[lookup[30:28]], lookup[26:0]);
        for (int r = 0; r < RANKS; r++) begin
          read_order[r].push_back(burst);
          for (int e = 0; e < 32; e++) begin
            addend = {table_element(r, burst, e), 16'h0000};
            if (!bag_open) begin
              sums[32*r + e] = bf16_load(addend[31:16]);
            end else begin
              sums[32*r + e] = fp32_add(sums[32*r + e], addend);
            end
          end
        end
        bag_open = 1;
        bag_lookups++;
        lookups_accepted++;
        outstanding++;
        if (lookup[31]) begin
          expected.push_back(sums);
          expected_lookups.push_back(bag_lookups);
          bag_open = 0;
          bag_lookups = 0;
          bags_accepted++;
        end
      end
    end
  endfunction

  function automatic void check_beat(logic [255:0] data, logic last);
    logic [31:0] want, seen;
    int rank, element;
    if (expected.size() == 0) begin
      fail($sformatf("result beat 0x%064h with no bag outstanding", data));
      return;
    end
    for (int w = 0; w < 8; w++) begin
      rank = w / 2;
      element = 2 * beat + (w % 2);
      want = expected[0][32*rank + element];
      seen = data[32*w +: 32];
      if (seen !== want) begin
        fail($sformatf("bag %0d beat %0d: rank %0d element %0d is 0x%08h, expected 0x%08h",
                       bags_checked, beat, rank, element, seen, want));
        break;
      end
    end
    if (last !== (beat == 15)) begin
      fail($sformatf("bag %0d beat %0d: host_res_last %b", bags_checked, beat, last));
    end
    beat++;
    if (beat == 16) begin
      beat = 0;
      outstanding -= expected_lookups[0];
      void'(expected.pop_front());
      void'(expected_lookups.pop_front());
      bags_checked++;
    end
  endfunction

  always @(posedge host_clk) begin
    bit taken;
    if (!host_rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end

    if (monitor_on) begin
      if (reset_cycles > 4 && (idx_ready || res_valid)) begin
        fail("host port ready or valid high during host reset");
      end
      if (ports_closed && (idx_ready || res_valid)) begin
        fail("host_idx_ready or host_res_valid high while STATUS.ABORT is set");
      end
      if (res_valid && res_ready) begin
        check_beat(res_data, res_last);
        last_beat_time = $realtime;
      end
      if (res_valid && !res_ready) begin
        result_stall_cycles++;
      end
      if (idx_valid && !idx_ready) begin
        index_stall_cycles++;
      end
    end

    // Index words, held until taken
    taken = monitor_on && idx_valid && idx_ready;
    if (taken) begin
      accept(idx_data);
    end
    if (hold) begin
      idx_valid <= 0;
    end else if (!idx_valid || taken) begin
      if (words.size() != 0 && outstanding < max_outstanding && int'($urandom_range(99)) >= valid_gap_pct) begin
        idx_valid <= 1;
        idx_data <= words.pop_front();
      end else begin
        idx_valid <= 0;
      end
    end

    if (ready_hold) begin
      res_ready <= 0;
    end else begin
      res_ready <= ready_pct >= 100 || int'($urandom_range(99)) < ready_pct;
    end
  end

endmodule
