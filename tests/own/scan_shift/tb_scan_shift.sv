// Flush of a random pattern through every scan chain of the netlist in shift mode.
`timescale 1ns/10ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam real PERIOD_NS = 50.0;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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
    .res_ready(1'b0),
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

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(PERIOD_NS / 2.0) clk_reg = ~clk_reg;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  bit pattern [CHAINS][];
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // PATTERN
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[length[chain] + EXTRA_BITS];
      for (int bit_index = 0; bit_index < length[chain] + EXTRA_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // RESET
    // The reset ports act directly in scan mode, so they are released on a
    // falling edge to keep clear of the rising one.
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (2) @(negedge clk_core);

    // SHIFT AND COMPARE
    // Sampled on the falling edge before scan_in changes: the bit driven at
    // falling edge t is on scan_out at falling edge t + length.
    errors = 0;
    for (int cycle = 0; cycle < 2 * longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < length[chain] + EXTRA_BITS) begin
          if (scan_out[chain] !== pattern[chain][sent]) begin
            if (errors < 20) begin
              $display("chain %0d cycle %0d: scan_out %b, expected bit %0d = %b",
                       chain, cycle, scan_out[chain], sent, pattern[chain][sent]);
            end
            errors++;
          end
        end
        scan_in[chain] = cycle < length[chain] + EXTRA_BITS ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk_core);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], length[chain] + EXTRA_BITS);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d bits wrong", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
