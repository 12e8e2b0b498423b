// Upset check of the configuration write path and the copies' clock gates on a netlist.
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
  // edge until just after the next, so its loads sample it once. A forced
  // output leaves the stored bit as it was, so for a copy flop the repair
  // shows only as the single edge of its own gate. The accept and shut-gate
  // cases below repair a stored bit that really differs.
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

  // GATED CLOCK EDGES
  int edges [GATES];

  for (genvar index = 0; index < GATES; index++) begin : g_edges
    always @(posedge group_clock[index]) begin
      edges[index]++;
    end
  end

  function automatic int gate(input int copy, input int group);
    return copy * GROUPS + group;
  endfunction

  function automatic int edge_total();
    int total = 0;
    foreach (edges[index]) begin
      total += edges[index];
    end
    return total;
  endfunction

  task automatic clear_edges();
    foreach (edges[index]) begin
      edges[index] = 0;
    end
  endtask

  task automatic clocks_stopped(input string what);
    clear_edges();
    repeat (4) begin
      @(negedge clk_core);
    end
    check(edge_total() == 0, $sformatf("%s: every copy's clock stopped (edges:%s)", what, edge_list()));
  endtask

  function automatic string edge_list();
    string list = "";
    foreach (edges[index]) begin
      if (edges[index] != 0) begin
        list = {list, $sformatf(" gate %0d: %0d", index, edges[index])};
      end
    end
    return list;
  endfunction

  // One edge of the given gate since the edges were cleared, and none elsewhere
  task automatic one_edge(input int index, input string what);
    check(edges[index] == 1 && edge_total() == 1, $sformatf("%s: one edge of gate %0d and none elsewhere (edges:%s)", what, index, edge_list()));
  endtask

  // The repair of one copy takes one edge of its own gate. The other copies
  // of the group may reload the vote at the same edge, and no gate of
  // another group opens.
  task automatic repair_edge(input int copy, input int group, input string what);
    int others = 0;
    foreach (edges[index]) begin
      if (index % GROUPS != group || (index != gate(copy, group) && edges[index] > 1)) begin
        others += edges[index];
      end
    end
    check(edges[gate(copy, group)] == 1 && others == 0,
          $sformatf("%s: one edge of gate %0d, none of another group (edges:%s)", what, gate(copy, group), edge_list()));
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

  // Every bit of one field of one copy flipped for one cycle
  task automatic upset_field(input int copy, input int group, input int low, input int width, input string what);
    string names [3] = '{"a", "b", "c"};
    string points [$];
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      points.push_back($sformatf("copy_%s[%0d]", names[copy], low + bit_index));
    end
    clear_edges();
    upset(points);
    repair_edge(copy, group, what);
    watch(4, what);
    clocks_stopped(what);
  endtask

  logic [31:0] data;
  cfg_t previous;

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
    clocks_stopped("after the core reset");

    // GATE OPENED FOR ONE CYCLE
    // The held write hits the synthesis group, so a copy that took the
    // written value on a stray edge would show it.
    clear_edges();
    @(negedge clk_core);
    gate_open(gate(1, SYNTHESIS));
    @(posedge clk_core);
    #(0.5);
    gate_release(gate(1, SYNTHESIS));
    one_edge(gate(1, SYNTHESIS), "forced enable of copy b's synthesis gate");
    check(copy_b === golden, "copy b unchanged by the stray edge");
    watch(WATCH_CYCLES, "enable of copy b's synthesis gate");
    clocks_stopped("enable of copy b's synthesis gate");

    // ONE COPY'S ACCEPT FLOP
    clear_edges();
    upset('{"accept_b"});
    check(copy_b.line_kb === 24'hEEEEEE && copy_a.line_kb === 24'h0, "forced accept loads its own copy");
    one_edge(gate(1, SYNTHESIS), "forced accept of copy b");
    @(posedge clk_core);
    #(0.5);
    check(copy_b === copy_a, "copy reloads the voted value a cycle later");
    watch(WATCH_CYCLES, "accept flop of copy b");
    clocks_stopped("accept flop of copy b");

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

    clocks_stopped("held fields");

    // ONE CONFIGURATION COPY, CLOCK STOPPED
    upset_field(0, RANGE, P_MAX_LOW + 3 * 24, 24, "p_max[3] of copy a");
    upset_field(1, RANGE, P_MAX_LOW + 3 * 24, 24, "p_max[3] of copy b");
    upset_field(2, RANGE, P_MAX_LOW + 3 * 24, 24, "p_max[3] of copy c");
    upset_field(1, CONTROL, AUTO_RUN_LOW, 1, "auto_run of copy b");
    upset_field(2, SYNTHESIS, LINE_KB_LOW, 24, "line_kb of copy c");
    upset_field(0, SOLVER, DAMP_START_LOW, 32, "damp_start of copy a");
    upset_field(2, START, P_INIT_LOW, 24, "p_init[0] of copy c");

    watching = 1'b0;

    // GATE HELD SHUT THROUGH A WRITE
    // Copy c misses the write, then differs from the vote, and its gate opens
    // at the first edge after the force ends.
    previous = voted;
    @(negedge clk_core);
    gate_shut(gate(2, SYNTHESIS));
    reg_write(A_LINE_KB, 32'h00555555);
    check(voted.line_kb === 24'h555555 && copy_a.line_kb === 24'h555555 && copy_b.line_kb === 24'h555555,
          "write behind a shut gate still reaches copies a and b and the vote");
    check(copy_c.line_kb === previous.line_kb, "copy c misses the write while its gate is shut");
    check(gate_enable[gate(2, SYNTHESIS)] === 1'b1, "copy c's synthesis gate is enabled by the difference");
    @(negedge clk_core);
    clear_edges();
    gate_release(gate(2, SYNTHESIS));
    @(posedge clk_core);
    #(0.5);
    check(copy_c === copy_a && copy_b === copy_a, "copy c repaired at the first edge after its gate opens");
    repair_edge(2, SYNTHESIS, "repair of copy c");
    clocks_stopped("after the shut gate");

    // A real write still reaches all three copies.
    reg_write(A_LINE_KB, 32'h00222222);
    reg_write(A_P_MAX + 8'd3, 32'h00333333);
    check(voted.line_kb === 24'h222222 && voted.p_max[3] === 24'h333333 && copy_a === copy_b && copy_b === copy_c,
          "ordinary writes load every copy");
    reg_read(A_LINE_KB, data);
    check(data === 32'h00222222, $sformatf("LINE_KB reads back 0x%08h", data));
    reg_read(A_P_MAX + 8'd3, data);
    check(data === 32'h00333333, $sformatf("P_MAX3 reads back 0x%08h", data));
    clocks_stopped("after the last writes");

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
