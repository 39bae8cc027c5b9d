// FP32 accumulator plus converted BF16 addend, round to nearest even.
// The operand of larger magnitude is found first, so the significand difference
// is never negative and a nonzero result takes that operand's sign. A
// subtraction that cancels more than one bit is exact, so we normalize it by an
// anticipated leading-zero count and never round it. Every other result is
// rounded from one of three fixed windows of the sum.
module ndp_fp32_add #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [15:0] b,
  output logic [31:0] sum
);

  // Neither operand may be a subnormal encoding, because exponent 0 is taken
  // to mean a zero fraction. The accumulator never holds one, and ndp_reduce
  // zeroes a subnormal addend.

  typedef struct packed {
    logic [23:0] a_sig;
    logic [7:0]  b_sig;
    logic        swap;
    logic [4:0]  shift;
    logic [7:0]  exp;
    logic        sign;
    logic        subtract;
    logic        nan;
    logic        inf;
  } compare_t;

  typedef struct packed {
    logic [23:0] larger;
    logic [26:0] smaller;
    logic [7:0]  exp;
    logic        sign;
    logic        subtract;
    logic        nan;
    logic        inf;
  } align_t;

  typedef struct packed {
    logic [27:0] total;
    logic [4:0]  zeros;
    logic [7:0]  exp;
    logic        sign;
    logic        subtract;
    logic        nan;
    logic        inf;
  } add_t;

  compare_t compare_d, compare_q;
  align_t   align_d, align_q;
  add_t     add_d, add_q;
  logic [31:0] sum_d;

  // Leading zero count
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      zero1;
    logic [15:0]      count1;
    logic [7:0]       zero2;
    logic [7:0][1:0]  count2;
    logic [3:0]       zero3;
    logic [3:0][2:0]  count3;
    logic             upper_zero;
    logic [1:0][3:0]  count4;
    for (int i = 0; i < 16; i++) begin
      zero1[i]  = ~(value[2*i+1] | value[2*i]);
      count1[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero2[i]  = zero1[2*i+1] & zero1[2*i];
      count2[i] = zero1[2*i+1] ? {1'b1, count1[2*i]} : {1'b0, count1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero3[i]  = zero2[2*i+1] & zero2[2*i];
      count3[i] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count4[i] = zero3[2*i+1] ? {1'b1, count3[2*i]} : {1'b0, count3[2*i+1]};
    end
    upper_zero = zero3[3] & zero3[2];
    return upper_zero ? {1'b1, count4[0]} : {1'b0, count4[1]};
  endfunction

  // Magnitude compare and specials
  logic        a_sign;
  logic [7:0]  a_exp;
  logic [22:0] a_frac;
  logic        b_sign;
  logic [7:0]  b_exp;
  logic [6:0]  b_frac;
  logic        a_is_max;
  logic        b_is_max;
  logic        a_greater;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;

  assign a_sign = a[31];
  assign a_exp  = a[30:23];
  assign a_frac = a[22:0];
  assign b_sign = b[15];
  assign b_exp  = b[14:7];
  assign b_frac = b[6:0];

  assign a_is_max  = &a_exp;
  assign b_is_max  = &b_exp;
  assign a_greater = {a_exp, a_frac[22:16]} >= {b_exp, b_frac};
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;
  assign distance  = a_greater ? a_minus_b : b_minus_a;

  always_comb begin
    compare_d.a_sig    = {|a_exp, a_frac};
    compare_d.b_sig    = {|b_exp, b_frac};
    compare_d.swap     = ~a_greater;
    compare_d.shift    = (|distance[7:5]) ? 5'd31 : distance[4:0];
    compare_d.exp      = a_greater ? a_exp : b_exp;
    compare_d.sign     = a_greater ? a_sign : b_sign;
    compare_d.subtract = a_sign ^ b_sign;
    compare_d.nan      = (a_is_max & |a_frac) | (b_is_max & |b_frac)
                       | (a_is_max & b_is_max & (a_sign ^ b_sign));
    compare_d.inf      = a_is_max | b_is_max;
  end

  if (STAGES == 4) begin : g_compare_reg
    always_ff @(posedge clk) begin
      compare_q <= compare_d;
    end
  end else begin : g_compare_wire
    assign compare_q = compare_d;
  end

  // Swap and align
  logic [23:0] larger;
  logic [23:0] smaller;
  logic [25:0] shifted;
  logic [23:0] leaving;
  logic        sticky;

  assign larger  = compare_q.swap ? {compare_q.b_sig, 16'd0} : compare_q.a_sig;
  assign smaller = compare_q.swap ? compare_q.a_sig : {compare_q.b_sig, 16'd0};
  assign shifted = {smaller, 2'd0} >> compare_q.shift;

  // Bit j of the significand leaves the window when j + 3 <= shift
  assign leaving = 24'(~({26{1'b1}} << compare_q.shift) >> 2);
  assign sticky  = |(smaller & leaving);

  always_comb begin
    align_d.larger   = larger;
    align_d.smaller  = {shifted, sticky} ^ {27{compare_q.subtract}};
    align_d.exp      = compare_q.exp;
    align_d.sign     = compare_q.sign;
    align_d.subtract = compare_q.subtract;
    align_d.nan      = compare_q.nan;
    align_d.inf      = compare_q.inf;
  end

  always_ff @(posedge clk) begin
    align_q <= align_d;
  end

  // Add and anticipate leading zeros
  logic [27:0] addend_x;
  logic [27:0] addend_y;
  logic [26:0] leading_one;

  assign addend_x = {1'b0, align_q.larger, 3'd0};
  assign addend_y = {align_q.subtract, align_q.smaller};

  // A digit of the difference marks the leading one when it is nonzero and the
  // digit below is not -1. The true leading one is there or one place lower.
  always_comb begin
    leading_one[0] = ~(addend_x[0] ^ addend_y[0]);
    for (int i = 1; i < 27; i++) begin
      leading_one[i] = ~(addend_x[i] ^ addend_y[i]) & (addend_x[i-1] | addend_y[i-1]);
    end
  end

  always_comb begin
    add_d.total    = addend_x + addend_y + {27'd0, align_q.subtract};
    add_d.zeros    = leading_zeros({leading_one, 5'b11111});
    add_d.exp      = align_q.exp;
    add_d.sign     = align_q.sign;
    add_d.subtract = align_q.subtract;
    add_d.nan      = align_q.nan;
    add_d.inf      = align_q.inf;
  end

  if (STAGES == 4) begin : g_add_reg
    always_ff @(posedge clk) begin
      add_q <= add_d;
    end
  end else begin : g_add_wire
    assign add_q = add_d;
  end

  // Round or normalize
  logic [27:0] total;
  logic        carry_case;
  logic        top_case;
  logic        low_case;
  logic        far;
  logic [22:0] window;
  logic        lsb;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [22:0] far_frac;
  logic        frac_carry;
  logic [8:0]  far_exp;
  logic        far_overflow;
  logic        far_underflow;
  logic [24:0] normalized;
  logic        one_more;
  logic [22:0] near_frac;
  logic [9:0]  near_exp;
  logic        near_underflow;

  assign total      = add_q.total;
  assign carry_case = total[27];
  assign top_case   = ~total[27] & total[26];
  assign low_case   = ~total[27] & ~total[26] & total[25];
  assign far        = |total[27:25];

  // The window holds the fraction below the leading one at bit 27, 26 or 25
  always_comb begin
    if (carry_case) begin
      window = total[26:4];
      guard  = total[3];
      rest   = |total[2:0];
    end else if (top_case) begin
      window = total[25:3];
      guard  = total[2];
      rest   = |total[1:0];
    end else begin
      window = total[24:2];
      guard  = total[1];
      rest   = total[0];
    end
  end

  assign lsb      = window[0];
  assign round_up = guard & (rest | lsb);

  // A carry out of the fraction leaves it zero, so only the exponent moves
  assign {frac_carry, far_frac} = {1'b0, window} + {23'd0, round_up};

  // The larger operand is normal here, so the exponent stays at or above zero
  assign far_exp       = {1'b0, add_q.exp} + {{8{low_case}}, low_case | carry_case}
                       + {8'd0, frac_carry};
  assign far_overflow  = far_exp[8] | &far_exp[7:0];
  assign far_underflow = ~|far_exp;

  // A cancellation leaves bits 1 and 0 of the sum clear, so they are not shifted
  assign normalized     = total[26:2] << add_q.zeros;
  assign one_more       = ~normalized[24];
  assign near_frac      = one_more ? normalized[22:0] : normalized[23:1];
  assign near_exp       = {2'b00, add_q.exp} - {5'd0, add_q.zeros} - {9'd0, one_more};
  assign near_underflow = near_exp[9] | ~|near_exp;

  // Pack
  // An infinite or NaN operand leaves the sum meaningless, so those flags come first.
  logic        saturate;
  logic        vanish;
  logic [7:0]  result_exp;
  logic [22:0] result_frac;

  assign saturate    = add_q.nan | add_q.inf | (far & far_overflow);
  assign vanish      = ~|total | (far ? far_underflow : near_underflow);
  assign result_exp  = far ? far_exp[7:0] : near_exp[7:0];
  assign result_frac = far ? far_frac : near_frac;

  always_comb begin
    sum_d[31] = add_q.sign & ~add_q.nan & ~(~|total & add_q.subtract & ~add_q.inf);
    if (saturate) begin
      sum_d[30:23] = 8'hFF;
    end else if (vanish) begin
      sum_d[30:23] = 8'h00;
    end else begin
      sum_d[30:23] = result_exp;
    end
    if (saturate || vanish) begin
      sum_d[22:0] = {add_q.nan, 22'd0};
    end else begin
      sum_d[22:0] = result_frac;
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_d;
  end

endmodule
