// Four-state check that the control outputs are known from reset on and scan_out once shifted.
`timescale 1ns/10ps

module tb_x_reset;

  localparam real CORE_HALF_NS = 8.333 / 2.0;
  localparam real REG_HALF_NS = 40.0 / 2.0;
  localparam real SHIFT_HALF_NS = 50.0 / 2.0;
  localparam int RUN_CYCLES = 300;
  localparam int KNOWN_CYCLES = 64;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  pix_ready;
  wire  res_valid;
  wire  reg_ack;
  wire  [127:0] res_params;
  wire  [31:0] res_info;
  wire  [31:0] reg_rdata;

  rainier_mei u_dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_data(64'd0),
    .pix_state(2'd0),
    .pix_wave(3'd0),
    .pix_sof(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_params(res_params),
    .res_info(res_info),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  bit shift_clocks = 1'b0;
  always #(shift_clocks ? SHIFT_HALF_NS : CORE_HALF_NS) clk_core = ~clk_core;
  always #(shift_clocks ? SHIFT_HALF_NS : REG_HALF_NS) clk_reg = ~clk_reg;

  // CONTROL OUTPUT MONITOR
  bit check_core = 1'b0;                  // pix_ready and res_valid
  bit check_controls = 1'b0;              // and reg_ack
  int errors = 0;
  int checks = 0;

  always @(negedge clk_core) begin
    if (check_core) begin
      checks++;
      if ($isunknown({pix_ready, res_valid}) || (check_controls && $isunknown(reg_ack))) begin
        if (errors < 20) begin
          $display("%0t: unknown control output pix_ready %b res_valid %b reg_ack %b",
                   $time, pix_ready, res_valid, reg_ack);
        end
        errors++;
      end
    end
  end

  int shift_cycles;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 4096;
    end

    // FUNCTIONAL RESET
    // Both resets are low from time 0 with both clocks running, since the
    // core reset is sampled. pix_ready and res_valid must be known from the
    // third core edge in reset, reg_ack once the register clock has had two
    // edges, and all of them stay known after the release.
    fork
      begin
        repeat (3) @(posedge clk_core);
        #(0.1);
        check_core = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_reg);
        check_controls = 1'b1;
      end
    join
    repeat (4) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    check_core = 1'b0;
    check_controls = 1'b0;

    // SHIFT MODE
    // A reset in shift mode acts directly. Then the chains are flushed with
    // zeros, after which scan_out must be known with any known input.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (shift_cycles) @(negedge clk_core);
    for (int cycle = 0; cycle < KNOWN_CYCLES; cycle++) begin
      checks++;
      if ($isunknown(scan_out)) begin
        if (errors < 20) begin
          $display("%0t: unknown scan_out %b after %0d shift cycles", $time, scan_out, shift_cycles + cycle);
        end
        errors++;
      end
      scan_in = 8'($urandom);
      @(negedge clk_core);
    end

    if (errors == 0) begin
      $display("X RESET PASS: %0d checks", checks);
    end else begin
      $display("X RESET FAIL: %0d of %0d checks unknown", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
