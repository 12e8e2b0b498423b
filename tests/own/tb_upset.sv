// Upset check of the configuration write path: one flop forced for one cycle.
`timescale 1ps/1ps

module tb_upset;
  import mei_pkg::*;

  localparam int CORE_HALF = 4167;
  localparam int REG_HALF = 20000;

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
  // value until the next rising edge: exactly one sample, as an upset.

  // WATCH THE VOTED CONFIGURATION
  cfg_t golden;
  bit watching = 1'b0;
  int changes = 0;
  int side_effects = 0;

  always @(negedge clk_core) begin
    if (watching && cfg != golden) begin
      changes++;
    end
    if (watching && (access || tbl_we || shift_we)) begin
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
    check(side_effects == 0, $sformatf("%s: no access, table or shift write", what));
  endtask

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

    // ONE COPY'S ACCEPT FLOP
    @(negedge clk_core);
    force u_regport.accept_b = 1'b1;
    #(1);
    release u_regport.accept_b;
    @(posedge clk_core);
    #(1);
    check(u_cfg.copy_b.line_kb == 24'hEEEEEE, "forced accept loads its own copy");
    @(posedge clk_core);
    #(1);
    check(u_cfg.copy_b == u_cfg.copy_a, "copy reloads the voted value a cycle later");
    watch(20, "accept flop of copy b");

    @(negedge clk_core);
    force u_regport.accept_c = 1'b1;
    #(1);
    release u_regport.accept_c;
    @(posedge clk_core);
    #(1);
    watch(20, "accept flop of copy c");

    @(negedge clk_core);
    force u_regport.accept_a = 1'b1;
    #(1);
    release u_regport.accept_a;
    @(posedge clk_core);
    #(1);
    watch(20, "accept flop of copy a");

    // SYNCHRONIZED REQUEST FOR ONE CYCLE
    @(negedge clk_core);
    force u_regport.u_req_sync.q = 1'b1;
    #(1);
    release u_regport.u_req_sync.q;
    @(posedge clk_core);
    #(1);
    watch(20, "synchronized request");

    @(negedge clk_core);
    force u_regport.req_prev = 1'b1;
    #(1);
    release u_regport.req_prev;
    @(posedge clk_core);
    #(1);
    watch(20, "request history flop");

    // HELD ADDRESS
    @(negedge clk_core);
    force u_regport.access_addr = A_P_MAX + 8'd3;
    #(1);
    release u_regport.access_addr;
    @(posedge clk_core);
    #(1);
    watch(20, "held address");

    // ONE CONFIGURATION COPY
    @(negedge clk_core);
    force u_cfg.copy_a.p_max[3] = 24'h000000;
    #(1);
    release u_cfg.copy_a.p_max[3];
    @(posedge clk_core);
    #(1);
    watch(4, "bits of copy a");
    check(u_cfg.copy_a == u_cfg.copy_b, "copy a repaired by the vote");

    watching = 1'b0;

    // A real write still reaches all three copies.
    reg_write(A_LINE_KB, 32'h00222222);
    check(cfg.line_kb == 24'h222222 && u_cfg.copy_a == u_cfg.copy_b && u_cfg.copy_b == u_cfg.copy_c, "ordinary write loads every copy");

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
