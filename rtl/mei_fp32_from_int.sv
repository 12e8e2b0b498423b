// Two-stage conversion of a signed 48-bit sum to FP32, round to nearest even.
module mei_fp32_from_int (
  input  logic clk,
  input  logic [47:0] value,
  output logic [31:0] result
);

  // STAGE 1: magnitude and leading zeros
  logic [47:0] magnitude;
  logic [5:0] lead_zeros;

  assign magnitude = value[47] ? 48'(-value) : value;

  always_comb begin
    lead_zeros = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (magnitude[i]) begin
        lead_zeros = 6'(47 - i);
      end
    end
  end

  logic sign_s1;
  logic [47:0] magnitude_s1;
  logic [5:0] lead_zeros_s1;

  always_ff @(posedge clk) begin
    sign_s1 <= value[47];
    magnitude_s1 <= magnitude;
    lead_zeros_s1 <= lead_zeros;
  end

  // STAGE 2: normalize and round
  logic [47:0] normal;
  logic round_up;
  logic [24:0] mant_rounded;
  logic [7:0] exp_r;

  assign normal = magnitude_s1 << lead_zeros_s1;
  assign round_up = normal[23] && ((|normal[22:0]) || normal[24]);
  assign mant_rounded = {1'b0, normal[47:24]} + {24'd0, round_up};
  assign exp_r = 8'd174 - {2'd0, lead_zeros_s1} + {7'd0, mant_rounded[24]};

  always_comb begin
    if (lead_zeros_s1 == 6'd48) begin
      result = 32'd0;
    end else begin
      result = {sign_s1, exp_r, mant_rounded[24] ? 23'd0 : mant_rounded[22:0]};
    end
  end

endmodule
