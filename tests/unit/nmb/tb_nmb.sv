// Unit testbench of the normal-matrix builder against model.nmb.
module tb_nmb #(
  parameter int LANES = 2
);

  localparam int ROWS = 24;
  localparam int NSUM = 44;
  localparam int MAX_PASSES = 16;
  localparam int ROW_CYCLES = (NSUM + LANES - 1) / LANES;
  localparam int DEPTH = 5;                 // row buffer positions
  localparam int SCAN_CYCLES = 4;           // idle cycles with the gates' test enable high

  logic clk;
  logic rst_n;
  logic scan_en;
  mei_pkg::cfg_t cfg;
  logic pass_start;
  logic row_valid;
  logic row_ready;
  logic [1:0] row_stokes;
  logic row_last;
  logic [23:0] row_res;
  logic [7:0][23:0] row_jac;
  logic first_row;
  logic pass_done;
  logic [LANES-1:0][47:0] sum_head;
  logic sum_shift;
  logic [47:0] chi;

  mei_nmb #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .pass_start(pass_start),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_stokes(row_stokes),
    .row_last(row_last),
    .row_res(row_res),
    .row_jac(row_jac),
    .first_row(first_row),
    .pass_done(pass_done),
    .sum_head(sum_head),
    .sum_shift(sum_shift),
    .chi(chi)
  );

  // STIMULUS FILES
  logic [218:0] rows_mem [MAX_PASSES*ROWS];
  logic [31:0] offer_mem [MAX_PASSES*ROWS];
  logic [143:0] pass_mem [MAX_PASSES];
  logic [47:0] sums_mem [MAX_PASSES*(NSUM+1)];

  int passed;
  int failed;
  int first_cycle;
  int done_cycle;
  int taken;
  int passes;
  string dir;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ROW BUFFER POSITIONS
  // The bench keeps the rows taken and not yet handed on, and samples one
  // time unit before each rising edge, after the inputs have settled. A
  // position must see an edge of its gated clock only when a row arrives
  // there or the rows move up, hold its row otherwise, and hold the taken
  // rows in order. With the test enable high every position must see an edge.
  logic [218:0] held_rows [$];
  logic [218:0] position_before [DEPTH];
  int position_edges [DEPTH];
  bit buffer_checks_on = 1'b0;
  bit pushed;
  bit popped;
  bit tested;
  int load_position;
  int buffer_checks = 0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_position_watch
    always @(posedge dut.g_position[e].position_clk) begin
      position_edges[e]++;
    end
  end

  always @(negedge clk) begin
    #4;
    if (!rst_n) begin
      held_rows.delete();
      buffer_checks_on = 1'b0;
    end else if (buffer_checks_on) begin
      for (int e = 0; e < DEPTH; e++) begin
        bit clocked;
        clocked = popped || (pushed && e == load_position);
        check(position_edges[e] == ((clocked || tested) ? 1 : 0),
              $sformatf("position %0d: %0d edges of its gated clock, expected %0d", e, position_edges[e], clocked || tested));
        if (!clocked) begin
          check(dut.buffer[e] === position_before[e], $sformatf("position %0d changed without a load or a move", e));
        end
        if (e < held_rows.size()) begin
          check(dut.buffer[e] === held_rows[e], $sformatf("position %0d does not hold row %0d of the buffer", e, e));
        end
      end
      buffer_checks++;
    end
    if (rst_n) begin
      pushed = row_valid && row_ready;
      popped = dut.pop;
      tested = scan_en;
      load_position = held_rows.size() - int'(popped);
      if (popped) begin
        if (held_rows.size() == 0) begin
          check(1'b0, "a row handed on from an empty buffer");
        end else begin
          void'(held_rows.pop_front());
        end
      end
      if (pushed) begin
        held_rows.push_back({row_last, row_stokes, row_res, row_jac});
      end
      for (int e = 0; e < DEPTH; e++) begin
        position_before[e] = dut.buffer[e];
        position_edges[e] = 0;
      end
      buffer_checks_on = 1'b1;
    end
  end

  // One pass: the origin is the cycle of pass_start (or where it would be). A pass with flag
  // bit 2 is cut off by a reset 20 cycles after it has taken the number of rows in bits 15:8.
  task automatic run_pass(input int p);
    logic [143:0] info;
    int first_expected;
    int done_expected;
    int reset_cycle;
    info = pass_mem[p];
    reset_cycle = -1;
    first_expected = int'(info[127:96]);
    done_expected = int'(info[95:64]);
    cfg.weight = info[63:0];
    repeat (5) @(negedge clk);
    first_cycle = -1;
    done_cycle = -1;
    taken = 0;
    // Inputs change at the falling edge and outputs are read 1 ns later,
    // so cycle d of the pass is the period that ends at the next rising edge.
    for (int d = 0; d < 5000 && done_cycle < 0; d++) begin
      pass_start = (d == 0) && info[128];
      row_valid = taken < ROWS && d >= int'(offer_mem[p*ROWS + taken]);
      {row_last, row_stokes, row_res, row_jac} = rows_mem[p*ROWS + taken];
      #1;
      if (first_row) begin
        check(first_cycle < 0, $sformatf("pass %0d: second first_row", p));
        first_cycle = d;
      end
      if (pass_done) begin
        done_cycle = d;
      end
      if (row_valid && row_ready) begin
        taken++;
      end
      if (info[130] && reset_cycle < 0 && taken == int'(info[143:136])) begin
        reset_cycle = d + 20;
      end
      if (d == reset_cycle) begin
        break;
      end
      @(negedge clk);
    end
    pass_start = 1'b0;
    row_valid = 1'b0;
    if (info[130]) begin
      check(reset_cycle >= 0, $sformatf("pass %0d: never reached the reset point", p));
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      return;
    end
    if (info[128]) begin
      check(first_cycle == first_expected, $sformatf("pass %0d: first_row at %0d, model %0d", p, first_cycle, first_expected));
    end else begin
      check(first_cycle < 0, $sformatf("pass %0d: first_row without pass_start", p));
    end
    check(done_cycle == done_expected, $sformatf("pass %0d: pass_done at %0d, model %0d", p, done_cycle, done_expected));
    check(taken == ROWS, $sformatf("pass %0d: %0d rows taken", p, taken));
    if (info[129]) begin
      repeat (3) @(negedge clk);
      check(chi == sums_mem[p*(NSUM+1) + NSUM], $sformatf("pass %0d: chi %h, model %h", p, chi, sums_mem[p*(NSUM+1) + NSUM]));
      for (int k = 0; k < ROW_CYCLES; k++) begin
        for (int l = 0; l < LANES; l++) begin
          if (k*LANES + l < NSUM) begin
            check(sum_head[l] == sums_mem[p*(NSUM+1) + k*LANES + l],
                  $sformatf("pass %0d: sum %0d %h, model %h", p, k*LANES + l, sum_head[l], sums_mem[p*(NSUM+1) + k*LANES + l]));
          end
        end
        sum_shift = 1'b1;
        @(negedge clk);
        sum_shift = 1'b0;
        if (k % 3 == 1) begin
          @(negedge clk);
        end
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cfg = '0;
    pass_start = 1'b0;
    row_valid = 1'b0;
    sum_shift = 1'b0;
    scan_en = 1'b0;
    {row_last, row_stokes, row_res, row_jac} = '0;
    if (!$value$plusargs("cases=%s", dir)) begin
      $fatal(1, "no +cases=DIR");
    end
    $readmemh({dir, "/rows.hex"}, rows_mem);
    $readmemh({dir, "/offer.hex"}, offer_mem);
    $readmemh({dir, "/passes.hex"}, pass_mem);
    $readmemh({dir, "/sums.hex"}, sums_mem);
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 8;
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int p = 0; p < passes; p++) begin
      run_pass(p);
    end
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    check(buffer_checks > 0, "row buffer positions checked");
    $display("LANES=%0d: %0d passed, %0d failed, row buffer checked in %0d cycles", LANES, passed, failed, buffer_checks);
    if (failed != 0) begin
      $fatal(1, "builder bench failed");
    end
    $finish;
  end

endmodule
