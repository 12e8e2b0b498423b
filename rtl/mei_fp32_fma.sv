// Four-stage FP32 multiply-add with a single rounding.
module mei_fp32_fma (
  input  logic clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic negate,
  output logic [31:0] result
);

  // OPERAND REGISTERS
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic negate_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
    negate_q <= negate;
  end

  // STAGE 1: decode, partial products, addend alignment
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;
  logic sign_p;
  logic sign_c;
  logic prod_zero;
  logic add_zero;
  logic sign_sum;
  logic signed [11:0] offset;
  logic clamp_high;
  logic signed [11:0] shift_raw;
  logic [6:0] shift;
  logic [74:0] aligned;
  logic [4:0] below;
  logic [24:0] below_mask;
  logic sticky_add;
  logic signed [11:0] exp_window;

  assign exp_a = a_q[30:23];
  assign exp_b = b_q[30:23];
  assign exp_c = c_q[30:23];
  assign mant_a = (exp_a == 8'd0) ? 24'd0 : {1'b1, a_q[22:0]};
  assign mant_b = (exp_b == 8'd0) ? 24'd0 : {1'b1, b_q[22:0]};
  assign mant_c = (exp_c == 8'd0) ? 24'd0 : {1'b1, c_q[22:0]};
  assign sign_p = a_q[31] ^ b_q[31] ^ negate_q;
  assign sign_c = c_q[31];
  assign prod_zero = (exp_a == 8'd0) || (exp_b == 8'd0);
  assign add_zero = (exp_c == 8'd0);

  // A zero product takes the sign of the addend, so the addend passes the
  // adder and the normalizer unchanged and leaves as c.
  assign sign_sum = prod_zero ? sign_c : sign_p;

  // Addend LSB position relative to the product LSB.
  assign offset = $signed({4'd0, exp_c}) - $signed({4'd0, exp_a}) - $signed({4'd0, exp_b}) + 12'sd150;

  // An addend more than two bits above the product is placed at position 50:
  // the product is then below a quarter of its LSB and rounds the same way.
  // A zero product places the addend there too.
  assign clamp_high = ((offset > 12'sd50) && !add_zero) || prod_zero;
  assign shift_raw = 12'sd50 - offset;
  assign shift = clamp_high ? 7'd0 : (shift_raw > 12'sd127) ? 7'd127 : shift_raw[6:0];
  assign aligned = {1'b0, ({mant_c, 50'd0} >> shift)};

  // Addend bits that fall below the product LSB only count as sticky.
  assign below = (offset >= 12'sd0) ? 5'd0 : (offset < -12'sd24) ? 5'd24 : 5'(-offset);
  assign below_mask = (25'd1 << below) - 25'd1;
  assign sticky_add = !prod_zero && (|(mant_c & below_mask[23:0]));

  assign exp_window = clamp_high ? ($signed({4'd0, exp_c}) - 12'sd200) : ($signed({4'd0, exp_a}) + $signed({4'd0, exp_b}) - 12'sd300);

  logic [35:0] prod_low_s1;
  logic [35:0] prod_high_s1;
  logic [74:0] aligned_s1;
  logic sticky_s1;
  logic sub_s1;
  logic sign_p_s1;
  logic sign_c_s1;
  logic prod_zero_s1;
  logic add_zero_s1;
  logic signed [11:0] exp_window_s1;
  logic sign_zero_s1;

  always_ff @(posedge clk) begin
    prod_low_s1 <= mant_a * mant_b[11:0];
    prod_high_s1 <= mant_a * mant_b[23:12];
    aligned_s1 <= aligned;
    sticky_s1 <= sticky_add;
    sub_s1 <= (sign_sum ^ sign_c) && !add_zero;
    sign_p_s1 <= sign_sum;
    sign_c_s1 <= sign_c;
    prod_zero_s1 <= prod_zero;
    add_zero_s1 <= add_zero;
    exp_window_s1 <= exp_window;
    sign_zero_s1 <= sign_p & sign_c;
  end

  // STAGE 2: product plus or minus addend
  // A subtraction forms floor(product - addend), so a sticky addend takes one
  // LSB off. A negative sum only occurs without sticky bits.
  logic [75:0] addend_ext;
  logic [75:0] sum;

  assign addend_ext = sub_s1 ? ~{1'b0, aligned_s1} : {1'b0, aligned_s1};
  assign sum = {40'd0, prod_low_s1} + {28'd0, prod_high_s1, 12'd0} + addend_ext + {75'd0, sub_s1 && !sticky_s1};

  logic [75:0] sum_s2;
  logic sticky_s2;
  logic sub_s2;
  logic sign_p_s2;
  logic sign_c_s2;
  logic prod_zero_s2;
  logic add_zero_s2;
  logic signed [11:0] exp_window_s2;
  logic sign_zero_s2;

  always_ff @(posedge clk) begin
    sum_s2 <= sum;
    sticky_s2 <= sticky_s1;
    sub_s2 <= sub_s1;
    sign_p_s2 <= sign_p_s1;
    sign_c_s2 <= sign_c_s1;
    prod_zero_s2 <= prod_zero_s1;
    add_zero_s2 <= add_zero_s1;
    exp_window_s2 <= exp_window_s1;
    sign_zero_s2 <= sign_zero_s1;
  end

  // STAGE 3: magnitude and leading zeros
  logic negative;
  logic [74:0] magnitude;
  logic [6:0] lead_zeros;
  logic sign_r;

  assign negative = sum_s2[75];
  assign magnitude = negative ? 75'(-sum_s2) : sum_s2[74:0];
  assign sign_r = negative ? sign_c_s2 : sign_p_s2;

  always_comb begin
    lead_zeros = 7'd75;
    for (int i = 0; i < 75; i++) begin
      if (magnitude[i]) begin
        lead_zeros = 7'(74 - i);
      end
    end
  end

  logic [74:0] magnitude_s3;
  logic [6:0] lead_zeros_s3;
  logic signed [11:0] exp_s3;
  logic sticky_s3;
  logic sign_r_s3;
  logic sign_zero_s3;
  logic prod_zero_s3;
  logic add_zero_s3;

  always_ff @(posedge clk) begin
    magnitude_s3 <= magnitude;
    lead_zeros_s3 <= lead_zeros;
    exp_s3 <= exp_window_s2 + 12'sd201 - $signed({5'd0, lead_zeros});
    sticky_s3 <= sticky_s2;
    sign_r_s3 <= sign_r;
    sign_zero_s3 <= sign_zero_s2;
    prod_zero_s3 <= prod_zero_s2;
    add_zero_s3 <= add_zero_s2;
  end

  // STAGE 4: normalize, round, pack
  // The exponent tests are made on exp_s3 beside the rounding, so that only
  // the rounding carry selects among them.
  logic [74:0] normal;
  logic [23:0] mant;
  logic round_bit;
  logic sticky_all;
  logic round_up;
  logic [24:0] mant_rounded;
  logic carry;
  logic [7:0] exp_next;
  logic overflow;
  logic underflow;
  logic [7:0] exp_out;
  logic [22:0] frac;

  assign normal = magnitude_s3 << lead_zeros_s3;
  assign mant = normal[74:51];
  assign round_bit = normal[50];
  assign sticky_all = (|normal[49:0]) || sticky_s3;
  assign round_up = round_bit && (sticky_all || mant[0]);
  assign mant_rounded = {1'b0, mant} + {24'd0, round_up};
  assign carry = mant_rounded[24];
  assign exp_next = exp_s3[7:0] + 8'd1;
  assign overflow = !prod_zero_s3 && ((exp_s3 >= 12'sd255) || (exp_s3 == 12'sd254 && carry));
  assign underflow = (exp_s3 < 12'sd0) || (exp_s3 == 12'sd0 && !carry);
  assign exp_out = carry ? exp_next : exp_s3[7:0];
  assign frac = carry ? 23'd0 : mant_rounded[22:0];

  // A passed addend needs no rounding and keeps exponent 255.
  always_comb begin
    if (prod_zero_s3 && add_zero_s3) begin
      result = {sign_zero_s3, 31'd0};
    end else if (magnitude_s3 == 75'd0) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {sign_r_s3, 31'h7F7FFFFF};
    end else if (underflow) begin
      result = {sign_r_s3, 31'd0};
    end else begin
      result = {sign_r_s3, exp_out, frac};
    end
  end

endmodule
