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

  // REF_LIMIT as a lost-state acknowledge reports it. An acknowledge raised before lost_limit_from may
  // still carry the previous value. A smaller value is not reported before a host_clk cycle with no rank
  // owned, and while it waits for one the previous value is the only one allowed.
  localparam realtime NEVER = 1.0e12;
  int          lost_limit = 4;
  int          lost_limit_before = 4;
  realtime     lost_limit_from = 0.0;
  realtime     lost_limit_settles = 0.0;
  bit          lost_limit_waits = 0;

  // A lost-state acknowledge that leaves the port in a cfg reset, or soon after it, need not set STATUS.LOST
  realtime     cfg_reset_fell = -1.0e9;
  realtime     lost_unrecorded_until = -1.0e9;

  function automatic void ref_limit_changed(int value, realtime settles);
    lost_limit_before = lost_limit;
    lost_limit_waits = value < lost_limit;
    lost_limit = value;
    lost_limit_settles = settles;
    lost_limit_from = lost_limit_waits ? NEVER : settles;
  endfunction

  function automatic bit lost_limit_ok(int value, realtime raised);
    if (lost_limit_waits) begin
      return value == lost_limit_before;
    end
    return value == lost_limit || (value == lost_limit_before && raised < lost_limit_from);
  endfunction

endpackage
