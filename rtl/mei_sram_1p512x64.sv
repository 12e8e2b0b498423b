// Single-port 512x64 SRAM with a registered read-data output.
module mei_sram_1p512x64 (
  input  logic clk,
  input  logic idle,                      // no access: shift mode or a core reset on its way
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [8:0] addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic [63:0] macro_dout;
  logic men_gated;

  assign men_gated = men & ~idle;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_gated),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // READ DATA REGISTER
  // The macro holds its output between reads, so the register loads every
  // cycle without an enable, which keeps a multiplexer out of the read path.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
