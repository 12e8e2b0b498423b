// Two-port 256x32 SRAM: reads on port A, writes on port B.
module mei_sram_2p256x32 (
  input  logic clk,
  input  logic idle,                      // no access: shift mode or a core reset on its way
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;
  logic rd_men;
  logic wr_men;

  assign rd_men = rd_en & ~idle;
  assign wr_men = wr_en & ~idle;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(rd_men),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(rd_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout_a),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(wr_men),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout_b),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // READ DATA REGISTER
  // The macro holds its output between reads, so the register loads every
  // cycle without an enable, which keeps a multiplexer out of the read path.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout_a;
  end

endmodule
