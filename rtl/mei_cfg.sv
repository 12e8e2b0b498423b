// Triplicated configuration, register decode, read data and refusal rules.
module mei_cfg #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic access,
  input  logic access_we,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [2:0] copy_we,
  output logic [31:0] access_rdata,

  output mei_pkg::cfg_t cfg,
  output logic run,
  output logic clear_flags,
  output logic clear_frames,
  output logic shift_we,
  output logic [15:0] shift_wdata,
  input  logic [31:0] shift_rdata,
  input  logic shift_pending,
  input  logic [31:0] frames_taken,
  output logic tbl_we,
  output logic [8:0] tbl_waddr,
  output logic [63:0] tbl_wdata,

  input  logic inv_busy,
  input  logic tile_ready,
  input  logic acc_busy,
  input  logic demod_busy,
  input  logic auto_start,                // AUTO_RUN starts an inversion in this cycle
  input  logic sof_take,                  // a pix_sof word is taken in this cycle
  input  logic clearing,
  input  logic singular,
  input  logic [15:0] jrow_latency,
  input  logic [15:0] iter_cycles,
  input  logic [8:0] pix_done
);

  import mei_pkg::*;

  cfg_t copy_a;
  cfg_t copy_b;
  cfg_t copy_c;
  cfg_t voted;
  cfg_t written;
  logic write;
  logic inv_group;
  logic acc_group;
  logic refuse_reg;
  logic refuse_run;
  logic refused;
  logic cfg_write;
  logic refused_flag;
  logic [8:0] table_ptr;
  logic table_armed;                      // TABLE_PTR written since the core reset
  logic [31:0] table_lo;
  logic [31:0] status;

  // Widths of the five field groups of a copy
  localparam int W_CONTROL = 3 + 6 + 6 + 8 + 6 + 16 * 16 + 8 + 8;
  localparam int W_SYNTHESIS = NWAVE * VW + 2 * VW;
  localparam int W_SOLVER = 4 * 16 + 5 + 32 + 16;
  localparam int W_START = NPAR * VW;
  localparam int W_RANGE = 2 * NPAR * VW;

  logic hit_control;
  logic disagree_control;
  logic disagree_synthesis;
  logic disagree_solver;
  logic disagree_start;
  logic disagree_range;
  logic hit_synthesis;
  logic hit_solver;
  logic hit_start;
  logic hit_range;
  logic [W_CONTROL-1:0] written_control;
  logic [W_CONTROL-1:0] voted_control;
  logic [W_SYNTHESIS-1:0] written_synthesis;
  logic [W_SYNTHESIS-1:0] voted_synthesis;
  logic [W_SOLVER-1:0] written_solver;
  logic [W_SOLVER-1:0] voted_solver;
  logic [W_START-1:0] written_start;
  logic [W_START-1:0] voted_start;
  logic [W_RANGE-1:0] written_range;
  logic [W_RANGE-1:0] voted_range;
  logic [W_CONTROL-1:0] control_q [3];
  logic [W_SYNTHESIS-1:0] synthesis_q [3];
  logic [W_SOLVER-1:0] solver_q [3];
  logic [W_START-1:0] start_q [3];
  logic [W_RANGE-1:0] range_q [3];

  // VOTE
  assign voted = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign cfg = voted;

  // DECODE AND REFUSAL
  assign write = access & access_we;
  assign inv_group = (access_addr >= A_WAVE_X) & (access_addr <= A_P_MAX + 8'd7);
  assign acc_group = (access_addr >= A_WINDOW) & (access_addr <= A_DEMOD_M + 8'd7);
  // The bank clear after a core reset reads no configuration, so it refuses nothing.
  // A TABLE_HI write that waited out a core reset would land on entry 0, so
  // table entries are refused until the pointer has been written again.
  // The busy flags are registers that rise one cycle after the start that
  // sets them, so a write in the cycle that the inverter starts by itself
  // (AUTO_RUN) or that a tile's first pix_sof word is taken is refused too;
  // otherwise the new value would meet a start made with the old one.
  assign refuse_reg = (inv_group & (inv_busy | auto_start)) | (acc_group & (acc_busy | sof_take) & ~clearing)
                    | ((access_addr == A_TABLE_HI) & ~table_armed);
  // A run must not read the Stokes banks while a demodulation writes them.
  // In the cycle that RUN is accepted the demodulator does not start.
  assign refuse_run = (access_addr == A_CMD) & access_wdata[0] & (inv_busy | demod_busy);
  assign refused = access_we & (refuse_reg | refuse_run);

  // NEW FIELD VALUE
  always_comb begin
    written = voted;
    if (access_addr == A_CTRL) begin
      written.auto_run = access_wdata[0];
      written.shift_wait = access_wdata[1];
      written.stream_en = access_wdata[2];
    end
    if (access_addr == A_WINDOW) begin
      written.win_width = access_wdata[5:0];
      written.win_height = access_wdata[13:8];
      written.frames_per_wave = access_wdata[23:16];
    end
    if (access_addr == A_DEMOD_SHIFT) begin
      written.demod_shift = access_wdata[5:0];
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 2; c++) begin
        if (access_addr == A_DEMOD_M + 8'(2 * r + c)) begin
          written.demod_m[r][2 * c] = access_wdata[15:0];
          written.demod_m[r][2 * c + 1] = access_wdata[31:16];
        end
      end
    end
    for (int w = 0; w < NWAVE; w++) begin
      if (access_addr == A_WAVE_X + 8'(w)) begin
        written.wave_x[w] = access_wdata[23:0];
      end
    end
    if (access_addr == A_LINE_KB) begin
      written.line_kb = access_wdata[23:0];
    end
    if (access_addr == A_LINE_KV) begin
      written.line_kv = access_wdata[23:0];
    end
    if (access_addr == A_WEIGHT_IQ) begin
      written.weight[0] = access_wdata[15:0];
      written.weight[1] = access_wdata[31:16];
    end
    if (access_addr == A_WEIGHT_UV) begin
      written.weight[2] = access_wdata[15:0];
      written.weight[3] = access_wdata[31:16];
    end
    if (access_addr == A_ITER_LIMIT) begin
      written.iter_limit = access_wdata[4:0];
    end
    if (access_addr == A_DAMP_START) begin
      written.damp_start = access_wdata;
    end
    if (access_addr == A_STOP_THRESH) begin
      written.stop_thresh = access_wdata[15:0];
    end
    if (access_addr == A_PIX_RANGE) begin
      written.pix_first = access_wdata[7:0];
      written.pix_last = access_wdata[15:8];
    end
    for (int k = 0; k < NPAR; k++) begin
      if (access_addr == A_P_INIT + 8'(k)) begin
        written.p_init[k] = access_wdata[23:0];
      end
      if (access_addr == A_P_MIN + 8'(k)) begin
        written.p_min[k] = access_wdata[23:0];
      end
      if (access_addr == A_P_MAX + 8'(k)) begin
        written.p_max[k] = access_wdata[23:0];
      end
    end
  end

  // CONFIGURATION COPIES
  // Each copy is kept in five groups of fields, each behind a clock gate of
  // its own (mei_cfg_copy), so no gate clocks two copies. A group of a copy
  // loads the written value when its own strobe writes the group, and the
  // voted value while the three copies of the group disagree, so an upset in
  // one copy lasts one cycle. The three copies must stay separate flops.
  assign cfg_write = ~refused;

  // Which group an address writes
  assign hit_control = (access_addr == A_CTRL) | (access_addr == A_WINDOW) | (access_addr == A_DEMOD_SHIFT)
                     | ((access_addr >= A_DEMOD_M) & (access_addr <= A_DEMOD_M + 8'd7)) | (access_addr == A_PIX_RANGE);
  assign hit_synthesis = ((access_addr >= A_WAVE_X) & (access_addr <= A_WAVE_X + 8'(NWAVE - 1)))
                       | (access_addr == A_LINE_KB) | (access_addr == A_LINE_KV);
  assign hit_solver = (access_addr == A_WEIGHT_IQ) | (access_addr == A_WEIGHT_UV) | (access_addr == A_ITER_LIMIT)
                    | (access_addr == A_DAMP_START) | (access_addr == A_STOP_THRESH);
  assign hit_start = (access_addr >= A_P_INIT) & (access_addr <= A_P_INIT + 8'(NPAR - 1));
  assign hit_range = (access_addr >= A_P_MIN) & (access_addr <= A_P_MAX + 8'(NPAR - 1));

  // Fields of each group, in record order
  assign written_control = {written.auto_run, written.shift_wait, written.stream_en, written.win_width, written.win_height,
                            written.frames_per_wave, written.demod_shift, written.demod_m, written.pix_first, written.pix_last};
  assign voted_control = {voted.auto_run, voted.shift_wait, voted.stream_en, voted.win_width, voted.win_height,
                          voted.frames_per_wave, voted.demod_shift, voted.demod_m, voted.pix_first, voted.pix_last};
  assign written_synthesis = {written.wave_x, written.line_kb, written.line_kv};
  assign voted_synthesis = {voted.wave_x, voted.line_kb, voted.line_kv};
  assign written_solver = {written.weight, written.iter_limit, written.damp_start, written.stop_thresh};
  assign voted_solver = {voted.weight, voted.iter_limit, voted.damp_start, voted.stop_thresh};
  assign written_start = written.p_init;
  assign voted_start = voted.p_init;
  assign written_range = {written.p_min, written.p_max};
  assign voted_range = {voted.p_min, voted.p_max};

  // Groups whose copies disagree; every copy of such a group reloads the vote
  assign disagree_control = |((control_q[0] ^ control_q[1]) | (control_q[1] ^ control_q[2]));
  assign disagree_synthesis = |((synthesis_q[0] ^ synthesis_q[1]) | (synthesis_q[1] ^ synthesis_q[2]));
  assign disagree_solver = |((solver_q[0] ^ solver_q[1]) | (solver_q[1] ^ solver_q[2]));
  assign disagree_start = |((start_q[0] ^ start_q[1]) | (start_q[1] ^ start_q[2]));
  assign disagree_range = |((range_q[0] ^ range_q[1]) | (range_q[1] ^ range_q[2]));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    mei_cfg_copy #(
      .WIDTH(W_CONTROL)
    ) u_control (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .open(copy_we[k] & hit_control),
      .repair(disagree_control),
      .accept(cfg_write),
      .written(written_control),
      .voted(voted_control),
      .q(control_q[k])
    );

    mei_cfg_copy #(
      .WIDTH(W_SYNTHESIS)
    ) u_synthesis (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .open(copy_we[k] & hit_synthesis),
      .repair(disagree_synthesis),
      .accept(cfg_write),
      .written(written_synthesis),
      .voted(voted_synthesis),
      .q(synthesis_q[k])
    );

    mei_cfg_copy #(
      .WIDTH(W_SOLVER)
    ) u_solver (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .open(copy_we[k] & hit_solver),
      .repair(disagree_solver),
      .accept(cfg_write),
      .written(written_solver),
      .voted(voted_solver),
      .q(solver_q[k])
    );

    mei_cfg_copy #(
      .WIDTH(W_START)
    ) u_start (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .open(copy_we[k] & hit_start),
      .repair(disagree_start),
      .accept(cfg_write),
      .written(written_start),
      .voted(voted_start),
      .q(start_q[k])
    );

    mei_cfg_copy #(
      .WIDTH(W_RANGE)
    ) u_range (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .open(copy_we[k] & hit_range),
      .repair(disagree_range),
      .accept(cfg_write),
      .written(written_range),
      .voted(voted_range),
      .q(range_q[k])
    );
  end

  // Each copy as a record, for the vote
  always_comb begin
    copy_a = '0;
    {copy_a.auto_run, copy_a.shift_wait, copy_a.stream_en, copy_a.win_width, copy_a.win_height,
     copy_a.frames_per_wave, copy_a.demod_shift, copy_a.demod_m, copy_a.pix_first, copy_a.pix_last} = control_q[0];
    {copy_a.wave_x, copy_a.line_kb, copy_a.line_kv} = synthesis_q[0];
    {copy_a.weight, copy_a.iter_limit, copy_a.damp_start, copy_a.stop_thresh} = solver_q[0];
    copy_a.p_init = start_q[0];
    {copy_a.p_min, copy_a.p_max} = range_q[0];
  end

  always_comb begin
    copy_b = '0;
    {copy_b.auto_run, copy_b.shift_wait, copy_b.stream_en, copy_b.win_width, copy_b.win_height,
     copy_b.frames_per_wave, copy_b.demod_shift, copy_b.demod_m, copy_b.pix_first, copy_b.pix_last} = control_q[1];
    {copy_b.wave_x, copy_b.line_kb, copy_b.line_kv} = synthesis_q[1];
    {copy_b.weight, copy_b.iter_limit, copy_b.damp_start, copy_b.stop_thresh} = solver_q[1];
    copy_b.p_init = start_q[1];
    {copy_b.p_min, copy_b.p_max} = range_q[1];
  end

  always_comb begin
    copy_c = '0;
    {copy_c.auto_run, copy_c.shift_wait, copy_c.stream_en, copy_c.win_width, copy_c.win_height,
     copy_c.frames_per_wave, copy_c.demod_shift, copy_c.demod_m, copy_c.pix_first, copy_c.pix_last} = control_q[2];
    {copy_c.wave_x, copy_c.line_kb, copy_c.line_kv} = synthesis_q[2];
    {copy_c.weight, copy_c.iter_limit, copy_c.damp_start, copy_c.stop_thresh} = solver_q[2];
    copy_c.p_init = start_q[2];
    {copy_c.p_min, copy_c.p_max} = range_q[2];
  end

  // COMMANDS
  assign run = write & ~refused & (access_addr == A_CMD) & access_wdata[0];
  assign clear_flags = write & (access_addr == A_CMD) & access_wdata[1];
  assign clear_frames = write & (access_addr == A_CMD) & access_wdata[2];
  assign shift_we = write & (access_addr == A_SHIFT);
  assign shift_wdata = access_wdata[15:0];

  // A refusal in the same write as CLEAR_FLAGS leaves the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_flag <= 1'b0;
    end else if (write & refused) begin
      refused_flag <= 1'b1;
    end else if (clear_flags) begin
      refused_flag <= 1'b0;
    end
  end

  // TABLE ENTRY
  assign tbl_we = write & ~refused & (access_addr == A_TABLE_HI);
  assign tbl_waddr = table_ptr;
  assign tbl_wdata = {access_wdata, table_lo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ptr <= '0;
    end else if (write & ~refused & (access_addr == A_TABLE_PTR)) begin
      table_ptr <= access_wdata[8:0];
    end else if (tbl_we) begin
      table_ptr <= table_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_armed <= 1'b0;
    end else if (write & ~refused & (access_addr == A_TABLE_PTR)) begin
      table_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_lo <= '0;
    end else if (write & ~refused & (access_addr == A_TABLE_LO)) begin
      table_lo <= access_wdata;
    end
  end

  // READ DATA
  always_comb begin
    status = '0;
    status[ST_INV_BUSY] = inv_busy;
    status[ST_TILE_READY] = tile_ready;
    status[ST_ACC_BUSY] = acc_busy;
    status[ST_DEMOD_BUSY] = demod_busy;
    status[ST_SHIFT_PENDING] = shift_pending;
    status[ST_CLEARING] = clearing;
    status[ST_REFUSED] = refused_flag;
    status[ST_SINGULAR] = singular;
  end

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      A_ID: access_rdata = {ID_MAGIC, ID_VERSION, 8'(LANES)};
      A_CTRL: access_rdata = {29'd0, voted.stream_en, voted.shift_wait, voted.auto_run};
      A_STATUS: access_rdata = status;
      A_SHIFT: access_rdata = shift_rdata;
      A_FRAMES: access_rdata = frames_taken;
      A_WINDOW: access_rdata = {8'd0, voted.frames_per_wave, 2'd0, voted.win_height, 2'd0, voted.win_width};
      A_DEMOD_SHIFT: access_rdata = {26'd0, voted.demod_shift};
      A_LINE_KB: access_rdata = {8'd0, voted.line_kb};
      A_LINE_KV: access_rdata = {8'd0, voted.line_kv};
      A_WEIGHT_IQ: access_rdata = {voted.weight[1], voted.weight[0]};
      A_WEIGHT_UV: access_rdata = {voted.weight[3], voted.weight[2]};
      A_ITER_LIMIT: access_rdata = {27'd0, voted.iter_limit};
      A_DAMP_START: access_rdata = voted.damp_start;
      A_STOP_THRESH: access_rdata = {16'd0, voted.stop_thresh};
      A_PIX_RANGE: access_rdata = {16'd0, voted.pix_last, voted.pix_first};
      A_TABLE_PTR: access_rdata = {23'd0, table_ptr};
      A_TABLE_LO: access_rdata = table_lo;
      A_JROW_LAT: access_rdata = {16'd0, jrow_latency};
      A_ITER_CYC: access_rdata = {16'd0, iter_cycles};
      A_PIX_DONE: access_rdata = {23'd0, pix_done};
      default: begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 2; c++) begin
            if (access_addr == A_DEMOD_M + 8'(2 * r + c)) begin
              access_rdata = {voted.demod_m[r][2 * c + 1], voted.demod_m[r][2 * c]};
            end
          end
        end
        for (int w = 0; w < NWAVE; w++) begin
          if (access_addr == A_WAVE_X + 8'(w)) begin
            access_rdata = {8'd0, voted.wave_x[w]};
          end
        end
        for (int k = 0; k < NPAR; k++) begin
          if (access_addr == A_P_INIT + 8'(k)) begin
            access_rdata = {8'd0, voted.p_init[k]};
          end
          if (access_addr == A_P_MIN + 8'(k)) begin
            access_rdata = {8'd0, voted.p_min[k]};
          end
          if (access_addr == A_P_MAX + 8'(k)) begin
            access_rdata = {8'd0, voted.p_max[k]};
          end
        end
      end
    endcase
  end

endmodule
