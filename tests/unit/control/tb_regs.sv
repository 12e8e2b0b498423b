// Bench of the register port, the configuration and the result register.
`timescale 1ps/1ps

module tb_regs;
  import mei_pkg::*;

  localparam int LANES = 2;
  localparam int CORE_HALF = 4167;
  localparam int REG_HALF = 20000;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_n;
  logic [5:2] core_levels_n;
  logic rst_early_n;
  logic rst_reg_sync_n;

  bit core_clock_hold = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF);
      if (!core_clock_hold || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    #(7321);
    forever begin
      #(REG_HALF) clk_reg = ~clk_reg;
    end
  end

  // HOST SIDE
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // CORE SIDE
  logic access;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [2:0] copy_we;
  logic [31:0] access_rdata;
  cfg_t cfg;
  logic run;
  logic clear_flags;
  logic clear_frames;
  logic shift_we;
  logic [15:0] shift_wdata;
  logic tbl_we;
  logic [8:0] tbl_waddr;
  logic [63:0] tbl_wdata;

  logic inv_busy = 1'b0;
  logic tile_ready = 1'b0;
  logic acc_busy = 1'b0;
  logic demod_busy = 1'b0;
  logic auto_start = 1'b0;
  logic sof_take = 1'b0;
  logic clearing = 1'b0;
  logic singular = 1'b0;
  logic shift_pending = 1'b0;
  logic [31:0] shift_rdata = 32'hF10203FE;
  logic [31:0] frames_taken = 32'h00012345;
  logic [15:0] jrow_latency = 16'd57;
  logic [15:0] iter_cycles = 16'd781;
  logic [8:0] pix_done = 9'd256;

  // RESULT SIDE
  logic load_valid = 1'b0;
  logic load_ready;
  logic [15:0] load_status = '0;
  logic [7:0][23:0] p_acc = '0;
  logic [47:0] chi_acc = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_params;
  logic [31:0] res_info;

  // Both synchronizers as the top level sets them.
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

  mei_cfg #(
    .LANES(LANES)
  ) u_cfg (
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
    .run(run),
    .clear_flags(clear_flags),
    .clear_frames(clear_frames),
    .shift_we(shift_we),
    .shift_wdata(shift_wdata),
    .shift_rdata(shift_rdata),
    .shift_pending(shift_pending),
    .frames_taken(frames_taken),
    .tbl_we(tbl_we),
    .tbl_waddr(tbl_waddr),
    .tbl_wdata(tbl_wdata),
    .inv_busy(inv_busy),
    .tile_ready(tile_ready),
    .acc_busy(acc_busy),
    .demod_busy(demod_busy),
    .auto_start(auto_start),
    .sof_take(sof_take),
    .clearing(clearing),
    .singular(singular),
    .jrow_latency(jrow_latency),
    .iter_cycles(iter_cycles),
    .pix_done(pix_done)
  );

  mei_result u_result (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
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

  // CHECK COUNTS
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

  // CORE RESET STEPS
  // rst_core_n as sampled at the last rising edges, newest in bit 0. From the
  // third edge that samples the reset low until the release has passed the
  // five flops, no access may start: an access seen after edge k needs the
  // samples of edges k-2 to k-5 high.
  logic [5:0] core_samples = '0;
  int early_violations = 0;
  int resets_sampled = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n && core_samples[0]) begin
      resets_sampled++;
    end
    core_samples <= {core_samples[4:0], rst_core_n};
  end

  always @(negedge clk_core) begin
    if (access && !(&core_samples[5:2])) begin
      early_violations++;
      $display("FAIL %0t: access with the core reset sampled low %b", $time, core_samples);
    end
  end

  // PULSE MONITORS
  int access_count = 0;
  int ack_count = 0;
  int run_count = 0;
  int clear_flags_count = 0;
  int clear_frames_count = 0;
  int shift_count = 0;
  int table_count = 0;
  logic [15:0] last_shift;
  logic [8:0] last_tbl_addr;
  logic [63:0] last_tbl_data;
  int last_access_resets = 0;               // core resets sampled before the latest access
  bit last_access_early = 1'b0;             // latest access accepted at edge 1 or 2 of a reset
  logic [1:0] req_history = '0;
  int accept_violations = 0;

  // Pulses are counted at the falling edge to stay clear of the bench's own
  // processes at the rising edge.
  always @(negedge clk_core) begin
    if (access) begin
      access_count++;
      last_access_resets = resets_sampled;
      last_access_early = !(&core_samples[1:0]);
      if (req_history != 2'b11) begin
        accept_violations++;
      end
    end
    req_history = {req_history[0], u_regport.req_sync};
    if (run) begin
      run_count++;
    end
    if (clear_flags) begin
      clear_flags_count++;
    end
    if (clear_frames) begin
      clear_frames_count++;
    end
    if (shift_we) begin
      shift_count++;
      last_shift = shift_wdata;
    end
    if (tbl_we) begin
      table_count++;
      last_tbl_addr = tbl_waddr;
      last_tbl_data = tbl_wdata;
    end
  end

  // The host samples the acknowledge at the rising edge, so count it there.
  always @(posedge clk_reg) begin
    if (reg_ack) begin
      ack_count++;
    end
  end

  // EXPECTED REGISTER CONTENTS
  logic [31:0] shadow [256];
  logic [8:0] table_ptr_expected = '0;
  logic [31:0] table_lo_expected = '0;
  bit refused_expected = 1'b0;
  bit table_armed_expected = 1'b0;

  function automatic logic [31:0] write_mask(input logic [7:0] addr);
    if (addr == A_CTRL) return 32'h7;
    if (addr == A_WINDOW) return 32'h00FF3F3F;
    if (addr == A_DEMOD_SHIFT) return 32'h3F;
    if (addr >= A_DEMOD_M && addr <= A_DEMOD_M + 7) return 32'hFFFFFFFF;
    if (addr >= A_WAVE_X && addr <= A_LINE_KV) return 32'hFFFFFF;
    if (addr == A_WEIGHT_IQ || addr == A_WEIGHT_UV || addr == A_DAMP_START) return 32'hFFFFFFFF;
    if (addr == A_ITER_LIMIT) return 32'h1F;
    if (addr == A_STOP_THRESH || addr == A_PIX_RANGE) return 32'hFFFF;
    if (addr >= A_P_INIT && addr <= A_P_MAX + 7) return 32'hFFFFFF;
    return 32'h0;
  endfunction

  function automatic bit inv_guarded(input logic [7:0] addr);
    return addr >= A_WAVE_X && addr <= A_P_MAX + 7;
  endfunction

  function automatic bit acc_guarded(input logic [7:0] addr);
    return addr >= A_WINDOW && addr <= A_DEMOD_M + 7;
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    logic [31:0] status;
    status = '0;
    status[ST_INV_BUSY] = inv_busy;
    status[ST_TILE_READY] = tile_ready;
    status[ST_ACC_BUSY] = acc_busy;
    status[ST_DEMOD_BUSY] = demod_busy;
    status[ST_SHIFT_PENDING] = shift_pending;
    status[ST_CLEARING] = clearing;
    status[ST_REFUSED] = refused_expected;
    status[ST_SINGULAR] = singular;
    case (addr)
      A_ID: return {16'h4D45, 8'h01, 8'(LANES)};
      A_STATUS: return status;
      A_SHIFT: return shift_rdata;
      A_FRAMES: return frames_taken;
      A_TABLE_PTR: return {23'd0, table_ptr_expected};
      A_TABLE_LO: return table_lo_expected;
      A_JROW_LAT: return {16'd0, jrow_latency};
      A_ITER_CYC: return {16'd0, iter_cycles};
      A_PIX_DONE: return {23'd0, pix_done};
      default: return shadow[addr] & write_mask(addr);
    endcase
  endfunction

  function automatic logic [23:0] field24(input logic [7:0] addr);
    return shadow[addr][23:0];
  endfunction

  function automatic cfg_t expected_cfg();
    cfg_t c;
    c.auto_run = shadow[A_CTRL][0];
    c.shift_wait = shadow[A_CTRL][1];
    c.stream_en = shadow[A_CTRL][2];
    c.win_width = shadow[A_WINDOW][5:0];
    c.win_height = shadow[A_WINDOW][13:8];
    c.frames_per_wave = shadow[A_WINDOW][23:16];
    c.demod_shift = shadow[A_DEMOD_SHIFT][5:0];
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < 4; s++) begin
        c.demod_m[r][s] = (s % 2 == 0) ? shadow[A_DEMOD_M + 2 * r + s / 2][15:0] : shadow[A_DEMOD_M + 2 * r + s / 2][31:16];
      end
    end
    for (int w = 0; w < NWAVE; w++) begin
      c.wave_x[w] = field24(A_WAVE_X + 8'(w));
    end
    c.line_kb = field24(A_LINE_KB);
    c.line_kv = field24(A_LINE_KV);
    c.weight[0] = shadow[A_WEIGHT_IQ][15:0];
    c.weight[1] = shadow[A_WEIGHT_IQ][31:16];
    c.weight[2] = shadow[A_WEIGHT_UV][15:0];
    c.weight[3] = shadow[A_WEIGHT_UV][31:16];
    c.iter_limit = shadow[A_ITER_LIMIT][4:0];
    c.damp_start = shadow[A_DAMP_START];
    c.stop_thresh = shadow[A_STOP_THRESH][15:0];
    c.pix_first = shadow[A_PIX_RANGE][7:0];
    c.pix_last = shadow[A_PIX_RANGE][15:8];
    for (int k = 0; k < NPAR; k++) begin
      c.p_init[k] = field24(A_P_INIT + 8'(k));
      c.p_min[k] = field24(A_P_MIN + 8'(k));
      c.p_max[k] = field24(A_P_MAX + 8'(k));
    end
    return c;
  endfunction

  task automatic clear_shadow();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = '0;
    end
    table_ptr_expected = '0;
    table_lo_expected = '0;
    refused_expected = 1'b0;
    table_armed_expected = 1'b0;
  endtask

  // Expected effect of a write that the core carries out, with the levels
  // of the busy inputs held over the access.
  task automatic apply_write(input logic [7:0] addr, input logic [31:0] data);
    bit refused;
    refused = (inv_guarded(addr) && (inv_busy || auto_start))
              || (acc_guarded(addr) && (acc_busy || sof_take) && !clearing)
              || (addr == A_CMD && data[0] && (inv_busy || demod_busy))
              || (addr == A_TABLE_HI && !table_armed_expected);
    if (addr == A_CMD && data[1]) begin
      refused_expected = 1'b0;
    end
    if (refused) begin
      refused_expected = 1'b1;
    end else if (addr == A_TABLE_PTR) begin
      table_ptr_expected = data[8:0];
      table_armed_expected = 1'b1;
    end else if (addr == A_TABLE_LO) begin
      table_lo_expected = data;
    end else if (addr == A_TABLE_HI) begin
      table_ptr_expected = table_ptr_expected + 9'd1;
    end else begin
      shadow[addr] = data;
    end
  endtask

  // HOST ACCESS
  // Holds the request until the acknowledge; gives up if the front end is reset.
  task automatic host_access(input bit we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata, output bit acked);
    int cycles;
    acked = 1'b0;
    rdata = '0;
    cycles = 0;
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data;
    forever begin
      @(posedge clk_reg);
      cycles++;
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (cycles > 200) begin
        check(1'b0, $sformatf("no acknowledge for address %02h", addr));
        break;
      end
    end
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    @(posedge clk_reg);
    host_access(1'b1, addr, data, rdata, acked);
    check(acked && rdata == 32'd0, $sformatf("write %02h acknowledged with zero read data", addr));
    apply_write(addr, data);
  endtask

  task automatic reg_read_check(input logic [7:0] addr);
    logic [31:0] rdata;
    bit acked;
    @(posedge clk_reg);
    host_access(1'b0, addr, 32'd0, rdata, acked);
    check(acked && rdata == expected_read(addr), $sformatf("read %02h gave %08h, expected %08h", addr, rdata, expected_read(addr)));
  endtask

  task automatic core_cycles(input int n);
    repeat (n) begin
      @(posedge clk_core);
    end
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req <= 1'b0;
    core_cycles(20);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    clear_shadow();
    core_cycles(20);
  endtask

  // CONFIGURATION GATES
  // Rising edges of the gated clock of each field group of each copy. Only
  // a write to a group opens its three gates, once each, refused or not;
  // every other gate stays shut through the write, the read back and the
  // idle cycles between them.
  localparam int GROUPS = 5;
  int gate_edges [3][GROUPS];

  for (genvar k = 0; k < 3; k++) begin : g_gate_watch
    always @(posedge u_cfg.g_copy[k].u_control.gclk) begin
      gate_edges[k][0]++;
    end
    always @(posedge u_cfg.g_copy[k].u_synthesis.gclk) begin
      gate_edges[k][1]++;
    end
    always @(posedge u_cfg.g_copy[k].u_solver.gclk) begin
      gate_edges[k][2]++;
    end
    always @(posedge u_cfg.g_copy[k].u_start.gclk) begin
      gate_edges[k][3]++;
    end
    always @(posedge u_cfg.g_copy[k].u_range.gclk) begin
      gate_edges[k][4]++;
    end
  end

  function automatic int field_group(input logic [7:0] addr);
    if (addr == A_CTRL || addr == A_WINDOW || addr == A_DEMOD_SHIFT || addr == A_PIX_RANGE) return 0;
    if (addr >= A_DEMOD_M && addr <= A_DEMOD_M + 7) return 0;
    if (addr >= A_WAVE_X && addr <= A_LINE_KV) return 1;
    if (addr >= A_WEIGHT_IQ && addr <= A_STOP_THRESH) return 2;
    if (addr >= A_P_INIT && addr <= A_P_INIT + 7) return 3;
    if (addr >= A_P_MIN && addr <= A_P_MAX + 7) return 4;
    return -1;
  endfunction

  task automatic clear_gate_edges();
    for (int k = 0; k < 3; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        gate_edges[k][g] = 0;
      end
    end
  endtask

  task automatic check_gate_edges(input int group, input string what);
    for (int k = 0; k < 3; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        check(gate_edges[k][g] == ((g == group) ? 1 : 0),
              $sformatf("%s: gate of group %0d of copy %0d gave %0d edges", what, g, k, gate_edges[k][g]));
      end
    end
  endtask

  // RESULT REFERENCE
  function automatic logic [15:0] round_param(input logic [23:0] p);
    int value;
    int quotient;
    int remainder;
    value = $signed(p);
    quotient = value >>> 8;
    remainder = value - quotient * 256;
    if (remainder > 128 || (remainder == 128 && (quotient % 2 != 0))) begin
      quotient++;
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end
    return 16'(quotient);
  endfunction

  function automatic logic [15:0] pack_chi(input logic [47:0] chi);
    int top;
    logic [57:0] wide;
    if (chi == 0) begin
      return 16'd0;
    end
    top = 0;
    for (int b = 0; b < 48; b++) begin
      if (chi[b]) begin
        top = b;
      end
    end
    wide = {chi, 10'd0} >> top;
    return {6'(top + 1), wide[9:0]};
  endfunction

  logic [159:0] result_queue [$];
  int results_taken = 0;
  int results_loaded = 0;

  bit load_taken = 1'b0;

  always @(posedge clk_core) begin
    load_taken = load_valid && load_ready;
    if (load_valid && load_ready) begin
      logic [127:0] params;
      for (int k = 0; k < 8; k++) begin
        params[16 * k +: 16] = round_param(p_acc[k]);
      end
      result_queue.push_back({params, pack_chi(chi_acc), load_status});
      results_loaded++;
    end
    if (res_valid && res_ready) begin
      logic [159:0] expected;
      results_taken++;
      if (result_queue.size() == 0) begin
        check(1'b0, "result taken that was never loaded");
      end else begin
        expected = result_queue.pop_front();
        check({res_params, res_info} == expected, $sformatf("result %0d: got %h %h, expected %h", results_taken, res_params, res_info, expected));
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    bit acked;
    int count_before;
    int acks_before;
    int access_before;
    int resets_before;

    clear_shadow();
    core_cycles(20);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_cycles(20);

    // RESET VALUES
    for (int a = 0; a < 8'h48; a++) begin
      reg_read_check(8'(a));
    end
    check(cfg == '0, "configuration is zero after reset");

    // WRITE AND READ BACK
    for (int i = 0; i < 300; i++) begin
      logic [7:0] addr;
      addr = 8'($urandom_range(0, 8'h44));
      if (addr == A_CMD) begin
        addr = A_CTRL;
      end
      value = $urandom();
      @(posedge clk_core);
      inv_busy <= ($urandom_range(0, 3) == 0);
      acc_busy <= ($urandom_range(0, 3) == 0);
      demod_busy <= ($urandom_range(0, 3) == 0);
      auto_start <= ($urandom_range(0, 5) == 0);
      sof_take <= ($urandom_range(0, 5) == 0);
      clearing <= ($urandom_range(0, 5) == 0);
      clear_gate_edges();
      reg_write(addr, value);
      reg_read_check(addr);
      check(cfg == expected_cfg(), $sformatf("configuration after write %0d to %02h", i, addr));
      check_gate_edges(field_group(addr), $sformatf("write %0d to %02h", i, addr));
      if (i % 50 == 0) begin
        reg_read_check(A_STATUS);
      end
    end
    inv_busy <= 1'b0;
    acc_busy <= 1'b0;
    demod_busy <= 1'b0;
    auto_start <= 1'b0;
    sof_take <= 1'b0;
    clearing <= 1'b0;
    reg_read_check(A_STATUS);

    // REFUSALS AND COMMANDS
    reg_write(A_CMD, 32'h2);
    reg_read_check(A_STATUS);
    count_before = run_count;
    reg_write(A_CMD, 32'h1);
    check(run_count == count_before + 1, "RUN pulses once");
    inv_busy <= 1'b1;
    count_before = run_count;
    acks_before = clear_frames_count;
    reg_write(A_CMD, 32'h5);
    check(run_count == count_before, "refused RUN gives no pulse");
    check(clear_frames_count == acks_before + 1, "CLEAR_FRAMES acts beside a refused RUN");
    reg_read_check(A_STATUS);
    value = shadow[A_LINE_KB];
    reg_write(A_LINE_KB, 32'h00ABCDEF);
    reg_read_check(A_LINE_KB);
    check(cfg.line_kb == value[23:0], "refused LINE_KB write leaves the configuration");
    reg_write(A_CTRL, 32'h3);
    reg_read_check(A_CTRL);
    count_before = shift_count;
    reg_write(A_SHIFT, 32'h0000_F302);
    check(shift_count == count_before + 1 && last_shift == 16'hF302, "SHIFT write passes while busy");
    inv_busy <= 1'b0;
    acc_busy <= 1'b1;
    reg_write(A_WINDOW, 32'h00042010);
    reg_read_check(A_WINDOW);
    reg_write(A_ITER_LIMIT, 32'h7);
    reg_read_check(A_ITER_LIMIT);
    acc_busy <= 1'b0;
    count_before = clear_flags_count;
    reg_write(A_CMD, 32'h2);
    check(clear_flags_count == count_before + 1, "CLEAR_FLAGS pulses once");
    reg_read_check(A_STATUS);

    // START IN THE ACCESS CYCLE
    // A start that the block makes on its own refuses the group it reads,
    // although its busy flag rises only in the next cycle.
    auto_start <= 1'b1;
    value = shadow[A_PIX_RANGE];
    reg_write(A_PIX_RANGE, 32'h0000_0402);
    reg_read_check(A_PIX_RANGE);
    check(cfg.pix_first == value[7:0] && cfg.pix_last == value[15:8], "PIX_RANGE refused while AUTO_RUN starts");
    reg_read_check(A_STATUS);
    reg_write(A_WINDOW, 32'h00010108);
    reg_read_check(A_WINDOW);
    count_before = run_count;
    reg_write(A_CMD, 32'h1);
    check(run_count == count_before + 1, "RUN passes while AUTO_RUN starts");
    auto_start <= 1'b0;
    reg_write(A_CMD, 32'h2);
    sof_take <= 1'b1;
    value = shadow[A_WINDOW];
    reg_write(A_WINDOW, 32'h00010104);
    reg_read_check(A_WINDOW);
    check(cfg.win_width == value[5:0], "WINDOW refused as a pix_sof word is taken");
    reg_write(A_DEMOD_M + 8'd3, 32'h4000_0000);
    reg_read_check(A_DEMOD_M + 8'd3);
    reg_write(A_WAVE_X, 32'h0000_1234);
    reg_read_check(A_WAVE_X);
    reg_read_check(A_STATUS);
    clearing <= 1'b1;
    reg_write(A_DEMOD_SHIFT, 32'd14);
    reg_read_check(A_DEMOD_SHIFT);
    check(cfg.demod_shift == 6'd14, "DEMOD_SHIFT written during the bank clear");
    sof_take <= 1'b0;
    clearing <= 1'b0;
    reg_write(A_CMD, 32'h2);
    demod_busy <= 1'b1;
    count_before = run_count;
    reg_write(A_CMD, 32'h1);
    check(run_count == count_before, "RUN refused while DEMOD_BUSY");
    reg_read_check(A_STATUS);
    demod_busy <= 1'b0;
    reg_write(A_CMD, 32'h2);
    reg_read_check(A_STATUS);

    // TABLE ENTRIES
    reg_write(A_TABLE_PTR, 32'h1FE);
    reg_write(A_TABLE_LO, 32'h89ABCDEF);
    count_before = table_count;
    reg_write(A_TABLE_HI, 32'h01234567);
    check(table_count == count_before + 1 && last_tbl_addr == 9'h1FE && last_tbl_data == 64'h01234567_89ABCDEF, "table entry 0x1FE");
    reg_write(A_TABLE_HI, 32'h76543210);
    check(table_count == count_before + 2 && last_tbl_addr == 9'h1FF && last_tbl_data == 64'h76543210_89ABCDEF, "held low half used again");
    reg_write(A_TABLE_LO, 32'h00000011);
    reg_write(A_TABLE_HI, 32'h00000022);
    check(table_count == count_before + 3 && last_tbl_addr == 9'h000 && last_tbl_data == 64'h00000022_00000011, "pointer wraps to 0");
    reg_read_check(A_TABLE_PTR);
    reg_read_check(A_TABLE_LO);
    reg_read_check(A_TABLE_HI);
    inv_busy <= 1'b1;
    reg_write(A_TABLE_HI, 32'h00000033);
    check(table_count == count_before + 3, "table write refused while the inverter is busy");
    reg_write(A_TABLE_PTR, 32'h005);
    reg_read_check(A_TABLE_PTR);
    inv_busy <= 1'b0;
    reg_write(A_CMD, 32'h2);

    // TWO-CYCLE ACCEPTANCE
    check(accept_violations == 0, "every access follows two cycles of synchronized request");

    // CORE RESET ACROSS AN ACCESS
    // The reset starts a given number of core cycles after the request and
    // lasts two to four cycles; the access must be done exactly once.
    for (int offset = 0; offset < 64; offset++) begin
      value = 32'h00A00000 | 32'(offset);
      #(1);
      count_before = access_count;
      acks_before = ack_count;
      resets_before = resets_sampled;
      @(posedge clk_reg);
      fork
        begin
          host_access(1'b1, A_LINE_KB, value, rdata, acked);
        end
        begin
          core_cycles(offset);
          #(1 + (offset * 1297) % 8000);
          rst_core_n = 1'b0;
          core_cycles(2 + offset % 3);
          #(1 + (offset * 797) % 8000);
          rst_core_n = 1'b1;
        end
      join
      core_cycles(8);
      check(acked && ack_count == acks_before + 1, $sformatf("core reset at %0d: one acknowledge", offset));
      check(access_count == count_before + 1, $sformatf("core reset at %0d: one access, got %0d", offset, access_count - count_before));
      clear_shadow();
      // Only an access carried out after the release survives the reset.
      if (last_access_resets != resets_before && !last_access_early) begin
        shadow[A_LINE_KB] = value;
      end
      reg_read_check(A_LINE_KB);
    end

    // ACCESS IN THE FIRST CYCLE AFTER A CORE RESET
    for (int i = 0; i < 4; i++) begin
      #(1000);
      rst_core_n = 1'b0;
      core_cycles(3 + i);
      #(1000);
      rst_core_n = 1'b1;
      clear_shadow();
      @(posedge clk_reg);
      reg_write(A_WAVE_X + 8'(i), 32'h00123400 + 32'(i));
      reg_read_check(A_WAVE_X + 8'(i));
      check(cfg == expected_cfg(), "write right after a core reset");
    end

    // TABLE WRITE ACROSS A CORE RESET
    // A write accepted before the reset reaches the table. One carried out
    // after the release finds the pointer unwritten and is refused.
    for (int offset = 0; offset < 64; offset += 3) begin
      value = 32'h5A5A0000 | 32'(offset);
      reg_write(A_TABLE_PTR, 32'(offset));
      count_before = table_count;
      #(1);
      acks_before = ack_count;
      access_before = access_count;
      resets_before = resets_sampled;
      @(posedge clk_reg);
      fork
        begin
          host_access(1'b1, A_TABLE_HI, value, rdata, acked);
        end
        begin
          core_cycles(offset);
          #(1 + (offset * 1297) % 8000);
          rst_core_n = 1'b0;
          core_cycles(2);
          #(1000);
          rst_core_n = 1'b1;
        end
      join
      core_cycles(8);
      check(acked && ack_count == acks_before + 1 && access_count == access_before + 1,
            $sformatf("table write across a core reset at %0d: one access, one acknowledge", offset));
      clear_shadow();
      if (last_access_resets == resets_before || last_access_early) begin
        check(table_count == count_before + 1 && last_tbl_addr == 9'(offset) && last_tbl_data[63:32] == value,
              $sformatf("table write across a core reset at %0d: accepted before the reset and written", offset));
      end else begin
        check(table_count == count_before, $sformatf("table write across a core reset at %0d: refused after the release", offset));
        refused_expected = 1'b1;
        reg_read_check(A_STATUS);
        reg_write(A_CMD, 32'h2);
      end
    end
    clear_shadow();

    // FRONT-END RESET ACROSS AN ACCESS
    // The interrupted write may or may not take effect, never twice, and the
    // write issued in the first cycle after the release completes normally.
    for (int offset = 0; offset < 80; offset++) begin
      logic [31:0] old_value;
      value = 32'h00B00000 | 32'(offset);
      old_value = shadow[A_P_INIT];
      count_before = access_count;
      #(1);
      acks_before = ack_count;
      @(posedge clk_reg);
      fork
        begin
          host_access(1'b1, A_P_INIT, value, rdata, acked);
        end
        begin
          core_cycles(offset);
          #(1 + offset * 61);
          rst_reg_n = 1'b0;
        end
      join
      if (acked) begin
        apply_write(A_P_INIT, value);
        @(posedge clk_reg);
        rst_reg_n = 1'b0;
      end
      repeat (1 + offset % 2) begin
        @(posedge clk_reg);
      end
      #(1000);
      rst_reg_n = 1'b1;
      check(access_count - count_before <= 1, $sformatf("front-end reset at %0d: at most one access", offset));
      if (!acked) begin
        check(ack_count == acks_before, $sformatf("front-end reset at %0d: no acknowledge", offset));
        if (access_count != count_before) begin
          apply_write(A_P_INIT, value);
        end
      end
      count_before = access_count;
      @(posedge clk_reg);
      reg_write(A_P_INIT + 8'd1, value ^ 32'h00FFFF00);
      check(access_count == count_before + 1, $sformatf("front-end reset at %0d: next write done once", offset));
      reg_read_check(A_P_INIT);
      reg_read_check(A_P_INIT + 8'd1);
      check(cfg == expected_cfg(), $sformatf("front-end reset at %0d: configuration", offset));
    end

    // FRONT-END RESET WITH THE CORE CLOCK STOPPED
    // The core still holds the acknowledge of the last access when the front
    // end leaves reset; the next access must wait for it to fall.
    for (int i = 0; i < 3; i++) begin
      value = 32'h00C00000 | 32'(i);
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_we <= 1'b1;
      reg_addr <= A_WAVE_X + 8'd5;
      reg_wdata <= value;
      wait (u_regport.ack_level);
      apply_write(A_WAVE_X + 8'd5, value);
      @(negedge clk_core);
      core_clock_hold = 1'b1;
      #(5000);
      rst_reg_n = 1'b0;
      reg_req <= 1'b0;
      @(posedge clk_reg);
      #(5000);
      rst_reg_n = 1'b1;
      count_before = access_count;
      fork
        begin
          reg_write(A_WAVE_X + 8'd4, value ^ 32'h000F0F00);
        end
        begin
          repeat (8 + 2 * i) begin
            @(posedge clk_reg);
          end
          core_clock_hold = 1'b0;
        end
      join
      check(access_count == count_before + 1, "access after a front-end reset waits for the old acknowledge");
      reg_read_check(A_WAVE_X + 8'd4);
      reg_read_check(A_WAVE_X + 8'd5);
    end

    // RESULT REGISTER
    // Inputs change at the falling edge, away from the sampling edge.
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          @(negedge clk_core);
          load_valid = 1'b1;
          load_status = 16'($urandom());
          for (int k = 0; k < 8; k++) begin
            case ($urandom_range(0, 5))
              0: p_acc[k] = 24'h7FFFFF;
              1: p_acc[k] = 24'h7FFF80;
              2: p_acc[k] = 24'h800000;
              3: p_acc[k] = 24'h000180;
              default: p_acc[k] = 24'($urandom());
            endcase
          end
          case ($urandom_range(0, 4))
            0: chi_acc = 48'd0;
            1: chi_acc = 48'd1 << $urandom_range(0, 46);
            2: chi_acc = 48'h7FFF_FFFF_FFFF;
            default: chi_acc = 48'($urandom()) << $urandom_range(0, 16);
          endcase
          forever begin
            @(negedge clk_core);
            if (load_taken) begin
              break;
            end
          end
          load_valid = 1'b0;
          repeat ($urandom_range(0, 2)) begin
            @(negedge clk_core);
          end
        end
      end
      begin
        for (int i = 0; i < 3000; i++) begin
          @(negedge clk_core);
          res_ready = ($urandom_range(0, 2) != 0);
        end
      end
    join
    @(negedge clk_core);
    res_ready = 1'b1;
    core_cycles(4);
    check(results_loaded == 200 && results_taken == 200, $sformatf("200 results each taken once (loaded %0d, taken %0d)", results_loaded, results_taken));

    // RESULT REGISTER ACROSS A CORE RESET
    // Counting the first edge that samples the reset low as edge 1, a held
    // result stays through edge 2 and is gone from edge 3.
    for (int phase = 0; phase < 8; phase++) begin
      @(negedge clk_core);
      res_ready = 1'b0;
      load_valid = 1'b1;
      load_status = 16'(phase);
      forever begin
        @(negedge clk_core);
        if (load_taken) begin
          break;
        end
      end
      load_valid = 1'b0;
      @(posedge clk_core);
      #(phase == 7 ? 2 * CORE_HALF - 40 : 50 + phase * 1100);
      rst_core_n = 1'b0;
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk_core);
        @(negedge clk_core);
        check(res_valid == (edge_count < 3), $sformatf("core reset at phase %0d: res_valid %0d after edge %0d", phase, res_valid, edge_count));
      end
      core_cycles(2);
      #(1000);
      rst_core_n = 1'b1;
      result_queue.delete();
      core_cycles(8);
      check(!res_valid, $sformatf("core reset at phase %0d: result lost", phase));
    end
    check(early_violations == 0, "no access from the third edge of a core reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control register bench failed");
    end
    $finish;
  end

  initial begin
    #(400ms);
    $fatal(1, "watchdog");
  end

endmodule
