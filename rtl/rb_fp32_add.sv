module rb_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // unpack
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign a_inf = a_exp == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b_exp == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a_exp == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b_exp == 8'hff && b[22:0] != 23'd0;

  // subnormal inputs enter as zeros of their sign
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // order by magnitude so that a subtraction never goes negative
  logic       a_larger;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;

  logic        big_sign;
  logic [7:0]  big_exp;
  logic [23:0] big_mant;
  logic [23:0] small_mant;
  logic [7:0]  exp_diff;
  logic        subtract;

  assign big_sign = a_larger ? a[31] : b[31];
  assign big_exp = a_larger ? a_exp : b_exp;
  assign big_mant = a_larger ? a_mant : b_mant;
  assign small_mant = a_larger ? b_mant : a_mant;
  assign exp_diff = a_larger ? a_minus_b : b_minus_a;
  assign subtract = a[31] ^ b[31];

  // align the smaller operand with guard and round bits and a sticky bit
  logic [4:0]  shift;
  logic        shift_out;
  logic [25:0] aligned;
  logic [23:0] lost_mask;
  logic        sticky;

  assign shift = exp_diff[4:0];
  assign shift_out = exp_diff >= 8'd26;
  assign aligned = shift_out ? 26'd0 : {small_mant, 2'b00} >> shift;

  // mantissa bit i falls below the round bit when i + 2 < exp_diff
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = exp_diff > 8'(i + 2);
    end
  end

  assign sticky = |(small_mant & lost_mask);

  // special operands
  logic nan_in;
  logic inf_in;

  assign nan_in = a_nan || b_nan || (a_inf && b_inf && subtract);
  assign inf_in = a_inf || b_inf;

  // stage 1 register
  logic        sign_q;
  logic [7:0]  exp_q;
  logic [23:0] big_q;
  logic [26:0] small_q;
  logic        subtract_q;
  logic        near_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;

  always_ff @(posedge clk) begin
    sign_q <= big_sign;
    exp_q <= big_exp;
    big_q <= big_mant;
    small_q <= {aligned, sticky};
    subtract_q <= subtract;
    near_q <= subtract && exp_diff[7:1] == 7'd0;
    nan_q <= nan_in;
    inf_q <= inf_in;
    inf_sign_q <= a_inf ? a[31] : b[31];
  end

  // add or subtract
  logic [27:0] raw;

  assign raw = subtract_q ? {1'b0, big_q, 3'b000} - {1'b0, small_q} : {1'b0, big_q, 3'b000} + {1'b0, small_q};

  // the far path normalizes by at most one place and rounds to nearest even
  logic [22:0] far_fraction;
  logic        far_guard;
  logic        far_rest;
  logic [9:0]  far_exp;

  always_comb begin
    if (raw[27]) begin
      far_fraction = raw[26:4];
      far_guard = raw[3];
      far_rest = |raw[2:0];
      far_exp = {2'b00, exp_q} + 10'd1;
    end else if (raw[26]) begin
      far_fraction = raw[25:3];
      far_guard = raw[2];
      far_rest = |raw[1:0];
      far_exp = {2'b00, exp_q};
    end else begin
      far_fraction = raw[24:2];
      far_guard = raw[1];
      far_rest = raw[0];
      far_exp = {2'b00, exp_q} - 10'd1;
    end
  end

  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  far_exp_rounded;
  logic [31:0] far_result;

  assign round_up = far_guard && (far_rest || far_fraction[0]);
  assign rounded = {1'b0, far_fraction} + {23'd0, round_up};
  assign far_exp_rounded = far_exp + {9'd0, rounded[23]};

  always_comb begin
    if ($signed(far_exp_rounded) >= 10'sd255) begin
      far_result = {sign_q, 8'hff, 23'd0};
    end else if ($signed(far_exp_rounded) <= 10'sd0) begin
      far_result = {sign_q, 31'd0};
    end else begin
      far_result = {sign_q, far_exp_rounded[7:0], rounded[22:0]};
    end
  end

  // the near path takes exponents within one, where cancellation is exact and needs no rounding
  logic [4:0]  lead_zeros;
  logic [22:0] near_fraction;
  logic [8:0]  near_exp;
  logic [31:0] near_result;

  always_comb begin
    lead_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (raw[i]) begin
        lead_zeros = 5'(26 - i);
      end
    end
  end

  assign near_fraction = 23'(raw[25:0] << lead_zeros >> 3);
  assign near_exp = {1'b0, exp_q} - {4'd0, lead_zeros};

  always_comb begin
    if (raw[26:0] == 27'd0) begin
      near_result = 32'd0;
    end else if ($signed(near_exp) <= 9'sd0) begin
      near_result = {sign_q, 31'd0};
    end else begin
      near_result = {sign_q, near_exp[7:0], near_fraction};
    end
  end

  // a near result with no leading zero has a guard bit to round, which the far path does
  always_comb begin
    if (nan_q) begin
      sum = 32'h7fc00000;
    end else if (inf_q) begin
      sum = {inf_sign_q, 8'hff, 23'd0};
    end else if (near_q && !raw[26]) begin
      sum = near_result;
    end else begin
      sum = far_result;
    end
  end

endmodule
