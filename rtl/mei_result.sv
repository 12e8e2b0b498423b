// Result register: rounds the accepted vector and packs chi-square and status.
module mei_result (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,               // core reset on its way
  input  logic scan_en,

  input  logic load_valid,
  output logic load_ready,
  input  logic [15:0] load_status,
  input  logic [7:0][23:0] p_acc,
  input  logic [47:0] chi_acc,

  output logic res_valid,
  input  logic res_ready,
  output logic [127:0] res_params,
  output logic [31:0] res_info
);

  logic load;
  logic gclk;
  logic [7:0][15:0] rounded;
  logic [5:0] top_bit;
  logic [47:0] normalized;
  logic [15:0] chi_packed;

  // res_ready enters here directly, so a result is taken exactly once and
  // the next one can load in the same cycle.
  assign load_ready = ~res_valid | res_ready;
  assign load = load_valid & load_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (load | (res_valid & ~res_ready)) & rst_early_n;
    end
  end

  // PARAMETER ROUNDING
  // sat(rne(p, 8), 16): only the largest positive value can round out of range.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic round_up;
      round_up = p_acc[k][7] & ((|p_acc[k][6:0]) | p_acc[k][8]);
      if (round_up & (p_acc[k][23:8] != 16'h7FFF)) begin
        rounded[k] = p_acc[k][23:8] + 16'd1;
      end else begin
        rounded[k] = p_acc[k][23:8];
      end
    end
  end

  // CHI-SQUARE PACKING
  always_comb begin
    top_bit = '0;
    for (int b = 0; b < 48; b++) begin
      if (chi_acc[b]) begin
        top_bit = 6'(b);
      end
    end
  end

  assign normalized = chi_acc << (6'd47 - top_bit);
  assign chi_packed = (chi_acc == 48'd0) ? 16'd0 : {top_bit + 6'd1, normalized[46:37]};

  // RESULT REGISTER
  mei_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    res_params <= rounded;
    res_info <= {chi_packed, load_status};
  end

endmodule
