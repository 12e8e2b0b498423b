// Correctly rounded FP32 reciprocal by restoring division, several quotient bits a cycle.
module mei_fp32_recip #(
  parameter int STEPS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [31:0] operand,
  output logic done,
  output logic [31:0] result
);

  localparam int ROUNDS = 24 / STEPS;

  logic [3:0] round_count;
  logic running;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count <= 4'd0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && (round_count == 4'(ROUNDS - 1));
      if (start) begin
        running <= 1'b1;
        round_count <= 4'd0;
      end else if (running) begin
        round_count <= round_count + 4'd1;
        if (round_count == 4'(ROUNDS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // OPERAND
  logic sign_q;
  logic [7:0] exp_q;
  logic zero_q;
  logic [23:0] divisor;
  logic [24:0] partial;
  logic [24:0] quotient;
  logic [24:0] partial_next;
  logic [24:0] quotient_next;

  // The first quotient bit of 1 / 1.m is always 1, so the division starts
  // from the remainder 2 - 1.m.
  always_ff @(posedge clk) begin
    if (start) begin
      sign_q <= operand[31];
      exp_q <= operand[30:23];
      zero_q <= (operand[30:23] == 8'd0);
      divisor <= {1'b1, operand[22:0]};
      partial <= {2'b00, ~operand[22:0]} + 25'd1;
      quotient <= 25'd1;
    end else if (running) begin
      partial <= partial_next;
      quotient <= quotient_next;
    end
  end

  // DIVISION STEPS

  always_comb begin
    logic [25:0] doubled;
    partial_next = partial;
    quotient_next = quotient;
    for (int step = 0; step < STEPS; step++) begin
      doubled = {partial_next, 1'b0};
      if (doubled >= {2'b00, divisor}) begin
        partial_next = 25'(doubled - {2'b00, divisor});
        quotient_next = {quotient_next[23:0], 1'b1};
      end else begin
        partial_next = doubled[24:0];
        quotient_next = {quotient_next[23:0], 1'b0};
      end
    end
  end

  // ROUNDING
  logic round_up;
  logic [24:0] mant_rounded;
  logic signed [9:0] exp_r;

  assign round_up = quotient[0] && ((partial != 25'd0) || quotient[1]);
  assign mant_rounded = {1'b0, quotient[24:1]} + {24'd0, round_up};
  assign exp_r = 10'sd253 - $signed({2'd0, exp_q}) + $signed({9'd0, mant_rounded[24]});

  always_ff @(posedge clk) begin
    if (done) begin
      if (zero_q) begin
        result <= {sign_q, 31'h7F7FFFFF};
      end else if (exp_r <= 10'sd0) begin
        result <= {sign_q, 31'd0};
      end else begin
        result <= {sign_q, exp_r[7:0], mant_rounded[24] ? 23'd0 : mant_rounded[22:0]};
      end
    end
  end

endmodule
