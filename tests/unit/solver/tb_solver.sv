// Solver unit bench: replays the model's commands and checks every result and done cycle.
module tb_solver;

  import mei_pkg::*;

  parameter int LANES = 2;

  localparam int CHAIN = (NSUM + LANES - 1) / LANES;

  logic clk;
  logic rst_n;
  logic scan_en;
  cfg_t cfg;
  logic init;
  logic update;
  logic solve_pulse;
  logic upd_done;
  logic upd_accepted;
  logic upd_converged;
  logic solve_done;
  logic solve_singular;
  logic [7:0][23:0] p_cur;
  logic [7:0][23:0] p_acc;
  logic [47:0] chi_acc;
  logic [LANES-1:0][47:0] sum_head;
  logic sum_shift;
  logic [47:0] chi;

  mei_solver #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .init(init),
    .update(update),
    .solve_start(solve_pulse),
    .upd_done(upd_done),
    .upd_accepted(upd_accepted),
    .upd_converged(upd_converged),
    .solve_done(solve_done),
    .solve_singular(solve_singular),
    .p_cur(p_cur),
    .p_acc(p_acc),
    .chi_acc(chi_acc),
    .sum_head(sum_head),
    .sum_shift(sum_shift),
    .chi(chi)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // BUILDER STAND-IN
  logic [47:0] sums [NSUM];
  int shifts;
  int cycle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum_head[l] = (shifts * LANES + l < NSUM) ? sums[shifts * LANES + l] : 48'd0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (update) begin
      shifts <= 0;
    end else if (sum_shift) begin
      shifts <= shifts + 1;
    end
  end

  // CHECKS
  int passed;
  int failed;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: got %0h, expected %0h (cycle %0d)", what, got, want, cycle);
      end
    end
  endtask

  task automatic check_params(input string what, input logic [7:0][23:0] got, input logic [23:0] want [8]);
    for (int k = 0; k < 8; k++) begin
      check($sformatf("%s[%0d]", what, k), 64'(got[k]), 64'(want[k]));
    end
  endtask

  // STIMULUS
  int fd;
  int status;
  int cmd;
  int lanes_file;
  int upd_cycles;
  int solve_cycles;
  logic [23:0] words [24];
  logic [23:0] want_p [8];
  logic [31:0] damp;
  logic [15:0] stop;
  logic [47:0] chi_in;
  logic [47:0] want_chi;
  int want_acc;
  int want_conv;
  int want_sing;
  int start;
  int shift_count;
  string path;

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    shifts = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    cfg = '0;
    init = 1'b0;
    update = 1'b0;
    solve_pulse = 1'b0;
    chi = '0;
    for (int n = 0; n < NSUM; n++) begin
      sums[n] = '0;
    end
    if (!$value$plusargs("cases=%s", path)) begin
      path = ".";
    end
    fd = $fopen({path, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", path);
    end
    status = $fscanf(fd, "%d %d %d\n", lanes_file, upd_cycles, solve_cycles);
    if (lanes_file != LANES) begin
      $fatal(1, "stimulus is for LANES=%0d, bench has %0d", lanes_file, LANES);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    cmd = 0;
    while (cmd != 9) begin
      status = $fscanf(fd, "%d", cmd);
      if (status != 1) begin
        $fatal(1, "stimulus ends without the end command");
      end
      repeat ($urandom_range(3)) @(negedge clk);
      case (cmd)
        0: begin
          for (int n = 0; n < 24; n++) begin
            status = $fscanf(fd, "%h", words[n]);
          end
          status = $fscanf(fd, "%h %h", damp, stop);
          for (int k = 0; k < 8; k++) begin
            cfg.p_init[k] = words[k];
            cfg.p_min[k] = words[8 + k];
            cfg.p_max[k] = words[16 + k];
          end
          cfg.damp_start = damp;
          cfg.stop_thresh = stop;
        end
        1: begin
          for (int k = 0; k < 8; k++) begin
            status = $fscanf(fd, "%h", want_p[k]);
          end
          init = 1'b1;
          @(negedge clk);
          init = 1'b0;
          check_params("init p_cur", p_cur, want_p);
        end
        2: begin
          status = $fscanf(fd, "%h", chi_in);
          for (int n = 0; n < NSUM; n++) begin
            status = $fscanf(fd, "%h", sums[n]);
          end
          status = $fscanf(fd, "%d %d %h", want_acc, want_conv, want_chi);
          for (int k = 0; k < 8; k++) begin
            status = $fscanf(fd, "%h", want_p[k]);
          end
          chi = chi_in;
          update = 1'b1;
          start = cycle;
          shift_count = 0;
          @(negedge clk);
          update = 1'b0;
          while (!upd_done && cycle - start < 1000) begin
            if (sum_shift) begin
              shift_count++;
            end
            @(negedge clk);
          end
          check("update cycles", 64'(cycle - start), 64'(upd_cycles));
          check("sum_shift pulses", 64'(shift_count), 64'(CHAIN - 1));
          check("upd_accepted", 64'(upd_accepted), 64'(want_acc));
          check("upd_converged", 64'(upd_converged), 64'(want_conv));
          check("chi_acc", 64'(chi_acc), 64'(want_chi));
          check_params("p_acc", p_acc, want_p);
          @(negedge clk);
          check("upd_done width", 64'(upd_done), 64'd0);
        end
        3: begin
          status = $fscanf(fd, "%d", want_sing);
          for (int k = 0; k < 8; k++) begin
            status = $fscanf(fd, "%h", want_p[k]);
          end
          solve_pulse = 1'b1;
          start = cycle;
          @(negedge clk);
          solve_pulse = 1'b0;
          while (!solve_done && cycle - start < 1000) begin
            @(negedge clk);
          end
          check("solve cycles", 64'(cycle - start), 64'(solve_cycles));
          check("solve_singular", 64'(solve_singular), 64'(want_sing));
          check_params("p_cur", p_cur, want_p);
          @(negedge clk);
          check("solve_done width", 64'(solve_done), 64'd0);
        end
        default: begin
        end
      endcase
    end
    $fclose(fd);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver bench failed");
    end
    $finish;
  end

endmodule
