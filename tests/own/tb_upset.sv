// Upset check of the configuration write path and the copies' clock gates, one upset at a time.
`timescale 1ps/1ps

module tb_upset;
  import mei_pkg::*;

  localparam int CORE_HALF = 4167;
  localparam int REG_HALF = 20000;
  localparam int CONTROL = 0;
  localparam int SYNTHESIS = 1;
  localparam int SOLVER = 2;
  localparam int START = 3;
  localparam int RANGE = 4;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_n;
  logic [5:2] core_levels_n;
  logic rst_early_n;
  logic rst_reg_sync_n;

  initial begin
    forever begin
      #(CORE_HALF) clk_core = ~clk_core;
    end
  end

  initial begin
    #(7321);
    forever begin
      #(REG_HALF) clk_reg = ~clk_reg;
    end
  end

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic access;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [2:0] copy_we;
  logic [31:0] access_rdata;
  cfg_t cfg;
  logic inv_busy = 1'b0;
  logic tbl_we;
  logic shift_we;

  mei_reset_sync #(
    .STAGES(5),
    .SYNC_ASSERT(1'b1)
  ) u_rst_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(1'b0),
    .level_n(core_levels_n),
    .rst_out_n(rst_n)
  );

  assign rst_early_n = &core_levels_n[5:2];

  mei_reset_sync u_rst_reg_sync (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(1'b0),
    .level_n(),
    .rst_out_n(rst_reg_sync_n)
  );

  mei_regport u_regport (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .access(access),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .copy_we(copy_we),
    .access_rdata(access_rdata)
  );

  mei_cfg u_cfg (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .access(access),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .copy_we(copy_we),
    .access_rdata(access_rdata),
    .cfg(cfg),
    .run(),
    .clear_flags(),
    .clear_frames(),
    .shift_we(shift_we),
    .shift_wdata(),
    .shift_rdata(32'd0),
    .shift_pending(1'b0),
    .frames_taken(32'd0),
    .tbl_we(tbl_we),
    .tbl_waddr(),
    .tbl_wdata(),
    .inv_busy(inv_busy),
    .tile_ready(1'b0),
    .acc_busy(1'b0),
    .demod_busy(1'b0),
    .auto_start(1'b0),
    .sof_take(1'b0),
    .clearing(1'b0),
    .singular(1'b0),
    .jrow_latency(16'd0),
    .iter_cycles(16'd0),
    .pix_done(9'd0)
  );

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

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= data;
    do begin
      @(posedge clk_reg);
    end while (!reg_ack);
    reg_req <= 1'b0;
    repeat (6) begin
      @(posedge clk_reg);
    end
  endtask

  // A flop forced just after a falling edge and released at once keeps the
  // value until its next clock edge: exactly one sample, as an upset.
  // UPSET_GROUP flips the bits of MASK in one group of one copy. The flipped
  // value goes through a variable, because a force follows its right-hand side.
  logic [$bits(cfg_t)-1:0] flipped;

  `define UPSET_GROUP(COPY, GROUP, MASK) \
    @(negedge clk_core); \
    flipped = u_cfg.g_copy[COPY].GROUP.q ^ (MASK); \
    force u_cfg.g_copy[COPY].GROUP.q = flipped; \
    #(1); \
    release u_cfg.g_copy[COPY].GROUP.q;

  // GATED CLOCK EDGES
  int edges [3][5];

  for (genvar k = 0; k < 3; k++) begin : g_edges
    always @(posedge u_cfg.g_copy[k].u_control.gclk) begin
      edges[k][CONTROL]++;
    end

    always @(posedge u_cfg.g_copy[k].u_synthesis.gclk) begin
      edges[k][SYNTHESIS]++;
    end

    always @(posedge u_cfg.g_copy[k].u_solver.gclk) begin
      edges[k][SOLVER]++;
    end

    always @(posedge u_cfg.g_copy[k].u_start.gclk) begin
      edges[k][START]++;
    end

    always @(posedge u_cfg.g_copy[k].u_range.gclk) begin
      edges[k][RANGE]++;
    end
  end

  function automatic int edge_total();
    int total = 0;
    foreach (edges[k, g]) begin
      total += edges[k][g];
    end
    return total;
  endfunction

  function automatic bit copies_agree();
    return u_cfg.copy_a === u_cfg.copy_b && u_cfg.copy_b === u_cfg.copy_c;
  endfunction

  task automatic clear_edges();
    foreach (edges[k, g]) begin
      edges[k][g] = 0;
    end
  endtask

  task automatic clocks_stopped(input string what);
    clear_edges();
    repeat (4) begin
      @(negedge clk_core);
    end
    check(edge_total() == 0, $sformatf("%s: every copy's clock stopped (%0d edges)", what, edge_total()));
  endtask

  // WATCH THE VOTED CONFIGURATION
  // The vote is watched on every change, since a flipped copy may last only
  // half a cycle; the port side is sampled on falling edges.
  cfg_t golden;
  bit watching = 1'b0;
  int changes = 0;
  int side_effects = 0;

  always @(cfg) begin
    if (watching && cfg !== golden) begin
      changes++;
    end
  end

  always @(negedge clk_core) begin
    if (watching && (access || tbl_we || shift_we)) begin
      side_effects++;
    end
  end

  task automatic arm();
    changes = 0;
    side_effects = 0;
    clear_edges();
  endtask

  task automatic watch(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge clk_core);
    end
    check(changes == 0, $sformatf("%s: voted configuration unchanged (%0d changes)", what, changes));
    check(side_effects == 0, $sformatf("%s: no access, table or shift write", what));
    check(copies_agree(), $sformatf("%s: every copy back to the vote", what));
  endtask

  // The repair of one copy takes one edge of its own gate. The other copies
  // of the group may reload the vote at the same edge, and no gate of
  // another group opens.
  task automatic repair_edge(input int copy, input int group, input string what);
    int others = 0;
    foreach (edges[k, g]) begin
      if (g != group || (k != copy && edges[k][g] > 1)) begin
        others += edges[k][g];
      end
    end
    check(edges[copy][group] == 1 && others == 0,
          $sformatf("%s: one edge of its own gate, none of another group (%0d and %0d)", what, edges[copy][group], others));
  endtask

  // One group of one copy flipped while its clock is stopped: the copy must
  // differ at once and be repaired by the single edge that follows.
  task automatic expect_repair(input int copy, input int group, input string what);
    check(!copies_agree(), $sformatf("%s: the upset reaches the copy", what));
    @(posedge clk_core);
    #(1);
    check(copies_agree(), $sformatf("%s: repaired at the next edge", what));
    repair_edge(copy, group, what);
    watch(8, what);
    clocks_stopped(what);
  endtask

  cfg_t previous;

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (20) begin
      @(posedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) begin
      @(posedge clk_core);
    end

    reg_write(A_LINE_KB, 32'h00111111);
    reg_write(A_P_MAX + 8'd3, 32'h00333333);
    reg_write(A_DAMP_START, 32'h3F000000);
    check(cfg.line_kb == 24'h111111 && cfg.p_max[3] == 24'h333333 && cfg.damp_start == 32'h3F000000, "writes reach the vote");
    check(copies_agree(), "writes reach every copy");
    clocks_stopped("after the writes");

    // Leave a write that would change the configuration in the held fields:
    // it was refused, so the fields differ from the registers.
    inv_busy = 1'b1;
    reg_write(A_LINE_KB, 32'h00EEEEEE);
    inv_busy = 1'b0;
    repeat (4) begin
      @(posedge clk_core);
    end
    check(access_addr == A_LINE_KB && access_wdata == 32'h00EEEEEE && access_we, "held write differs from the configuration");
    golden = cfg;
    watching = 1'b1;

    // GATE OPENED FOR ONE CYCLE
    // The held write hits the synthesis group, so a copy that took the
    // written value on a stray edge would show it.
    arm();
    @(negedge clk_core);
    force u_cfg.g_copy[1].u_synthesis.enable = 1'b1;
    @(posedge clk_core);
    #(1);
    release u_cfg.g_copy[1].u_synthesis.enable;
    check(edges[1][SYNTHESIS] == 1 && edge_total() == 1,
          $sformatf("forced enable gives one edge of copy b's synthesis clock (%0d of %0d)", edges[1][SYNTHESIS], edge_total()));
    check(copies_agree(), "copy b unchanged by the stray edge");
    watch(20, "enable of copy b's synthesis gate");
    clocks_stopped("enable of copy b's synthesis gate");

    // ONE COPY'S ACCEPT FLOP
    arm();
    @(negedge clk_core);
    force u_regport.accept_b = 1'b1;
    #(1);
    release u_regport.accept_b;
    @(posedge clk_core);
    #(1);
    check(u_cfg.copy_b.line_kb == 24'hEEEEEE, "forced accept loads its own copy");
    check(edges[1][SYNTHESIS] == 1 && edge_total() == 1, "forced accept opens only the synthesis gate of copy b");
    @(posedge clk_core);
    #(1);
    check(u_cfg.copy_b == u_cfg.copy_a, "copy reloads the voted value a cycle later");
    watch(20, "accept flop of copy b");
    clocks_stopped("accept flop of copy b");

    arm();
    @(negedge clk_core);
    force u_regport.accept_c = 1'b1;
    #(1);
    release u_regport.accept_c;
    @(posedge clk_core);
    #(1);
    watch(20, "accept flop of copy c");
    clocks_stopped("accept flop of copy c");

    arm();
    @(negedge clk_core);
    force u_regport.accept_a = 1'b1;
    #(1);
    release u_regport.accept_a;
    @(posedge clk_core);
    #(1);
    watch(20, "accept flop of copy a");
    clocks_stopped("accept flop of copy a");

    // SYNCHRONIZED REQUEST FOR ONE CYCLE
    arm();
    @(negedge clk_core);
    force u_regport.u_req_sync.q = 1'b1;
    #(1);
    release u_regport.u_req_sync.q;
    @(posedge clk_core);
    #(1);
    watch(20, "synchronized request");

    arm();
    @(negedge clk_core);
    force u_regport.req_prev = 1'b1;
    #(1);
    release u_regport.req_prev;
    @(posedge clk_core);
    #(1);
    watch(20, "request history flop");
    clocks_stopped("request flops");

    // HELD ADDRESS
    arm();
    @(negedge clk_core);
    force u_regport.access_addr = A_P_MAX + 8'd3;
    #(1);
    release u_regport.access_addr;
    @(posedge clk_core);
    #(1);
    watch(20, "held address");
    clocks_stopped("held address");

    // ONE CONFIGURATION COPY, CLOCK STOPPED
    arm();
    `UPSET_GROUP(0, u_range, {24{1'b1}} << (3 * 24))
    expect_repair(0, RANGE, "p_max[3] of copy a");

    arm();
    `UPSET_GROUP(1, u_range, {24{1'b1}} << (3 * 24))
    expect_repair(1, RANGE, "p_max[3] of copy b");

    arm();
    `UPSET_GROUP(2, u_range, {24{1'b1}} << (3 * 24))
    expect_repair(2, RANGE, "p_max[3] of copy c");

    arm();
    `UPSET_GROUP(1, u_control, 1'b1)
    expect_repair(1, CONTROL, "pix_last[0] of copy b");

    arm();
    `UPSET_GROUP(2, u_synthesis, {24{1'b1}} << 24)
    expect_repair(2, SYNTHESIS, "line_kb of copy c");

    arm();
    `UPSET_GROUP(0, u_solver, {32{1'b1}} << 16)
    expect_repair(0, SOLVER, "damp_start of copy a");

    arm();
    `UPSET_GROUP(2, u_start, {$bits(cfg_t){1'b1}})
    expect_repair(2, START, "every p_init bit of copy c");

    watching = 1'b0;

    // GATE HELD SHUT THROUGH A WRITE
    // Copy c misses the write, then differs from the vote, and its gate opens
    // at the first edge after the force ends.
    previous = cfg;
    @(negedge clk_core);
    force u_cfg.g_copy[2].u_synthesis.gclk = 1'b0;
    reg_write(A_LINE_KB, 32'h00555555);
    check(cfg.line_kb == 24'h555555 && u_cfg.copy_a.line_kb == 24'h555555 && u_cfg.copy_b.line_kb == 24'h555555,
          "write behind a shut gate still reaches copies a and b and the vote");
    check(u_cfg.copy_c.line_kb == previous.line_kb, "copy c misses the write while its gate is shut");
    check(u_cfg.g_copy[2].u_synthesis.enable === 1'b1, "copy c's synthesis gate is enabled by the difference");
    @(negedge clk_core);
    arm();
    release u_cfg.g_copy[2].u_synthesis.gclk;
    @(posedge clk_core);
    #(1);
    check(copies_agree(), "copy c repaired at the first edge after its gate opens");
    repair_edge(2, SYNTHESIS, "repair of copy c");
    clocks_stopped("after the shut gate");

    // A real write still reaches all three copies.
    reg_write(A_LINE_KB, 32'h00222222);
    check(cfg.line_kb == 24'h222222 && copies_agree(), "ordinary write loads every copy");
    clocks_stopped("after the last write");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "upset check failed");
    end
    $finish;
  end

  initial begin
    #(50ms);
    $fatal(1, "watchdog");
  end

endmodule
