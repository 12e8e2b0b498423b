// Lane bench of the profile synthesizer: a step stream from the model, every register write checked.
`timescale 1ns / 1ps

module tb_lane;

  import mei_synth_pkg::*;

  localparam int WRITE_LATENCY = 2;         // issue to the register write

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic issue = 1'b0;
  uop_t uop;
  logic [23:0] imm_a = '0;
  logic [23:0] imm_b = '0;
  logic [23:0] imm_c = '0;
  logic [17:0][23:0] fixed_regs;
  logic [23:0] fold_out;
  logic [23:0] vc;
  logic [23:0] vz;
  logic [3:0][23:0] stokes;
  logic [5:0][23:0] extra;
  logic fe_we = 1'b0;
  logic [4:0][23:0] fe_data = '0;

  always #4.1665 clk = ~clk;

  mei_synth_lane #(
    .LANE(0),
    .NR(NREG_LANE0)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(1'b0),
    .params('0),
    .issue(issue),
    .uop(uop),
    .imm_a(imm_a),
    .imm_b(imm_b),
    .imm_c(imm_c),
    .fe_we(fe_we),
    .fe_data(fe_data),
    .base_regs('0),
    .fixed_regs(fixed_regs),
    .base_fold('0),
    .fold_out(fold_out),
    .vc(vc),
    .vz(vz),
    .stokes(stokes),
    .extra(extra)
  );

  // EXPECTED WRITES
  // Index 0 is the step whose write landed at the last rising edge.
  logic [WRITE_LATENCY:0] due_valid = '0;
  logic [WRITE_LATENCY:0][5:0] due_dst = '0;
  logic [WRITE_LATENCY:0][23:0] due_value = '0;
  logic [23:0] next_imm_c = '0;
  int checked = 0;
  int errors = 0;
  int line = 0;

  // ROW GATES
  // Rising edges of each register's gated clock since the last check. A
  // register whose gate stays shut must keep its value. With the test enable
  // high every gate must open; the values are then not judged, since in scan
  // shift the flops take the chain's data.
  int row_edges [NREG_LANE0];
  logic [23:0] row_before [NREG_LANE0];
  int gate_checks = 0;
  int gate_errors = 0;
  int fe_checked = 0;

  for (genvar r = 0; r < NREG_LANE0; r++) begin : g_row_watch
    if (r < R_XI) begin : g_table
      always @(posedge dut.g_reg[r].g_table.row_clk) begin
        row_edges[r]++;
      end
    end else begin : g_own
      always @(posedge dut.g_reg[r].g_own.row_clk) begin
        row_edges[r]++;
      end
    end
  end

  task automatic gate_error(input string what);
    gate_errors++;
    if (gate_errors <= 10) begin
      $display("line %0d: %s", line - WRITE_LATENCY, what);
    end
  endtask

  // Called after a rising edge with the registers written at that edge.
  task automatic check_gates(input logic [NREG_LANE0-1:0] written);
    int expected;
    for (int r = 0; r < NREG_LANE0; r++) begin
      expected = (written[r] || scan_en) ? 1 : 0;
      gate_checks++;
      if (row_edges[r] != expected) begin
        gate_error($sformatf("register %0d gate gave %0d edges, expected %0d", r, row_edges[r], expected));
      end
      if (!written[r] && !scan_en && dut.st03_reg[r] !== row_before[r]) begin
        gate_error($sformatf("register %0d changed from %h to %h without a write", r, row_before[r], dut.st03_reg[r]));
      end
      row_before[r] = dut.st03_reg[r];
      row_edges[r] = 0;
    end
  endtask

  task automatic start_gate_checks();
    for (int r = 0; r < NREG_LANE0; r++) begin
      row_before[r] = dut.st03_reg[r];
      row_edges[r] = 0;
    end
  endtask

  task automatic check_write();
    logic [NREG_LANE0-1:0] written;
    written = '0;
    if (due_valid[0]) begin
      checked++;
      written[due_dst[0]] = 1'b1;
      if (dut.st03_reg[due_dst[0]] !== due_value[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("line %0d: register %0d is %h, model %h", line - WRITE_LATENCY, due_dst[0], dut.st03_reg[due_dst[0]],
                   due_value[0]);
        end
      end
    end
    check_gates(written);
    due_valid = due_valid >> 1;
    due_dst = due_dst >> 6;
    due_value = due_value >> 24;
  endtask

  // A front-end write of the table registers, alone or at the same edge as
  // a step that writes table register 2; the front end takes precedence.
  task automatic front_end_write(input bit with_step);
    logic [NREG_LANE0-1:0] written;
    if (with_step) begin
      issue = 1'b1;
      uop = '0;
      uop.valid = 1'b1;
      uop.kind = K_MAC;
      uop.dst = R_HV;
      uop.a = S_ZERO;
      uop.b = S_ZERO;
      uop.c = S_ZERO;
      @(negedge clk);
      check_gates('0);
      issue = 1'b0;
      uop = '0;
      @(negedge clk);
      check_gates('0);
    end
    for (int r = 0; r < 5; r++) begin
      fe_data[r] = 24'($urandom());
    end
    fe_we = 1'b1;
    @(negedge clk);
    fe_we = 1'b0;
    for (int r = 0; r < 5; r++) begin
      fe_checked++;
      if (dut.st03_reg[r] !== fe_data[r]) begin
        gate_error($sformatf("table register %0d is %h after a front-end write of %h", r, dut.st03_reg[r], fe_data[r]));
      end
    end
    written = '0;
    written[4:0] = '1;
    check_gates(written);
  endtask

  // STREAM
  // One line a cycle, applied after the falling edge. The addend of a step reaches
  // the lane in the cycle after issue, as the shared immediate does.
  string folder;
  int file;
  int fields;
  int f_issue;
  int f_kind;
  int f_dst;
  int f_a;
  int f_b;
  int f_c;
  int f_neg;
  int f_sh;
  int f_dsh;
  int f_cap;
  int f_imm_a;
  int f_imm_b;
  int f_imm_c;
  int f_result;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/unit/synth/cases";
    end
    file = $fopen({folder, "/lane.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/lane.txt", folder);
    end
    uop = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start_gate_checks();

    forever begin
      @(negedge clk);
      check_write();
      imm_c = next_imm_c;
      fields = $fscanf(file, "%d %d %h %h %h %h %d %h %d %d %h %h %h %h\n", f_issue, f_kind, f_dst, f_a, f_b, f_c, f_neg,
                       f_sh, f_dsh, f_cap, f_imm_a, f_imm_b, f_imm_c, f_result);
      if (fields != 14) begin
        break;
      end
      line++;
      issue = f_issue[0];
      uop = '0;
      uop.valid = f_issue[0];
      uop.kind = f_kind[1:0];
      uop.dst = f_dst[5:0];
      uop.a = f_a[5:0];
      uop.b = f_b[5:0];
      uop.c = f_c[5:0];
      uop.neg = f_neg[0];
      uop.sh = f_sh[5:0];
      uop.dsh = f_dsh[2:0];
      uop.cap = f_cap[1:0];
      imm_a = f_imm_a[23:0];
      imm_b = f_imm_b[23:0];
      next_imm_c = f_imm_c[23:0];
      due_valid[WRITE_LATENCY] = f_issue[0];
      due_dst[WRITE_LATENCY] = f_dst[5:0];
      due_value[WRITE_LATENCY] = f_result[23:0];
    end
    if (fields != -1) begin
      $fatal(1, "line %0d of lane.txt could not be read (%0d fields)", line + 1, fields);
    end

    // drain the pipeline
    issue = 1'b0;
    uop = '0;
    repeat (WRITE_LATENCY + 1) begin
      @(negedge clk);
      check_write();
      imm_c = next_imm_c;
    end

    // FRONT-END WRITES AND IDLE CYCLES
    front_end_write(1'b0);
    repeat (4) begin
      @(negedge clk);
      check_gates('0);
    end
    front_end_write(1'b1);
    scan_en = 1'b1;
    repeat (4) begin
      @(negedge clk);
      check_gates('0);
    end
    scan_en = 1'b0;
    @(negedge clk);
    check_gates('0);

    $display("lane: %0d lines, %0d writes checked, %0d errors", line, checked, errors);
    $display("lane: %0d gate checks, %0d table registers checked after front-end writes, %0d gate errors", gate_checks, fe_checked,
             gate_errors);
    if (checked == 0 || errors != 0 || gate_checks == 0 || fe_checked == 0 || gate_errors != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule
