// Bench of the sequencer and result register with fixed-latency unit stand-ins.
`timescale 1ns/1ps

module pulse_after #(
  parameter int N = 2
) (
  input  logic clk,
  input  logic trigger,
  output logic done
);

  logic [N-1:0] delay = '0;

  always @(posedge clk) begin
    delay <= {delay[N-2:0], trigger};
  end

  assign done = delay[N-1];

endmodule

module tb_seq;
  import mei_pkg::*;

  // Stand-in latencies, counted from the cycle of the request pulse.
  localparam int FIRST = 57;
  localparam int DONE = 590;
  localparam int UPDATE = 14;
  localparam int SOLVE = 150;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #(4.1665) clk = ~clk;
    end
  end

  cfg_t cfg = '0;
  logic run = 1'b0;
  logic clear_flags = 1'b0;
  logic tile_done = 1'b0;
  logic inv_busy;
  logic tile_ready;
  logic singular;
  logic [15:0] jrow_latency;
  logic [15:0] iter_cycles;
  logic [8:0] pix_done;
  logic synth_start;
  logic [7:0] pixel;
  logic pass_start;
  logic first_row;
  logic pass_done;
  logic solver_init;
  logic solver_update;
  logic solver_solve;
  logic upd_done;
  logic upd_converged = 1'b0;
  logic solve_done;
  logic solve_singular = 1'b0;
  logic load_valid;
  logic load_ready;
  logic [15:0] load_status;
  logic [7:0][23:0] p_acc = '0;
  logic [47:0] chi_acc = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_params;
  logic [31:0] res_info;

  mei_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .run(run),
    .clear_flags(clear_flags),
    .tile_done(tile_done),
    .inv_busy(inv_busy),
    .tile_ready(tile_ready),
    .singular(singular),
    .jrow_latency(jrow_latency),
    .iter_cycles(iter_cycles),
    .pix_done(pix_done),
    .synth_start(synth_start),
    .pixel(pixel),
    .pass_start(pass_start),
    .first_row(first_row),
    .pass_done(pass_done),
    .solver_init(solver_init),
    .solver_update(solver_update),
    .solver_solve(solver_solve),
    .upd_done(upd_done),
    .upd_converged(upd_converged),
    .solve_done(solve_done),
    .solve_singular(solve_singular),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_status(load_status)
  );

  mei_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early_n(1'b1),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_status(load_status),
    .p_acc(p_acc),
    .chi_acc(chi_acc),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_params(res_params),
    .res_info(res_info)
  );

  // UNIT STAND-INS
  pulse_after #(.N(FIRST)) u_first (.clk(clk), .trigger(pass_start), .done(first_row));
  pulse_after #(.N(DONE)) u_done (.clk(clk), .trigger(pass_start), .done(pass_done));
  pulse_after #(.N(UPDATE)) u_update (.clk(clk), .trigger(solver_update), .done(upd_done));
  pulse_after #(.N(SOLVE)) u_solve (.clk(clk), .trigger(solver_solve), .done(solve_done));

  // Per pixel: the pass that converges (0 for never) and which solves are singular.
  int converge_at [256];
  logic [31:0] singular_solves [256];
  int passes = 0;
  int solves = 0;

  always @(posedge clk) begin
    if (solver_init) begin
      passes = 0;
      solves = 0;
    end
    if (pass_start) begin
      passes++;
    end
    if (solver_solve) begin
      solves++;
    end
    if (u_update.delay[UPDATE - 2]) begin
      upd_converged <= passes == converge_at[pixel];
      p_acc <= {8{8'(pixel), 8'(passes), 8'hA5}};
      chi_acc <= 48'(pixel) << passes;
    end
    if (u_solve.delay[SOLVE - 2]) begin
      solve_singular <= singular_solves[pixel][solves - 1];
    end
  end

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

  // HANDSHAKE ORDER
  logic last_pass_done = 1'b0;
  logic last_upd_done = 1'b0;
  logic last_solve_done = 1'b0;
  logic last_init = 1'b0;
  logic last_load = 1'b0;
  logic last_busy = 1'b0;
  int order_errors = 0;

  always @(posedge clk) begin
    if (solver_update && !last_pass_done) begin
      order_errors++;
    end
    if (solver_solve && !last_upd_done && !last_solve_done) begin
      order_errors++;
    end
    if (synth_start && !(last_init || last_solve_done)) begin
      order_errors++;
    end
    if (synth_start != pass_start) begin
      order_errors++;
    end
    if (solver_init && last_busy && !last_load) begin
      order_errors++;
    end
    last_pass_done <= pass_done;
    last_upd_done <= upd_done;
    last_solve_done <= solve_done;
    last_init <= solver_init;
    last_load <= load_valid & load_ready;
    last_busy <= inv_busy;
  end

  // EXPECTED PIXEL OUTCOME
  typedef struct {
    int iterations;
    bit at_limit;
    bit had_singular;
    bit converged;
    int last_iteration;
  } outcome_t;

  function automatic outcome_t expected_outcome(input int pix, input int limit);
    outcome_t o;
    int pass_count;
    int solve_count;
    int since_start;
    o = '{default: 0};
    o.iterations = 1;
    pass_count = 1;
    solve_count = 0;
    since_start = DONE + 1 + UPDATE + 1;
    forever begin
      if (pass_count == converge_at[pix]) begin
        o.converged = 1'b1;
        return o;
      end
      if (o.iterations >= limit) begin
        o.at_limit = 1'b1;
        return o;
      end
      forever begin
        solve_count++;
        since_start += SOLVE + 1;
        o.iterations++;
        if (singular_solves[pix][solve_count - 1]) begin
          o.had_singular = 1'b1;
          if (o.iterations >= limit) begin
            o.at_limit = 1'b1;
            return o;
          end
        end else begin
          break;
        end
      end
      o.last_iteration = since_start;
      since_start = DONE + 1 + UPDATE + 1;
      pass_count++;
    end
  endfunction

  // RESULT MONITOR
  int results = 0;
  int expected_pixel = 0;
  int limit_now = 1;
  int iteration_pairs = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      outcome_t o;
      o = expected_outcome(expected_pixel, limit_now);
      results++;
      check(res_info[7:0] == 8'(expected_pixel), $sformatf("result %0d pixel %0d, expected %0d", results, res_info[7:0], expected_pixel));
      check(res_info[12:8] == 5'(o.iterations), $sformatf("pixel %0d iterations %0d, expected %0d", expected_pixel, res_info[12:8], o.iterations));
      check(res_info[15:13] == {o.at_limit, o.had_singular, o.converged}, $sformatf("pixel %0d flags %b", expected_pixel, res_info[15:13]));
      check(jrow_latency == 16'(FIRST), $sformatf("pixel %0d first-row latency %0d", expected_pixel, jrow_latency));
      if (o.last_iteration != 0) begin
        iteration_pairs++;
        check(iter_cycles == 16'(o.last_iteration), $sformatf("pixel %0d iteration cycles %0d, expected %0d", expected_pixel, iter_cycles, o.last_iteration));
      end
      expected_pixel++;
    end
  end

  task automatic cycles(input int n);
    repeat (n) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while ((inv_busy || res_valid) && guard < 2000000);
    check(guard < 2000000, "inversion ends");
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  initial begin
    for (int p = 0; p < 256; p++) begin
      converge_at[p] = $urandom_range(0, 6);
      singular_solves[p] = $urandom() & $urandom();
    end
    cycles(5);
    rst_n <= 1'b1;
    cycles(5);

    // PIXEL RANGE ON RUN
    cfg.pix_first <= 8'd3;
    cfg.pix_last <= 8'd12;
    cfg.iter_limit <= 5'd6;
    limit_now = 6;
    expected_pixel = 3;
    fork
      begin
        for (int i = 0; i < 40000; i++) begin
          @(posedge clk);
          res_ready <= ($urandom_range(0, 3) == 0);
        end
        res_ready <= 1'b1;
      end
      begin
        pulse(run);
        wait_idle();
      end
    join
    check(results == 10 && pix_done == 9'd10, $sformatf("pixels 3 to 12 give 10 results (%0d, PIX_DONE %0d)", results, pix_done));

    // ITERATION LIMIT AND AUTO_RUN
    cfg.auto_run <= 1'b1;
    for (int p = 20; p < 26; p++) begin
      converge_at[p] = 0;
      singular_solves[p] = (p == 21) ? 32'h0000_0FF0 : 32'd0;
    end
    cfg.pix_first <= 8'd20;
    cfg.pix_last <= 8'd21;
    cfg.iter_limit <= 5'd25;
    limit_now = 20;
    expected_pixel = 20;
    results = 0;
    pulse(tile_done);
    cycles(2);
    check(inv_busy && !tile_ready, "AUTO_RUN starts on the end of a tile");
    wait_idle();
    check(results == 2, "limit above 20 runs 20 iterations");

    cfg.auto_run <= 1'b0;
    pulse(tile_done);
    cycles(2);
    check(!inv_busy && tile_ready, "tile end without AUTO_RUN sets TILE_READY only");
    cfg.pix_first <= 8'd25;
    cfg.pix_last <= 8'd24;
    cfg.iter_limit <= 5'd0;
    limit_now = 1;
    expected_pixel = 25;
    results = 0;
    pulse(run);
    cycles(2);
    check(!tile_ready, "RUN clears TILE_READY");
    wait_idle();
    check(results == 1 && pix_done == 9'd1, "PIX_LAST below PIX_FIRST runs one pixel, limit 0 runs one iteration");

    // STICKY SINGULAR
    check(singular, "SINGULAR set after a singular solve");
    pulse(clear_flags);
    cycles(1);
    check(!singular, "CLEAR_FLAGS clears SINGULAR");

    check(order_errors == 0, $sformatf("handshake order (%0d errors)", order_errors));
    check(iteration_pairs > 5, "iteration figure checked");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer bench failed");
    end
    $finish;
  end

  initial begin
    #(50ms);
    $fatal(1, "watchdog");
  end

endmodule
