// Upset check of the configuration write path on a netlist: one flop flipped for one cycle.
`timescale 1ns/1ps

module tb_upset_netlist;
  import mei_pkg::*;

  localparam real CORE_HALF_NS = 8.333 / 2.0;
  localparam real REG_HALF_NS = 40.0 / 2.0;
  localparam int WATCH_CYCLES = 20;
  localparam int ACK_TIMEOUT = 200;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0] scan_out;
  wire  pix_ready;
  wire  res_valid;
  wire  [127:0] res_params;
  wire  [31:0] res_info;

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
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(7.321);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // FLOPS OF THE NETLIST
  `include "upset_points.svh"

  cfg_t copy_a;
  cfg_t copy_b;
  cfg_t copy_c;
  cfg_t voted;
  logic access;

  assign copy_a = copy_a_q;
  assign copy_b = copy_b_q;
  assign copy_c = copy_c_q;
  assign voted = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign access = (accept_a_q & accept_b_q) | (accept_a_q & accept_c_q) | (accept_b_q & accept_c_q);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // REGISTER PORT
  // Inputs change and outputs are sampled on falling edges, away from the
  // zero-delay clock edges of the netlist.
  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    check(reg_ack === 1'b1, $sformatf("acknowledge of the access to 0x%02h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    repeat (6) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // UPSET
  // Each flop in the list shows its complement from just after one rising
  // edge until just after the next, so its loads sample it once.
  task automatic upset(input string points [$]);
    logic previous [$];
    @(posedge clk_core);
    #(0.5);
    foreach (points[index]) begin
      previous.push_back(upset_read(points[index]));
      upset_force(points[index]);
    end
    #(0.1);
    foreach (points[index]) begin
      check(upset_read(points[index]) === !previous[index], $sformatf("%s flipped from %b", points[index], previous[index]));
    end
    @(posedge clk_core);
    #(0.5);
    foreach (points[index]) begin
      upset_release(points[index]);
    end
  endtask

  // WATCH THE VOTED CONFIGURATION
  cfg_t golden;
  bit watching = 1'b0;
  int changes = 0;
  int side_effects = 0;

  always @(negedge clk_core) begin
    if (watching && voted !== golden) begin
      changes++;
    end
    if (watching && (access !== 1'b0 || ack_level_q !== 1'b0 || reg_ack !== 1'b0)) begin
      side_effects++;
    end
  end

  task automatic watch(input int cycles, input string what);
    changes = 0;
    side_effects = 0;
    repeat (cycles) begin
      @(negedge clk_core);
    end
    check(changes == 0, $sformatf("%s: voted configuration unchanged (%0d cycles differ)", what, changes));
    check(side_effects == 0, $sformatf("%s: no access or acknowledge (%0d cycles)", what, side_effects));
    check(copy_a === golden && copy_b === golden && copy_c === golden, $sformatf("%s: every copy back to the configuration", what));
  endtask

  logic [31:0] data;
  string points [$];

  initial begin
    // RESET
    repeat (20) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (40) begin
      @(negedge clk_core);
    end

    // HELD WRITE
    // A core reset clears the copies but not the held access fields, which
    // then hold a write that differs from the configuration.
    reg_write(A_P_MAX + 8'd3, 32'h00333333);
    reg_write(A_LINE_KB, 32'h00EEEEEE);
    reg_read(A_P_MAX + 8'd3, data);
    check(data === 32'h00333333, $sformatf("P_MAX3 reads back 0x%08h", data));
    reg_write(A_LINE_KB, 32'h00EEEEEE);
    check(voted.line_kb === 24'hEEEEEE && voted.p_max[3] === 24'h333333, "writes reach the copies");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    repeat (40) begin
      @(negedge clk_core);
    end
    check(voted === '0 && copy_a === '0 && copy_b === '0 && copy_c === '0, "core reset clears every copy");
    check(access_we_q === 1'b1 && access_addr_q === A_LINE_KB && access_wdata_q === 32'h00EEEEEE,
          "held write differs from the configuration");
    golden = voted;
    watching = 1'b1;

    // ONE COPY'S ACCEPT FLOP
    upset('{"accept_b"});
    check(copy_b.line_kb === 24'hEEEEEE && copy_a.line_kb === 24'h0, "forced accept loads its own copy");
    @(posedge clk_core);
    #(0.5);
    check(copy_b === copy_a, "copy reloads the voted value a cycle later");
    watch(WATCH_CYCLES, "accept flop of copy b");

    upset('{"accept_c"});
    check(copy_c.line_kb === 24'hEEEEEE, "forced accept of copy c loads copy c");
    watch(WATCH_CYCLES, "accept flop of copy c");

    upset('{"accept_a"});
    check(copy_a.line_kb === 24'hEEEEEE, "forced accept of copy a loads copy a");
    watch(WATCH_CYCLES, "accept flop of copy a");

    // REQUEST AND ACKNOWLEDGE
    upset('{"req_sync"});
    watch(WATCH_CYCLES, "synchronized request");

    upset('{"req_prev"});
    watch(WATCH_CYCLES, "request history flop");

    upset('{"ack_level"});
    watch(WATCH_CYCLES, "acknowledge level");

    // HELD FIELDS
    upset('{"access_we"});
    watch(WATCH_CYCLES, "held write flag");

    for (int index = 0; index < 8; index++) begin
      upset('{$sformatf("access_addr[%0d]", index)});
      watch(WATCH_CYCLES, $sformatf("held address bit %0d", index));
    end

    // ONE CONFIGURATION COPY
    points.delete();
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      points.push_back($sformatf("copy_a[%0d]", 3 * 24 + bit_index));
    end
    upset(points);
    watch(4, "p_max[3] of copy a");

    points.delete();
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      points.push_back($sformatf("copy_b[%0d]", 3 * 24 + bit_index));
    end
    upset(points);
    watch(4, "p_max[3] of copy b");

    points.delete();
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      points.push_back($sformatf("copy_c[%0d]", 3 * 24 + bit_index));
    end
    upset(points);
    watch(4, "p_max[3] of copy c");

    watching = 1'b0;

    // A real write still reaches all three copies.
    reg_write(A_LINE_KB, 32'h00222222);
    reg_write(A_P_MAX + 8'd3, 32'h00333333);
    check(voted.line_kb === 24'h222222 && voted.p_max[3] === 24'h333333 && copy_a === copy_b && copy_b === copy_c,
          "ordinary writes load every copy");
    reg_read(A_LINE_KB, data);
    check(data === 32'h00222222, $sformatf("LINE_KB reads back 0x%08h", data));
    reg_read(A_P_MAX + 8'd3, data);
    check(data === 32'h00333333, $sformatf("P_MAX3 reads back 0x%08h", data));

    if (failed == 0) begin
      $display("UPSET NETLIST PASS: %0d checks", passed);
    end else begin
      $display("UPSET NETLIST FAIL: %0d of %0d checks", failed, passed + failed);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("UPSET NETLIST FAIL: watchdog");
    $fatal(1);
  end

endmodule
