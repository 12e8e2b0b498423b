`timescale 1ns/1ps

module tb_races #(
  parameter int LANES = 2
);
  import mei_pkg::*;

  localparam real CORE_PERIOD = 8.333;
  localparam real REG_PERIOD = 40.0;
  // A request raised at an anchor edge plus less than 0.8 of a core cycle is
  // carried out in cycle 11 after that edge: req_level rises at the second
  // clk_reg edge (60 ns), then come the two synchronizer flops, the history
  // flop and the accept flops.
  localparam int ACCESS_DELAY = 11;
  localparam real EARLY_PHASE = 0.05;     // of a core cycle after the anchor edge
  localparam int POLL_LIMIT = 600;
  // From a word's transfer into an idle accumulator to its demodulation's
  // start (wave_ready after the last bank write) and to tile_done.
  localparam int START_AFTER_WORD = 6;
  localparam int DONE_AFTER_WORD = START_AFTER_WORD + 2057;

  // PORTS
  logic clk_core;
  logic rst_core_n;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic [1:0] pix_state;
  logic [2:0] pix_wave;
  logic pix_sof;
  logic res_valid;
  logic [127:0] res_params;
  logic [31:0] res_info;
  logic clk_reg;
  logic rst_reg_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  rainier_mei #(
    .LANES(LANES)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_state(pix_state),
    .pix_wave(pix_wave),
    .pix_sof(pix_sof),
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
  longint core_cycle = 0;                 // rising edges of clk_core so far
  bit reg_hold = 1'b0;
  bit reg_parked = 1'b0;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // clk_reg can be parked high and released at a chosen point of a core
  // cycle, which places its next fall, and a request raised there. The
  // clocks are asynchronous, so a stretched clk_reg period is a legal input.
  initial begin
    clk_reg = 1'b0;
    #(3.1);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      if (reg_hold) begin
        reg_parked = 1'b1;
        wait (!reg_hold);
        reg_parked = 1'b0;
      end
      clk_reg = 1'b0;
    end
  end

  // FAILURES
  string sweep;
  string try_name;
  int try_failures [string];              // by kind: port, probe, bench
  int sweep_tries [string];
  int sweep_failures [string];            // by "sweep kind"
  string sweep_failed [string];           // failed tries by "sweep kind"
  string sweep_outcomes [string];         // tries by "sweep outcome"
  string sweeps [$];

  function automatic void fail(input string kind, input string text);
    if (!try_failures.exists(kind)) begin
      try_failures[kind] = 0;
    end
    try_failures[kind]++;
    $display("  FAIL %s %s, %s: %s", sweep, try_name, kind, text);
  endfunction

  function automatic void begin_try(input string name);
    try_name = name;
    try_failures.delete();
    if (!sweep_tries.exists(sweep)) begin
      sweep_tries[sweep] = 0;
      sweeps.push_back(sweep);
    end
    sweep_tries[sweep]++;
  endfunction

  function automatic void end_try(input string outcome, input string notes);
    string key;
    string kinds;
    kinds = "";
    foreach (try_failures[kind]) begin
      key = {sweep, " ", kind};
      if (!sweep_failures.exists(key)) begin
        sweep_failures[key] = 0;
        sweep_failed[key] = "";
      end
      sweep_failures[key]++;
      sweep_failed[key] = {sweep_failed[key], " ", try_name};
      kinds = {kinds, " ", kind};
    end
    key = {sweep, " ", outcome};
    if (!sweep_outcomes.exists(key)) begin
      sweep_outcomes[key] = "";
    end
    sweep_outcomes[key] = {sweep_outcomes[key], " ", try_name};
    $display("%s lanes %0d %s: %s, %s%s", sweep, LANES, try_name, outcome, notes,
             kinds == "" ? "" : {", FAILED:", kinds});
  endfunction

  function automatic int failures_of(input string name, input string kind);
    string key;
    key = {name, " ", kind};
    return sweep_failures.exists(key) ? sweep_failures[key] : 0;
  endfunction

  function automatic bit outcome_seen(input string name, input string outcome);
    return sweep_outcomes.exists({name, " ", outcome});
  endfunction

  // REGISTER HOST
  task automatic host_access(input logic we, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata);
    int waited;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    rdata = '0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) begin
      fail("port", $sformatf("no acknowledge for address 0x%02h", addr));
    end else begin
      rdata = reg_rdata;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    @(negedge clk_reg);
    host_access(1'b1, addr, data, rdata);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge clk_reg);
    host_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail("port", $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  // The front end must have seen the last acknowledge fall before clk_reg is parked.
  task automatic park_reg_clock();
    repeat (4) @(negedge clk_reg);
    reg_hold = 1'b1;
    wait (reg_parked);
  endtask

  // A write whose request rises at edge anchor plus a fraction of a core cycle.
  task automatic aligned_write(input logic [7:0] addr, input logic [31:0] data, input longint anchor,
                               input real fraction);
    logic [31:0] rdata;
    if (!reg_parked) begin
      park_reg_clock();
    end
    if (core_cycle >= anchor) begin
      fail("bench", $sformatf("anchor edge %0d already passed at %0d", anchor, core_cycle));
    end
    while (core_cycle < anchor - 1) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    #(fraction * CORE_PERIOD);
    reg_hold = 1'b0;
    wait (clk_reg === 1'b0);
    host_access(1'b1, addr, data, rdata);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while ((status & mask) !== value && polls < POLL_LIMIT);
    if ((status & mask) !== value) begin
      fail("port", $sformatf("%s: STATUS 0x%03h after %0d reads", what, status, polls));
    end
  endtask

  // PIXEL STREAM
  // A queued word is offered from its edge on (0: at once); the edge of
  // every transfer is kept.
  typedef struct packed {
    logic sof;
    logic [2:0] wave;
    logic [1:0] state;
    logic [63:0] data;
  } word_t;

  word_t stream_words [$];
  longint stream_from [$];
  longint taken_edges [$];
  bit taken_now = 1'b0;

  always @(posedge clk_core) begin
    taken_now = pix_valid === 1'b1 && pix_ready === 1'b1;
  end

  always @(negedge clk_core) begin
    if (taken_now) begin
      taken_edges.push_back(core_cycle);
      if (stream_words.size() > 0) begin
        void'(stream_words.pop_front());
        void'(stream_from.pop_front());
      end
    end
    if (stream_words.size() > 0 && core_cycle + 1 >= stream_from[0]) begin
      {pix_sof, pix_wave, pix_state, pix_data} = stream_words[0];
      pix_valid = 1'b1;
    end else begin
      pix_valid = 1'b0;
      pix_sof = 1'b0;
    end
  end

  // A timed word must be transferred exactly at its edge.
  task automatic check_taken(input int index, input longint at_edge, input string what);
    while (taken_edges.size() <= index && core_cycle < at_edge + 100) begin
      @(negedge clk_core);
    end
    if (taken_edges.size() <= index || taken_edges[index] != at_edge) begin
      fail("bench", $sformatf("%s was not transferred at edge %0d", what, at_edge));
    end
  endtask

  task automatic queue_word(input logic sof, input int wave, input logic [63:0] data, input longint from_edge);
    stream_words.push_back({sof, 3'(wave), 2'd0, data});
    stream_from.push_back(from_edge);
  endtask

  function automatic logic [63:0] pack_pixels(input int p0, input int p1, input int p2, input int p3);
    return {16'(p3), 16'(p2), 16'(p1), 16'(p0)};
  endfunction

  // RESULTS
  longint result_edges [$];
  logic [31:0] result_info [$];
  logic [127:0] result_params [$];

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && res_valid === 1'b1) begin
      result_edges.push_back(core_cycle);
      result_info.push_back(res_info);
      result_params.push_back(res_params);
    end
  end

  task automatic wait_results(input int count, input int cycles, input string what);
    int waited;
    waited = 0;
    while (result_edges.size() < count && waited < cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (result_edges.size() < count) begin
      fail("port", $sformatf("%s: %0d results after %0d cycles, expected %0d", what, result_edges.size(), cycles,
                             count));
    end
  endtask

  function automatic string result_text(input int index);
    return $sformatf("pixel %0d chi 0x%04h info 0x%08h", result_info[index][7:0], result_info[index][31:16],
                     result_info[index]);
  endfunction

  // PROBES
  // Internal events, for the report and one check of their own: the inverter
  // and the demodulator never run together.
  longint access_cycles [$];
  longint demod_starts [$];
  longint inv_starts [$];
  longint tile_dones [$];
  longint sof_takes [$];
  int overlap_cycles = 0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (dut.u_regport.access === 1'b1) begin
        access_cycles.push_back(core_cycle);
      end
      if (dut.u_demod.start === 1'b1) begin
        demod_starts.push_back(core_cycle);
      end
      if (dut.inv_busy === 1'b0 && dut.u_seq.begin_run === 1'b1) begin
        inv_starts.push_back(core_cycle);
      end
      if (dut.tile_done === 1'b1) begin
        tile_dones.push_back(core_cycle);
      end
      if (dut.u_accum.consume === 1'b1 && dut.u_accum.head.sof === 1'b1) begin
        sof_takes.push_back(core_cycle);
      end
      if (dut.inv_busy === 1'b1 && dut.demod_busy === 1'b1) begin
        overlap_cycles++;
      end
    end
  end

  // First event at or after a cycle, relative to the reference cycle.
  function automatic longint first_after(input longint events [$], input longint from_cycle,
                                         input longint reference);
    foreach (events[k]) begin
      if (events[k] >= from_cycle) begin
        return events[k] - reference;
      end
    end
    return -99999;
  endfunction

  function automatic string signed_text(input longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic void check_overlap();
    if (overlap_cycles != 0) begin
      fail("probe", $sformatf("inverter and demodulator busy together for %0d cycles", overlap_cycles));
    end
  endfunction

  function automatic logic [63:0] stokes_word(input int wave, input int pixel);
    int address;
    address = 256 * (wave % 2) + pixel;
    case (wave / 2)
      0: return dut.u_stokes_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_stokes_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_stokes_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // TRY SET-UP
  task automatic reset_block();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    stream_words.delete();
    stream_from.delete();
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    taken_edges.delete();
    result_edges.delete();
    result_info.delete();
    result_params.delete();
    access_cycles.delete();
    demod_starts.delete();
    inv_starts.delete();
    tile_dones.delete();
    sof_takes.delete();
    overlap_cycles = 0;
  endtask

  // Identity matrix, results of one iteration with every Stokes weight near one.
  task automatic configure(input logic [31:0] ctrl, input logic [31:0] window, input logic [15:0] pix_range);
    reg_write(A_DEMOD_M + 8'd0, 32'h0000_4000);
    reg_write(A_DEMOD_M + 8'd2, 32'h4000_0000);
    reg_write(A_DEMOD_M + 8'd5, 32'h0000_4000);
    reg_write(A_DEMOD_M + 8'd7, 32'h4000_0000);
    reg_write(A_DEMOD_SHIFT, 32'd14);
    reg_write(A_WINDOW, window);
    reg_write(A_WEIGHT_IQ, 32'hFFFF_FFFF);
    reg_write(A_WEIGHT_UV, 32'hFFFF_FFFF);
    reg_write(A_ITER_LIMIT, 32'd1);
    reg_write(A_PIX_RANGE, {16'd0, pix_range});
    reg_write(A_CTRL, ctrl);
    expect_read(A_STATUS, 32'h000, "idle after configuration");
  endtask

  // RACE 1: RUN AGAINST A DEMODULATION START
  // Tile words of four pixels, and the next tile's wavelength 0, whose
  // pixel 0 differs widely so that any mix shows in chi-square.
  function automatic logic [63:0] run_tile_word(input int wave);
    return pack_pixels(1500 + 1700 * wave, 1590 + 1700 * wave, 1680 + 1700 * wave, 1770 + 1700 * wave);
  endfunction

  localparam logic [63:0] NEXT_TILE_WORD = {16'd21270, 16'd21180, 16'd21090, 16'd21000};

  int run_latency = -1;                   // anchor edge of a lone aligned RUN to its result's edge
  bit sensitivity_done;

  task automatic stream_run_tile();
    logic [31:0] status;
    for (int wave = 0; wave < NWAVE; wave++) begin
      queue_word(1'b1, wave, run_tile_word(wave), 0);
    end
    wait_status(32'h00F, 32'h002, "tile ready", status);
  endtask

  // STATUS right after the second RUN gives the outcome: 0x10C refused while
  // the demodulation runs, 0x005 accepted and the demodulation waits.
  task automatic judge_second_run(input int results_before, input logic [31:0] first_info,
                                  input logic [127:0] first_params, output string outcome);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    if (status == 32'h10C) begin
      outcome = "refused";
      wait_status(32'h008, 32'h000, "demodulation after a refused RUN", status);
      if (result_edges.size() != results_before) begin
        fail("port", $sformatf("refused RUN gave %0d results", result_edges.size() - results_before));
      end
      if (!sensitivity_done) begin
        // A run on the rewritten wavelength 0 must differ, or the data could not show a mix.
        reg_write(A_CMD, 32'h1);
        wait_results(results_before + 1, 4000, "run on the next tile's wavelength 0");
        if (result_edges.size() > results_before) begin
          if (result_info[results_before] === first_info) begin
            fail("bench", $sformatf("the new wavelength 0 leaves the result unchanged: %s",
                                    result_text(results_before)));
          end else begin
            $display("  new wavelength 0 gives %s, the tile before gave chi 0x%04h", result_text(results_before),
                     first_info[31:16]);
          end
        end
        sensitivity_done = 1'b1;
      end
    end else if (status == 32'h005) begin
      outcome = "accepted";
      wait_results(results_before + 1, 4000, "second RUN");
      if (result_edges.size() > results_before) begin
        if (result_info[results_before] !== first_info || result_params[results_before] !== first_params) begin
          fail("port", $sformatf("second RUN gave %s, the words before it gave chi 0x%04h info 0x%08h",
                                 result_text(results_before), first_info[31:16], first_info));
        end
      end
      wait_status(32'h001, 32'h000, "inversion end", status);
      if (result_edges.size() != results_before + 1) begin
        fail("port", $sformatf("second RUN gave %0d results", result_edges.size() - results_before));
      end
    end else begin
      outcome = "not allowed";
      fail("port", $sformatf("STATUS 0x%03h after RUN, expected 0x10C or 0x005", status));
      if (status[ST_INV_BUSY] && status[ST_DEMOD_BUSY]) begin
        wait_results(results_before + 1, 4000, "RUN beside a demodulation");
        if (result_edges.size() > results_before) begin
          $display("  RUN beside a demodulation gave %s, the words before it gave chi 0x%04h",
                   result_text(results_before), first_info[31:16]);
          if (result_info[results_before] !== first_info) begin
            fail("port", "result from a mix of old and new Stokes words");
          end
        end
      end
    end
  endtask

  // First form: the word that completes the next tile's wavelength 0 is
  // transferred offset cycles after the RUN request rises.
  task automatic race_run_word(input int offset);
    longint anchor;
    int earlier;
    logic [31:0] first_info;
    logic [127:0] first_params;
    string outcome;
    begin_try($sformatf("word +%0d", offset));
    reset_block();
    configure(32'h4, 32'h0001_0104, 16'h0000);
    stream_run_tile();

    // calibration run on the complete tile
    park_reg_clock();
    anchor = core_cycle + 12;
    aligned_write(A_CMD, 32'h1, anchor, EARLY_PHASE);
    wait_results(1, 4000, "first RUN");
    if (result_edges.size() == 0) begin
      end_try("no result", "");
      return;
    end
    first_info = result_info[0];
    first_params = result_params[0];
    if (run_latency < 0) begin
      run_latency = int'(result_edges[0] - anchor);
    end else if (result_edges[0] - anchor != run_latency) begin
      fail("port", $sformatf("RUN to result took %0d cycles, before %0d", result_edges[0] - anchor, run_latency));
    end
    expect_read(A_STATUS, 32'h000, "idle after the first run");

    // the race
    earlier = result_edges.size();
    park_reg_clock();
    anchor = core_cycle + 12;
    queue_word(1'b1, 0, NEXT_TILE_WORD, anchor + offset);
    aligned_write(A_CMD, 32'h1, anchor, EARLY_PHASE);
    check_taken(6, anchor + offset, "the race word");
    judge_second_run(earlier, first_info, first_params, outcome);
    check_overlap();
    end_try(outcome, $sformatf("old chi 0x%04h, access +%0d, demodulation start +%0d", first_info[31:16],
                               first_after(access_cycles, anchor, anchor), first_after(demod_starts, anchor, anchor)));
  endtask

  // Second form: the next tile's wavelength 0 waits for the inversion, and a
  // second RUN is raised position cycles after the first one's anchor.
  task automatic race_run_end(input real position);
    longint anchor;
    longint second;
    longint end_cycle;
    int earlier;
    string outcome;
    begin_try($sformatf("request +%0.2f", position));
    reset_block();
    configure(32'h4, 32'h0001_0104, 16'h0000);
    stream_run_tile();
    park_reg_clock();
    anchor = core_cycle + 12;
    aligned_write(A_CMD, 32'h1, anchor, EARLY_PHASE);
    queue_word(1'b1, 0, NEXT_TILE_WORD, 0);
    second = anchor + longint'($floor(position));
    aligned_write(A_CMD, 32'h1, second, position - $floor(position));
    wait_results(1, 4000, "first RUN");
    if (result_edges.size() == 0) begin
      end_try("no result", "");
      return;
    end
    end_cycle = result_edges[0];
    if (end_cycle - anchor != run_latency) begin
      fail("port", $sformatf("RUN to result took %0d cycles, calibration %0d", end_cycle - anchor, run_latency));
    end
    earlier = 1;
    judge_second_run(earlier, result_info[0], result_params[0], outcome);
    check_overlap();
    end_try(outcome, {"access at inversion end ", signed_text(first_after(access_cycles, second, end_cycle))});
  endtask

  task automatic calibrate_run();
    longint anchor;
    begin_try("calibration");
    reset_block();
    configure(32'h4, 32'h0001_0104, 16'h0000);
    stream_run_tile();
    park_reg_clock();
    anchor = core_cycle + 12;
    aligned_write(A_CMD, 32'h1, anchor, EARLY_PHASE);
    wait_results(1, 4000, "calibration RUN");
    if (result_edges.size() > 0) begin
      run_latency = int'(result_edges[0] - anchor);
    end
    end_try("measured", $sformatf("result %0d cycles after the RUN anchor", run_latency));
  endtask

  // RACE 2: WINDOW WRITE AGAINST A TILE'S FIRST WORD
  // Frames of two words, eight pixels with values unique to wavelength and
  // column. Pixels 3 and 4 are inverted: a 4-wide window leaves pixel 4 empty.
  function automatic int window_pixel(input int wave, input int column);
    return 9000 - 1300 * wave + 211 * column;
  endfunction

  function automatic logic [63:0] window_word(input int wave, input int word);
    return pack_pixels(window_pixel(wave, 4 * word), window_pixel(wave, 4 * word + 1), window_pixel(wave, 4 * word + 2),
                       window_pixel(wave, 4 * word + 3));
  endfunction

  localparam logic [31:0] WINDOW_4 = 32'h0001_0104;
  localparam logic [31:0] WINDOW_8 = 32'h0001_0108;

  logic [31:0] reference_info [2][2];     // [8 wide][pixel 3, 4]
  logic [127:0] reference_params [2][2];

  task automatic invert_window_tile(output bit complete);
    logic [31:0] status;
    wait_status(32'h00E, 32'h002, "tile ready", status);
    reg_write(A_CMD, 32'h1);
    wait_results(2, 8000, "pixels 3 and 4");
    wait_status(32'h001, 32'h000, "inversion end", status);
    complete = result_edges.size() == 2;
    if (result_edges.size() != 2) begin
      fail("port", $sformatf("%0d results for pixels 3 and 4", result_edges.size()));
    end
  endtask

  // Width with which each wavelength's Stokes I was written: 4, 8, or 0 for neither.
  function automatic string stokes_widths(output bit [5:0] width8, output bit [5:0] neither);
    string text;
    bit fits4;
    bit fits8;
    logic [15:0] value;
    logic [63:0] word;
    text = "";
    for (int wave = 0; wave < NWAVE; wave++) begin
      fits4 = 1'b1;
      fits8 = 1'b1;
      for (int pixel = 0; pixel < 8; pixel++) begin
        word = stokes_word(wave, pixel);
        value = word[15:0];
        fits8 &= value == 16'(window_pixel(wave, pixel));
        fits4 &= value == ((pixel < 4) ? 16'(window_pixel(wave, pixel)) : 16'd0);
      end
      width8[wave] = fits8;
      neither[wave] = !fits4 && !fits8;
      text = {text, fits8 ? "8" : (fits4 ? "4" : "?")};
    end
    return text;
  endfunction

  task automatic window_reference(input bit wide);
    bit complete;
    begin_try(wide ? "reference 8" : "reference 4");
    reset_block();
    configure(32'h4, wide ? WINDOW_8 : WINDOW_4, 16'h0403);
    for (int wave = 0; wave < NWAVE; wave++) begin
      queue_word(1'b1, wave, window_word(wave, 0), 0);
      queue_word(1'b0, wave, window_word(wave, 1), 0);
    end
    invert_window_tile(complete);
    if (complete) begin
      for (int k = 0; k < 2; k++) begin
        reference_info[wide][k] = result_info[k];
        reference_params[wide][k] = result_params[k];
        if (result_info[k][7:0] != 8'(3 + k)) begin
          fail("port", $sformatf("result %0d is for pixel %0d", k, result_info[k][7:0]));
        end
      end
    end
    end_try("measured", complete ? $sformatf("pixel 3 chi 0x%04h, pixel 4 chi 0x%04h", result_info[0][31:16],
                                             result_info[1][31:16]) : "");
  endtask

  task automatic race_window(input bit widen, input int offset);
    longint anchor;
    logic [31:0] old_window;
    logic [31:0] new_window;
    logic [31:0] status;
    logic [31:0] window;
    bit refused;
    bit wide;
    bit complete;
    bit [5:0] width8;
    bit [5:0] neither;
    string widths;
    string outcome;
    old_window = widen ? WINDOW_4 : WINDOW_8;
    new_window = widen ? WINDOW_8 : WINDOW_4;
    begin_try($sformatf("first word +%0d", offset));
    reset_block();
    configure(32'h4, old_window, 16'h0403);
    park_reg_clock();
    anchor = core_cycle + 12;
    for (int wave = 0; wave < NWAVE; wave++) begin
      queue_word(1'b1, wave, window_word(wave, 0), wave == 0 ? anchor + offset : 0);
      queue_word(1'b0, wave, window_word(wave, 1), 0);
    end
    aligned_write(A_WINDOW, new_window, anchor, EARLY_PHASE);
    check_taken(0, anchor + offset, "the first word");
    reg_read(A_STATUS, status);
    reg_read(A_WINDOW, window);
    refused = status[ST_REFUSED];
    outcome = refused ? "refused" : "accepted";
    if (window !== (refused ? old_window : new_window)) begin
      fail("port", $sformatf("REFUSED %0d but WINDOW reads 0x%08h", refused, window));
    end
    wide = (refused ? old_window : new_window) == WINDOW_8;
    invert_window_tile(complete);
    if (complete) begin
      for (int k = 0; k < 2; k++) begin
        if (result_info[k] !== reference_info[wide][k] || result_params[k] !== reference_params[wide][k]) begin
          fail("port", $sformatf("%s, a tile with the %0d-wide window gives chi 0x%04h info 0x%08h", result_text(k),
                                 wide ? 8 : 4, reference_info[wide][k][31:16], reference_info[wide][k]));
        end
      end
    end
    widths = stokes_widths(width8, neither);
    if (neither != '0 || width8 != (wide ? 6'b111111 : 6'b000000)) begin
      fail("probe", $sformatf("Stokes banks hold widths %s by wavelength, expected all %0d", widths, wide ? 8 : 4));
    end
    end_try(outcome, $sformatf("WINDOW 0x%08h, Stokes widths %s, chi 0x%04h 0x%04h, access +%0d, pix_sof taken +%0d",
                               window, widths, complete ? result_info[0][31:16] : 16'd0,
                               complete ? result_info[1][31:16] : 16'd0, first_after(access_cycles, anchor, anchor),
                               first_after(sof_takes, anchor, anchor)));
  endtask

  // RACE 3: PIX_RANGE WRITE AGAINST AN AUTO_RUN START
  localparam logic [15:0] RANGE_OLD = 16'h0100;
  localparam logic [15:0] RANGE_NEW = 16'h0402;

  logic [31:0] pixel_info [256];
  bit pixel_seen [256];

  function automatic logic [63:0] range_tile_word(input int wave);
    if (wave == NWAVE - 1) begin
      return pack_pixels(8500, 8900, 9300, 9700);
    end
    return pack_pixels(3000 + 1100 * wave, 3400 + 1100 * wave, 3800 + 1100 * wave, 4200 + 1100 * wave);
  endfunction

  task automatic race_range(input int offset);
    longint word_edge;
    longint anchor;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] range;
    bit refused;
    int first;
    int last;
    int polls;
    string outcome;
    string pixels;
    begin_try({"access at tile_done ", signed_text(offset)});
    reset_block();
    configure(32'h5, WINDOW_4, RANGE_OLD);
    for (int wave = 0; wave < NWAVE - 1; wave++) begin
      queue_word(1'b1, wave, range_tile_word(wave), 0);
    end
    polls = 0;
    do begin
      reg_read(A_FRAMES, data);
      polls++;
    end while (data != 32'd5 && polls < POLL_LIMIT);
    if (data != 32'd5) begin
      fail("port", $sformatf("FRAMES reads %0d", data));
    end
    wait_status(32'h00F, 32'h004, "wavelength 4 demodulated", status);

    // wavelength 5 into the idle accumulator, then the write aimed at its tile_done
    word_edge = core_cycle + 20;
    queue_word(1'b1, 5, range_tile_word(5), word_edge);
    anchor = word_edge + DONE_AFTER_WORD - ACCESS_DELAY + offset;
    aligned_write(A_PIX_RANGE, {16'd0, RANGE_NEW}, anchor, EARLY_PHASE);
    check_taken(5, word_edge, "wavelength 5");
    reg_read(A_STATUS, status);
    reg_read(A_PIX_RANGE, range);
    refused = status[ST_REFUSED];
    outcome = refused ? "refused" : "accepted";
    if (range !== {16'd0, refused ? RANGE_OLD : RANGE_NEW}) begin
      fail("port", $sformatf("REFUSED %0d but PIX_RANGE reads 0x%08h", refused, range));
    end
    wait_status(32'h001, 32'h000, "inversion end", status);

    first = refused ? int'(RANGE_OLD[7:0]) : int'(RANGE_NEW[7:0]);
    last = refused ? int'(RANGE_OLD[15:8]) : int'(RANGE_NEW[15:8]);
    pixels = "";
    foreach (result_info[k]) begin
      pixels = {pixels, $sformatf(" %0d", result_info[k][7:0])};
    end
    if (result_info.size() != last - first + 1) begin
      fail("port", $sformatf("results for pixels%s, expected %0d to %0d", pixels, first, last));
    end else begin
      foreach (result_info[k]) begin
        if (result_info[k][7:0] != 8'(first + k)) begin
          fail("port", $sformatf("results for pixels%s, expected %0d to %0d", pixels, first, last));
          break;
        end
      end
    end
    // the same pixel gives the same result in every try
    foreach (result_info[k]) begin
      if (!pixel_seen[result_info[k][7:0]]) begin
        pixel_seen[result_info[k][7:0]] = 1'b1;
        pixel_info[result_info[k][7:0]] = result_info[k];
      end else if (pixel_info[result_info[k][7:0]] !== result_info[k]) begin
        fail("port", $sformatf("%s, an earlier try gave info 0x%08h", result_text(k),
                               pixel_info[result_info[k][7:0]]));
      end
    end
    end_try(outcome, $sformatf("PIX_RANGE 0x%04h, pixels%s, access at tile_done %s", range[15:0], pixels,
                               signed_text(first_after(access_cycles, anchor, tile_dones.size() > 0 ? tile_dones[0] : 0))));
  endtask

  // RACE 4: WINDOW WRITE BETWEEN BACK-TO-BACK TILES
  // Tile A has one-word frames and tile B the two-word frames of race 2, so
  // both give the race 2 results with the 4-wide window. pix_valid stays high
  // from tile A's wavelength 5 on, and B's first pix_sof word waits at the
  // head of the input buffer while that wavelength is demodulated.
  bit window_references_done = 1'b0;
  longint tiles_done_after = -1;          // wavelength 5's transfer to tile A's tile_done
  longint tiles_take_after = -1;          // tile A's tile_done to the take of B's first word
  bit tiles_reached_done;
  bit tiles_reached_take;

  task automatic stream_tile_pair(output longint word_edge);
    logic [31:0] data;
    logic [31:0] status;
    int polls;
    for (int wave = 0; wave < NWAVE - 1; wave++) begin
      queue_word(1'b1, wave, window_word(wave, 0), 0);
    end
    polls = 0;
    do begin
      reg_read(A_FRAMES, data);
      polls++;
    end while (data != 32'd5 && polls < POLL_LIMIT);
    if (data != 32'd5) begin
      fail("port", $sformatf("FRAMES reads %0d", data));
    end
    wait_status(32'h00F, 32'h004, "wavelength 4 of tile A demodulated", status);

    word_edge = core_cycle + 20;
    queue_word(1'b1, NWAVE - 1, window_word(NWAVE - 1, 0), word_edge);
    for (int wave = 0; wave < NWAVE; wave++) begin
      queue_word(1'b1, wave, window_word(wave, 0), 0);
      queue_word(1'b0, wave, window_word(wave, 1), 0);
    end
  endtask

  // Results of pixels 3 and 4 against the race 2 reference of one width.
  function automatic bit matches_reference(input bit wide);
    for (int k = 0; k < 2; k++) begin
      if (result_info[k] !== reference_info[wide][k] || result_params[k] !== reference_params[wide][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // measure: the reference try, without the write, that gives the cycles
  // at which the sweep aims.
  task automatic race_tiles(input bit measure, input int offset);
    longint word_edge;
    longint anchor;
    longint done_cycle;
    longint take_after;
    longint access;
    logic [31:0] polled;
    logic [31:0] status;
    logic [31:0] window;
    logic [31:0] frames;
    bit refused;
    bit complete;
    bit [5:0] width8;
    bit [5:0] neither;
    string widths;
    string parse;
    string outcome;
    begin_try(measure ? "reference cycles" : {"access at tile_done ", signed_text(offset)});
    reset_block();
    configure(32'h4, WINDOW_4, 16'h0403);
    stream_tile_pair(word_edge);
    anchor = word_edge + tiles_done_after - ACCESS_DELAY + offset;
    if (!measure) begin
      aligned_write(A_WINDOW, WINDOW_8, anchor, EARLY_PHASE);
    end
    check_taken(5, word_edge, "wavelength 5 of tile A");

    // cycles of tile_done and of B's first take
    while (core_cycle < word_edge + 3000 && (tile_dones.size() == 0 || sof_takes[$] < tile_dones[0])) begin
      @(negedge clk_core);
    end
    done_cycle = tile_dones.size() > 0 ? tile_dones[0] : -1;
    take_after = first_after(sof_takes, done_cycle, done_cycle);
    if (done_cycle < 0 || take_after < 0) begin
      fail("bench", "no tile_done, or no pix_sof word taken after it");
    end else if (measure) begin
      tiles_done_after = done_cycle - word_edge;
      tiles_take_after = take_after;
    end else if (done_cycle - word_edge != tiles_done_after || take_after != tiles_take_after) begin
      fail("probe", $sformatf("tile_done +%0d after wavelength 5 and B's first word taken %s after it, reference +%0d and %s",
                              done_cycle - word_edge, signed_text(take_after), tiles_done_after,
                              signed_text(tiles_take_after)));
    end
    access = measure ? 0 : first_after(access_cycles, anchor, done_cycle);
    if (!measure) begin
      if (access != offset) begin
        fail("bench", $sformatf("access at tile_done %s, aimed at %s", signed_text(access), signed_text(offset)));
      end
      tiles_reached_done |= access == 0;
      tiles_reached_take |= access == tiles_take_after;
    end

    // B's wavelength 0 waits for the RUN of tile A, so B is still in its first frame
    reg_read(A_STATUS, polled);
    reg_read(A_WINDOW, window);
    reg_read(A_FRAMES, frames);
    refused = polled[ST_REFUSED];
    outcome = measure ? "measured" : (refused ? "refused" : "accepted");
    if (!measure && !refused) begin
      fail("port", $sformatf("WINDOW write accepted, STATUS 0x%03h", polled));
    end
    if (window !== WINDOW_4) begin
      fail("port", $sformatf("WINDOW reads 0x%08h, expected 0x%08h", window, WINDOW_4));
    end
    if (polled[ST_ACC_BUSY] !== 1'b1) begin
      fail("port", $sformatf("ACC_BUSY reads 0 in tile B's first frame, STATUS 0x%03h", polled));
    end
    if (frames !== 32'd7) begin
      fail("port", $sformatf("FRAMES reads %0d in tile B's first frame, expected 7", frames));
    end

    // tile A
    reg_write(A_CMD, 32'h1);
    wait_results(2, 8000, "tile A");
    wait_status(32'h001, 32'h000, "tile A inversion end", status);
    if (result_edges.size() != 2) begin
      fail("port", $sformatf("%0d results for pixels 3 and 4 of tile A", result_edges.size()));
    end else if (!matches_reference(1'b0)) begin
      fail("port", $sformatf("tile A gives %s and %s, the 4-wide window chi 0x%04h and 0x%04h", result_text(0),
                             result_text(1), reference_info[0][0][31:16], reference_info[0][1][31:16]));
    end

    // tile B, parsed with one window or two
    result_edges.delete();
    result_info.delete();
    result_params.delete();
    invert_window_tile(complete);
    parse = "no results";
    if (complete) begin
      parse = matches_reference(1'b0) ? "4 wide" : (matches_reference(1'b1) ? "8 wide" : "neither width alone");
      if (!matches_reference(1'b0)) begin
        fail("port", $sformatf("tile B is parsed %s: %s, %s, the 4-wide window chi 0x%04h and 0x%04h", parse,
                               result_text(0), result_text(1), reference_info[0][0][31:16],
                               reference_info[0][1][31:16]));
      end
    end
    widths = stokes_widths(width8, neither);
    if (neither != '0 || width8 != 6'b000000) begin
      fail("probe", $sformatf("Stokes banks of tile B hold widths %s by wavelength, expected all 4", widths));
    end
    check_overlap();
    end_try(outcome, $sformatf("STATUS 0x%03h, WINDOW 0x%08h, FRAMES %0d, tile B %s, Stokes widths %s, %s%s",
                               polled, window, frames, parse, widths,
                               measure ? $sformatf("tile_done +%0d after wavelength 5, ", tiles_done_after) :
                                         $sformatf("access at tile_done %s, ", signed_text(access)),
                               $sformatf("B's first word taken %s", signed_text(take_after))));
  endtask

  // RACE 5: AUTO_RUN SET ACROSS A TILE'S END
  // Tile A has the race 3 words and tile B the race 1 words, so the two give
  // different results. B follows A's wavelength 5 in the stream, and its
  // wavelength 0 waits at the head of the input buffer while A is inverted
  // or waits for RUN.
  localparam logic [15:0] RANGE_AUTO = 16'h0101;

  bit auto_seen = 1'b0;
  logic [31:0] auto_info [2];             // first try's results of tiles A and B
  longint auto_boundary = 99999;          // first access that leaves TILE_READY set

  task automatic race_auto(input int offset);
    longint word_edge;
    longint anchor;
    longint done_cycle;
    longint access;
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] data;
    logic [31:0] ctrl;
    bit inverted;
    int polls;
    string outcome;
    begin_try({"access at tile_done ", signed_text(offset)});
    reset_block();
    configure(32'h4, WINDOW_4, RANGE_AUTO);
    for (int wave = 0; wave < NWAVE - 1; wave++) begin
      queue_word(1'b1, wave, range_tile_word(wave), 0);
    end
    polls = 0;
    do begin
      reg_read(A_FRAMES, data);
      polls++;
    end while (data != 32'd5 && polls < POLL_LIMIT);
    if (data != 32'd5) begin
      fail("port", $sformatf("FRAMES reads %0d", data));
    end
    wait_status(32'h00F, 32'h004, "wavelength 4 demodulated", status);

    // tile A's wavelength 5, tile B behind it, the write aimed at A's tile_done
    word_edge = core_cycle + 20;
    queue_word(1'b1, NWAVE - 1, range_tile_word(NWAVE - 1), word_edge);
    for (int wave = 0; wave < NWAVE; wave++) begin
      queue_word(1'b1, wave, run_tile_word(wave), 0);
    end
    anchor = word_edge + DONE_AFTER_WORD - ACCESS_DELAY + offset;
    aligned_write(A_CTRL, 32'h5, anchor, EARLY_PHASE);
    check_taken(5, word_edge, "wavelength 5 of tile A");
    while (tile_dones.size() == 0 && core_cycle < word_edge + 3000) begin
      @(negedge clk_core);
    end
    done_cycle = tile_dones.size() > 0 ? tile_dones[0] : -1;
    access = first_after(access_cycles, anchor, done_cycle);
    if (done_cycle < 0) begin
      fail("bench", "no tile_done for tile A");
    end else if (access != offset) begin
      fail("bench", $sformatf("access at tile_done %s, aimed at %s", signed_text(access), signed_text(offset)));
    end

    // tile A: inverted by AUTO_RUN, or held with TILE_READY set
    reg_read(A_STATUS, status);
    reg_read(A_CTRL, ctrl);
    if (ctrl !== 32'h5) begin
      fail("port", $sformatf("CTRL reads 0x%08h, expected 0x00000005", ctrl));
    end
    inverted = status[ST_INV_BUSY];
    if (status[1:0] == 2'b01) begin
      outcome = "inverted";
    end else if (status[1:0] == 2'b10) begin
      outcome = "waiting";
    end else begin
      outcome = "not allowed";
      fail("port", $sformatf("STATUS 0x%03h after tile A's end, expected INV_BUSY or TILE_READY alone", status));
    end
    if (inverted != (access < 0)) begin
      fail("port", $sformatf("tile A %s with the access at tile_done %s", inverted ? "inverted" : "not inverted",
                             signed_text(access)));
    end
    if (!inverted) begin
      if (status[1:0] == 2'b10 && access < auto_boundary) begin
        auto_boundary = access;
      end
      repeat (200) @(negedge clk_core);
      reg_read(A_STATUS, later);
      if (later[1:0] != 2'b10 || result_edges.size() != 0) begin
        fail("port", $sformatf("tile A does not wait for RUN: STATUS 0x%03h, %0d results", later,
                               result_edges.size()));
      end
      reg_write(A_CMD, 32'h1);
    end
    wait_results(1, 8000, "tile A");
    wait_status(32'h001, 32'h000, "tile A inversion end", later);
    if (later[ST_TILE_READY] !== 1'b0) begin
      fail("port", $sformatf("TILE_READY set after tile A's inversion, STATUS 0x%03h", later));
    end
    if (!inverted && (inv_starts.size() == 0 || inv_starts[0] <= done_cycle)) begin
      fail("probe", "tile A's inversion started before RUN");
    end else if (inverted && (inv_starts.size() == 0 || inv_starts[0] != done_cycle)) begin
      fail("probe", "AUTO_RUN did not start tile A's inversion at its tile_done");
    end

    // tile B, inverted by AUTO_RUN without RUN
    wait_results(2, 20000, "tile B");
    wait_status(32'h001, 32'h000, "tile B inversion end", later);
    if (later[3:0] !== 4'b0000) begin
      fail("port", $sformatf("STATUS 0x%03h after tile B's inversion, expected idle with TILE_READY clear", later));
    end
    if (tile_dones.size() != 2 || inv_starts.size() != 2 || inv_starts[1] != tile_dones[1]) begin
      fail("probe", $sformatf("%0d tile_done and %0d inversion starts, tile B's not at its tile_done",
                              tile_dones.size(), inv_starts.size()));
    end
    if (result_edges.size() != 2) begin
      fail("port", $sformatf("%0d results for tiles A and B, expected one each", result_edges.size()));
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (result_info[k][7:0] != RANGE_AUTO[7:0]) begin
          fail("port", $sformatf("tile %s gives %s, expected pixel %0d", k == 0 ? "A" : "B", result_text(k),
                                 RANGE_AUTO[7:0]));
        end
      end
      if (!auto_seen) begin
        auto_info = '{result_info[0], result_info[1]};
        auto_seen = 1'b1;
        if (result_info[0] === result_info[1]) begin
          fail("bench", "tiles A and B give the same result");
        end
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (result_info[k] !== auto_info[k]) begin
            fail("port", $sformatf("tile %s gives %s, an earlier try gave info 0x%08h", k == 0 ? "A" : "B",
                                   result_text(k), auto_info[k]));
          end
        end
      end
    end
    check_overlap();
    end_try(outcome, $sformatf("STATUS 0x%03h after tile A's end, chi 0x%04h 0x%04h, access at tile_done %s", status,
                               result_info.size() > 0 ? result_info[0][31:16] : 16'd0,
                               result_info.size() > 1 ? result_info[1][31:16] : 16'd0, signed_text(access)));
  endtask

  // SWEEPS
  function automatic bit is_setup(input string name);
    return name.len() > 6 && name.substr(name.len() - 6, name.len() - 1) == " setup";
  endfunction

  // Sweep of a "sweep outcome" or "sweep kind" key: the longest name that
  // starts it, because race4 starts race4 setup.
  function automatic bit owns_key(input string name, input string key);
    foreach (sweeps[k]) begin
      if (sweeps[k].len() > name.len() && key.len() > sweeps[k].len()
          && key.substr(0, sweeps[k].len()) == {sweeps[k], " "}) begin
        return 1'b0;
      end
    end
    return key.len() > name.len() && key.substr(0, name.len()) == {name, " "};
  endfunction

  function automatic bit selected(input string list, input string name);
    for (int k = 0; k + name.len() <= list.len(); k++) begin
      if (list.substr(k, k + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string races;
    int bad;
    string reasons;
    string key;
    if (!$value$plusargs("races=%s", races)) begin
      races = "1a,1b,2,3,4,5";
    end
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_state = '0;
    pix_wave = '0;
    pix_sof = 1'b0;
    for (int k = 0; k < 256; k++) begin
      pixel_seen[k] = 1'b0;
    end

    if (selected(races, "1a")) begin
      sweep = "race1a";
      sensitivity_done = 1'b0;
      for (int offset = 2; offset <= 14; offset++) begin
        race_run_word(offset);
      end
    end

    if (selected(races, "1b")) begin
      sweep = "race1b";
      sensitivity_done = 1'b0;
      if (run_latency < 0) begin
        calibrate_run();
      end
      // Two clk_reg periods in half-cycle steps round the request that is
      // carried out in the first cycle after the inversion ends.
      for (int step = 0; step < 20; step++) begin
        race_run_end(real'(run_latency - ACCESS_DELAY - 5) + EARLY_PHASE + 0.5 * step);
      end
    end

    if (selected(races, "2")) begin
      sweep = "race2 setup";
      window_reference(1'b0);
      window_reference(1'b1);
      if (reference_info[0][1] === reference_info[1][1]) begin
        fail("bench", "pixel 4 gives one result for both widths");
      end
      window_references_done = 1'b1;
      sweep = "race2 4to8";
      for (int offset = 5; offset <= 40; offset++) begin
        race_window(1'b1, offset);
      end
      sweep = "race2 8to4";
      for (int offset = 5; offset <= 40; offset++) begin
        race_window(1'b0, offset);
      end
    end

    if (selected(races, "3")) begin
      sweep = "race3";
      for (int offset = -8; offset <= 8; offset++) begin
        race_range(offset);
      end
    end

    if (selected(races, "4")) begin
      sweep = "race4 setup";
      if (!window_references_done) begin
        window_reference(1'b0);
        window_reference(1'b1);
        window_references_done = 1'b1;
      end
      if (reference_info[0][1] === reference_info[1][1]) begin
        begin_try("reference widths");
        fail("bench", "pixel 4 gives one result for both widths");
        end_try("measured", "");
      end
      race_tiles(1'b1, 0);
      tiles_reached_done = 1'b0;
      tiles_reached_take = 1'b0;
      sweep = "race4";
      if (tiles_done_after < 0 || tiles_take_after < 0 || tiles_take_after > 40) begin
        begin_try("reference cycles");
        fail("bench", $sformatf("reference: tile_done +%0d, B's first word taken +%0d", tiles_done_after,
                                tiles_take_after));
        end_try("not run", "");
      end else begin
        for (int offset = -10; offset <= tiles_take_after + 10; offset++) begin
          race_tiles(1'b0, offset);
        end
      end
    end

    if (selected(races, "5")) begin
      sweep = "race5";
      for (int offset = -8; offset <= 8; offset++) begin
        race_auto(offset);
      end
    end

    // SUMMARY
    bad = 0;
    reasons = "";
    foreach (sweeps[k]) begin
      string name;
      int port;
      int probe;
      int bench;
      bit crossed;
      name = sweeps[k];
      port = failures_of(name, "port");
      probe = failures_of(name, "probe");
      bench = failures_of(name, "bench");
      crossed = (outcome_seen(name, "refused") && outcome_seen(name, "accepted"))
             || (outcome_seen(name, "inverted") && outcome_seen(name, "waiting"));
      $display("SUMMARY %s lanes=%0d tries=%0d port=%0d probe=%0d bench=%0d crossed=%0d", name, LANES,
               sweep_tries[name], port, probe, bench, crossed);
      if (name == "race5") begin
        $display("  boundary: %s", auto_boundary == 99999 ? "no access left TILE_READY set" :
                 $sformatf("access at tile_done %s is the first that leaves TILE_READY set",
                           signed_text(auto_boundary)));
      end
      foreach (sweep_outcomes[outcome]) begin
        if (owns_key(name, outcome)) begin
          $display("  %s:%s", outcome.substr(name.len() + 1, outcome.len() - 1), sweep_outcomes[outcome]);
        end
      end
      foreach (sweep_failed[failed_key]) begin
        if (owns_key(name, failed_key)) begin
          $display("  failed, %s:%s", failed_key.substr(name.len() + 1, failed_key.len() - 1),
                   sweep_failed[failed_key]);
        end
      end
      if (port + probe + bench != 0) begin
        bad++;
        reasons = {reasons, $sformatf(" %s (%0d port, %0d probe, %0d bench)", name, port, probe, bench)};
      end
      // A sweep that failed at the ports has reached the race. Every write
      // of race 4 is to be refused, so there its accesses must have met
      // tile_done and the take of B's first word.
      if (name == "race4") begin
        if (!(tiles_reached_done && tiles_reached_take) && port == 0) begin
          bad++;
          reasons = {reasons, $sformatf(" %s: sweep did not reach the race", name)};
        end
      end else if (!is_setup(name) && !crossed && port == 0) begin
        bad++;
        reasons = {reasons, $sformatf(" %s: sweep did not reach the race", name)};
      end
    end
    if (sweeps.size() == 0) begin
      bad++;
      reasons = " no sweep selected";
    end
    if (bad == 0) begin
      $display("LANES %0d RACES PASS", LANES);
    end else begin
      $display("LANES %0d RACES FAIL:%s", LANES, reasons);
    end
    $finish;
  end

  initial begin
    #(80ms);
    $display("LANES %0d RACES FAIL: watchdog in %s %s", LANES, sweep, try_name);
    $finish;
  end

endmodule
