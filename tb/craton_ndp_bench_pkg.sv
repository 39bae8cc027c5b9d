// Shared bench state, reference arithmetic and table data
`timescale 1ns/1ps

package craton_ndp_bench_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int RANKS = 4;
  localparam int MAX_REPORTED = 20;

  // Processes that wait on a clock drive the design this long after the edge. Verilator can
  // show their nonblocking writes to other always blocks of the same edge, so we keep them apart.
  localparam realtime DRIVE_SKEW = 0.05;

  typedef struct {
    int trcd;
    int trp;
    int tras;
    int trc;
    int trrd_s;
    int trrd_l;
    int tfaw;
    int tccd_s;
    int tccd_l;
    int trtp;
    int trfc;
    int trefi;
    int rd_latency;
    int ref_limit;
  } timing_t;

  // Error count and reporting. A run that goes through named cases prints the first errors of each.
  int errors = 0;
  int errors_before_case = 0;
  string run_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors - errors_before_case <= MAX_REPORTED) begin
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, run_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s: %s", $realtime, run_name, message);
  endfunction

  // Table data: 0 finite values near 1, 1 adds zeros, subnormals and large values
  int data_mix = 0;
  int unsigned data_seed = 32'h1F2E_3D4C;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [15:0] table_element(int rank, logic [26:0] burst, int element);
    logic [31:0] h;
    logic [7:0] exponent;
    logic [6:0] fraction;
    h = mix32({5'd0, burst} ^ mix32(data_seed + 32'(rank * 64 + element)));
    fraction = h[11:5];
    exponent = 8'(119 + 32'(h[15:12]));
    if (data_mix != 0) begin
      case (h[31:28])
        4'd0: exponent = 8'd0;
        4'd1: begin
          exponent = 8'd0;
          fraction = fraction | 7'd1;
        end
        4'd2: exponent = 8'(239 + 32'(h[15:12]));
        4'd3: exponent = 8'(1 + 32'(h[15:12]));
        default: ;
      endcase
      if (h[31:28] == 4'd0) begin
        fraction = 7'd0;
      end
    end
    return {h[0], exponent, fraction};
  endfunction

  // Accumulation arithmetic
  function automatic logic [31:0] bf16_load(logic [15:0] value);
    logic [31:0] wide;
    wide = {value, 16'h0000};
    if (wide[30:23] == 8'hFF && wide[22:0] != 0) begin
      return QUIET_NAN;
    end
    if (wide[30:23] == 8'h00) begin
      return {wide[31], 31'd0};
    end
    return wide;
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic        a_nan, b_nan, a_inf, b_inf, a_zero, b_zero;
    logic [31:0] larger, smaller;
    logic [7:0]  larger_exp, smaller_exp;
    logic [64:0] larger_mag, smaller_mag, sum;
    logic [24:0] kept;
    logic [64:0] remainder, half;
    int          distance, lead, shift, exponent;

    a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
    a_zero = a[30:23] == 8'h00;
    b_zero = b[30:23] == 8'h00;

    // Special operands
    if (a_nan || b_nan) begin
      return QUIET_NAN;
    end
    if (a_inf && b_inf) begin
      return (a[31] == b[31]) ? a : QUIET_NAN;
    end
    if (a_inf) begin
      return a;
    end
    if (b_inf) begin
      return b;
    end
    if (a_zero && b_zero) begin
      return {a[31] & b[31], 31'd0};
    end
    if (a_zero) begin
      return b;
    end
    if (b_zero) begin
      return a;
    end

    // Align the smaller magnitude under 40 extra bits
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    larger_exp = larger[30:23];
    smaller_exp = smaller[30:23];
    distance = int'(larger_exp) - int'(smaller_exp);
    larger_mag = 65'({1'b1, larger[22:0]}) << 40;
    if (distance <= 40) begin
      smaller_mag = (65'({1'b1, smaller[22:0]}) << 40) >> distance;
    end else begin
      smaller_mag = 65'd1;
    end

    if (larger[31] == smaller[31]) begin
      sum = larger_mag + smaller_mag;
    end else begin
      sum = larger_mag - smaller_mag;
    end
    if (sum == 0) begin
      return 32'h0000_0000;
    end

    // Normalize and round to nearest even
    lead = 0;
    for (int bit_index = 64; bit_index >= 0; bit_index--) begin
      if (sum[bit_index]) begin
        lead = bit_index;
        break;
      end
    end
    shift = lead - 23;
    kept = 25'(sum >> shift);
    remainder = sum & ((65'd1 << shift) - 65'd1);
    half = 65'd1 << (shift - 1);
    if (remainder > half || (remainder == half && kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      shift++;
    end
    exponent = shift + int'(larger_exp) - 40;
    if (exponent >= 255) begin
      return {larger[31], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {larger[31], 31'd0};
    end
    return {larger[31], 8'(exponent), kept[22:0]};
  endfunction

  // Lookup fields
  function automatic logic [26:0] burst_address(logic [26:0] base, logic [26:0] row);
    return base + row;
  endfunction

  function automatic logic [31:0] make_lookup(logic last, int table_index, logic valid, logic [26:0] row);
    return {last, 3'(table_index), valid, row};
  endfunction

  // Scoreboard links between the stream and the DRAM models
  logic [26:0] read_order[RANKS][$];
  bit          stream_cut = 0;

  // Release acknowledge bound in host_clk cycles, lowered by +release_ack_limit to show the check failing
  int          release_ack_limit = 12;

  // Ownership events seen by the DRAM models, and a rank that the host takes back without an acknowledge
  realtime     preab_time[RANKS] = '{default: -1.0};
  int          lost_acks[RANKS] = '{default: 0};
  bit          taken_back[RANKS] = '{default: 0};
  int          lost_count[RANKS] = '{default: 0};
  realtime     lost_raised[RANKS] = '{default: -1.0};
  int          lost_run_limit[RANKS] = '{default: 0};
  int          lost_postponed[RANKS] = '{default: -1};

  // A lost-state acknowledge that leaves the port in a cfg reset, or soon after it, need not set STATUS.LOST
  realtime     cfg_reset_fell = -1.0e9;
  realtime     lost_unrecorded_until = -1.0e9;

  // Count of a lost-state acknowledge, per rank. count_allowed holds the counts that the bridge may
  // report (bit v for count v), and run_possible the REF_LIMIT values that the rank's own copy may hold.
  // Power-up leaves any count from 4 to 8, and the copy holds its reset value 4.
  localparam realtime NEVER = 1.0e12;
  localparam int RESET_LIMIT = 4;

  // After the bridge's conditions for lowering have held this long, as the bench sees them, the rank
  // surely holds the current value (LOAD_NS), the count may have been lowered (LOWER_EARLY_NS) and must
  // have been (LOWER_LATE_NS). The bridge waits 128 host_clk cycles (116.4 ns). The margins cover the
  // synchronizers and the read of STATUS that shows the bench the end of the engine hold.
  localparam realtime LOAD_NS = 80.0;
  localparam realtime LOWER_EARLY_NS = 90.0;
  localparam realtime LOWER_LATE_NS = 150.0;

  typedef struct {
    int      value;
    realtime from;
  } limit_step_t;

  int          limit_now = RESET_LIMIT;
  limit_step_t limit_steps [$];
  int          steps_applied [RANKS] = '{default: 0};
  logic [15:0] count_allowed [RANKS] = '{default: 16'h01F0};
  logic [15:0] run_possible [RANKS] = '{default: 16'h0010};
  realtime     quiet_from [RANKS] = '{default: 0.0};
  realtime     reset_raise_at [RANKS] = '{default: NEVER};
  bit          engine_held = 1;
  realtime     reset_fell = -1.0e9;
  bit          core_in_reset = 1;

  // Raised by +lost_count_margin to show the check failing
  int          lost_count_margin = 0;

  function automatic logic [15:0] raise_all(logic [15:0] counts, int value);
    logic [15:0] result;
    result = '0;
    for (int v = 0; v < 16; v++) begin
      if (counts[v]) begin
        result[v > value ? v : value] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic int largest(logic [15:0] counts);
    for (int v = 15; v > 0; v--) begin
      if (counts[v]) begin
        return v;
      end
    end
    return 0;
  endfunction

  function automatic string count_list(logic [15:0] counts);
    string text;
    text = "";
    for (int v = 0; v < 16; v++) begin
      if (counts[v]) begin
        text = {text, text == "" ? "" : " or ", $sformatf("%0d", v)};
      end
    end
    return text;
  endfunction

  // A REF_LIMIT value reaches the bridge by the host_clk edge from, and the ranks only after it. A
  // cfg reset enters its value with from NEVER, and limit_due sets the time once the reset ends.
  function automatic void ref_limit_written(int value, realtime from);
    limit_steps.push_back('{value: value, from: from});
    if (value != limit_now && from != NEVER) begin
      for (int r = 0; r < RANKS; r++) begin
        if (quiet_from[r] < from) begin
          quiet_from[r] = from;
        end
      end
    end
    limit_now = value;
  endfunction

  function automatic void limit_due(realtime from);
    foreach (limit_steps[i]) begin
      if (limit_steps[i].from == NEVER) begin
        limit_steps[i].from = from;
        for (int r = 0; r < RANKS; r++) begin
          if (quiet_from[r] < from) begin
            quiet_from[r] = from;
          end
        end
      end
    end
  endfunction

  function automatic void reset_asserted(realtime now);
    engine_held = 1;
    reset_fell = now;
  endfunction

  // A STATUS read that shows ABORT clear ends the engine hold, unless a reset fell so shortly before the
  // read started that ABORT may not have been set yet
  function automatic void abort_seen_clear(realtime read_start);
    if (reset_fell < read_start - 30.0) begin
      engine_held = 0;
    end
  endfunction

  // Called on every host_clk edge by each rank model, with busy set while the bridge may see the rank
  // owned or in reset
  function automatic void limit_tick(int rank, realtime now, bit busy);
    realtime quiet;
    if (busy || engine_held) begin
      if (quiet_from[rank] < now) begin
        quiet_from[rank] = now;
      end
    end
    while (steps_applied[rank] < limit_steps.size() && limit_steps[steps_applied[rank]].from + 2.0 <= now) begin
      count_allowed[rank] = raise_all(count_allowed[rank], limit_steps[steps_applied[rank]].value);
      run_possible[rank][limit_steps[steps_applied[rank]].value] = 1'b1;
      steps_applied[rank]++;
    end
    if (now >= reset_raise_at[rank]) begin
      if (!busy) begin
        count_allowed[rank] = raise_all(count_allowed[rank], RESET_LIMIT);
      end
      reset_raise_at[rank] = NEVER;
    end
    quiet = now - quiet_from[rank];
    if (steps_applied[rank] == limit_steps.size()) begin
      if (quiet >= LOAD_NS) begin
        run_possible[rank] = 16'(1) << limit_now;
      end
      if (quiet >= LOWER_EARLY_NS) begin
        count_allowed[rank][limit_now] = 1'b1;
      end
      if (quiet >= LOWER_LATE_NS) begin
        count_allowed[rank] = 16'(1) << limit_now;
      end
    end
  endfunction

  // A dfi reset returns the rank's copy to 4, which it keeps only if no reload comes from a core side in
  // reset. The bridge raises the count to at least 4 with the lost-state acknowledge of an owned rank, or
  // within a few host_clk cycles if the rank is not owned. A grant sent in those cycles may leave it
  // unraised until the acknowledge, so either count is allowed until then.
  function automatic void dfi_reset_seen(int rank, realtime now, bit owned);
    if (!owned) begin
      count_allowed[rank] |= raise_all(count_allowed[rank], RESET_LIMIT);
      reset_raise_at[rank] = now + 5.0;
    end
  endfunction

  // A host reset that takes a rank back with no acknowledge may come after the bridge has raised its count
  function automatic void rank_taken_back(int rank);
    count_allowed[rank] |= raise_all(count_allowed[rank], RESET_LIMIT);
  endfunction

  function automatic void lost_acknowledged(int rank);
    count_allowed[rank] = raise_all(count_allowed[rank], RESET_LIMIT);
    reset_raise_at[rank] = NEVER;
  endfunction

  // Largest REF_LIMIT that a rank taking a grant now may run under. A value due at the bridge up to 5 ns
  // later is counted, because the rank takes the grant a few cycles after the bench sends it.
  function automatic int run_limit(int rank, realtime now);
    logic [15:0] possible;
    possible = run_possible[rank];
    for (int i = steps_applied[rank]; i < limit_steps.size(); i++) begin
      if (limit_steps[i].from <= now + 5.0) begin
        possible[limit_steps[i].value] = 1'b1;
      end
    end
    return largest(possible);
  endfunction

  // Counts allowed for an acknowledge raised on the host_clk edge raised. A step not yet applied counts
  // from its edge on, and before it either value is allowed.
  function automatic logic [15:0] counts_at(int rank, realtime raised);
    logic [15:0] counts;
    counts = count_allowed[rank];
    for (int i = steps_applied[rank]; i < limit_steps.size(); i++) begin
      if (limit_steps[i].from <= raised) begin
        counts = raise_all(counts, limit_steps[i].value);
      end else begin
        counts |= raise_all(counts, limit_steps[i].value);
      end
    end
    return counts;
  endfunction

endpackage
