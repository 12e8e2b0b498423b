// Stokes demodulation and Milne-Eddington inversion engine, top level.
module rainier_mei #(
  parameter int LANES = 2
) (
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic pix_valid,
  output logic pix_ready,
  input  logic [63:0] pix_data,
  input  logic [1:0] pix_state,
  input  logic [2:0] pix_wave,
  input  logic pix_sof,

  output logic res_valid,
  input  logic res_ready,
  output logic [127:0] res_params,
  output logic [31:0] res_info,

  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // RESETS
  logic rst_n;
  logic [5:2] core_levels_n;
  logic rst_early_n;                      // core reset on its way: ports stop
  logic mem_idle;                         // macros held without access
  logic rst_reg_sync_n;

  // CONFIGURATION AND REGISTER ACCESS
  mei_pkg::cfg_t cfg;
  logic access;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [2:0] copy_we;
  logic [31:0] access_rdata;
  logic run;
  logic clear_flags;
  logic clear_frames;
  logic shift_we;
  logic [15:0] shift_wdata;
  logic [31:0] shift_rdata;
  logic shift_pending;
  logic [31:0] frames_taken;
  logic tbl_we;
  logic [8:0] tbl_waddr;
  logic [63:0] tbl_wdata;

  // STATUS
  logic acc_busy;
  logic clearing;
  logic demod_busy;
  logic inv_busy;
  logic tile_ready;
  logic stokes_hold;
  logic auto_start;                       // AUTO_RUN starts an inversion in this cycle
  logic inv_start;                        // an inversion starts in this cycle
  logic demod_hold;                       // the demodulator may not start
  logic sof_take;                         // a pix_sof word is taken in this cycle
  logic singular;
  logic [15:0] jrow_latency;
  logic [15:0] iter_cycles;
  logic [8:0] pix_done;

  // ACCUMULATOR TO DEMODULATOR
  logic tile_done;
  logic wave_ready;
  logic [2:0] wave_index;
  logic wave_taken;
  logic dm_rd_en;
  logic [1:0] dm_bank;
  logic [7:0] dm_addr;
  logic [31:0] dm_rd_data;
  logic dm_clr_en;
  logic [1:0] dm_clr_bank;
  logic [7:0] dm_clr_addr;

  // ACCUMULATOR BANKS
  logic [3:0] bk_rd_en;
  logic [3:0][7:0] bk_rd_addr;
  logic [3:0][31:0] bk_rd_data;
  logic [3:0] bk_wr_en;
  logic [3:0][7:0] bk_wr_addr;
  logic [3:0][31:0] bk_wr_data;

  // STOKES BANKS
  logic st_rd_en;
  logic [2:0] st_rd_wave;
  logic [7:0] st_rd_pix;
  logic [63:0] st_rd_data;
  logic [2:0] sb_men;
  logic [2:0] sb_wen;
  logic [2:0] sb_ren;
  logic [2:0][8:0] sb_addr;
  logic [2:0][63:0] sb_din;
  logic [2:0][63:0] sb_dout;

  // TABLE
  logic tbl_men;
  logic tbl_wen;
  logic tbl_ren;
  logic [8:0] tbl_addr;
  logic [63:0] tbl_din;
  logic [63:0] tbl_dout;

  // SYNTHESIZER, BUILDER AND SOLVER
  logic synth_start;
  logic [7:0] pixel;
  logic row_valid;
  logic row_ready;
  logic [1:0] row_stokes;
  logic row_last;
  logic [23:0] row_res;
  logic [7:0][23:0] row_jac;
  logic pass_start;
  logic first_row;
  logic pass_done;
  logic [LANES-1:0][47:0] sum_head;
  logic sum_shift;
  logic [47:0] chi;
  logic solver_init;
  logic solver_update;
  logic solver_solve;
  logic upd_done;
  logic upd_converged;
  logic solve_done;
  logic solve_singular;
  logic [7:0][23:0] p_cur;
  logic [7:0][23:0] p_acc;
  logic [47:0] chi_acc;

  // RESULT LOAD
  logic load_valid;
  logic load_ready;
  logic [15:0] load_status;

  // The core reset reaches the flops three cycles after it has stopped the
  // ports and new register accesses, and one cycle after it has disabled
  // the macros, so that no macro pin changes while its macro is enabled.
  mei_reset_sync #(
    .STAGES(5),
    .SYNC_ASSERT(1'b1)
  ) u_rst_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .level_n(core_levels_n),
    .rst_out_n(rst_n)
  );

  // Each step holds until the reset itself is released, however few edges
  // sampled the reset low.
  assign rst_early_n = &core_levels_n[5:2];
  assign mem_idle = scan_en | ~(&core_levels_n[5:4]);

  mei_reset_sync u_rst_reg_sync (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .level_n(),
    .rst_out_n(rst_reg_sync_n)
  );

  // Scan insertion rewires the chain outputs.
  assign scan_out = '0;

  // REGISTER PORT AND CONFIGURATION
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
    .scan_en(scan_en),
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

  // ACCUMULATOR AND BANKS
  mei_accum u_accum (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_state(pix_state),
    .pix_wave(pix_wave),
    .pix_sof(pix_sof),
    .shift_we(shift_we),
    .shift_wdata(shift_wdata),
    .shift_rdata(shift_rdata),
    .shift_pending(shift_pending),
    .clear_frames(clear_frames),
    .frames_taken(frames_taken),
    .acc_busy(acc_busy),
    .sof_take(sof_take),
    .clearing(clearing),
    .tile_done(tile_done),
    .wave_ready(wave_ready),
    .wave_index(wave_index),
    .wave_taken(wave_taken),
    .dm_rd_en(dm_rd_en),
    .dm_bank(dm_bank),
    .dm_addr(dm_addr),
    .dm_rd_data(dm_rd_data),
    .dm_clr_en(dm_clr_en),
    .dm_clr_bank(dm_clr_bank),
    .dm_clr_addr(dm_clr_addr),
    .bk_rd_en(bk_rd_en),
    .bk_rd_addr(bk_rd_addr),
    .bk_rd_data(bk_rd_data),
    .bk_wr_en(bk_wr_en),
    .bk_wr_addr(bk_wr_addr),
    .bk_wr_data(bk_wr_data)
  );

  mei_sram_2p256x32 u_acc_bank0 (
    .clk(clk_core),
    .idle(mem_idle),
    .rd_en(bk_rd_en[0]),
    .rd_addr(bk_rd_addr[0]),
    .rd_data(bk_rd_data[0]),
    .wr_en(bk_wr_en[0]),
    .wr_addr(bk_wr_addr[0]),
    .wr_data(bk_wr_data[0])
  );

  mei_sram_2p256x32 u_acc_bank1 (
    .clk(clk_core),
    .idle(mem_idle),
    .rd_en(bk_rd_en[1]),
    .rd_addr(bk_rd_addr[1]),
    .rd_data(bk_rd_data[1]),
    .wr_en(bk_wr_en[1]),
    .wr_addr(bk_wr_addr[1]),
    .wr_data(bk_wr_data[1])
  );

  mei_sram_2p256x32 u_acc_bank2 (
    .clk(clk_core),
    .idle(mem_idle),
    .rd_en(bk_rd_en[2]),
    .rd_addr(bk_rd_addr[2]),
    .rd_data(bk_rd_data[2]),
    .wr_en(bk_wr_en[2]),
    .wr_addr(bk_wr_addr[2]),
    .wr_data(bk_wr_data[2])
  );

  mei_sram_2p256x32 u_acc_bank3 (
    .clk(clk_core),
    .idle(mem_idle),
    .rd_en(bk_rd_en[3]),
    .rd_addr(bk_rd_addr[3]),
    .rd_data(bk_rd_data[3]),
    .wr_en(bk_wr_en[3]),
    .wr_addr(bk_wr_addr[3]),
    .wr_data(bk_wr_data[3])
  );

  // DEMODULATOR AND STOKES BANKS
  // The demodulator writes the Stokes banks only while the inverter neither
  // runs nor starts: in the cycle that RUN is accepted it waits, and the
  // inversion runs first. AUTO_RUN starts an inversion only in the cycle of
  // tile_done, while the demodulator is still busy.
  assign inv_start = run | auto_start;
  assign demod_hold = stokes_hold | inv_start;

  mei_demod u_demod (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .wave_ready(wave_ready),
    .wave_index(wave_index),
    .wave_taken(wave_taken),
    .dm_rd_en(dm_rd_en),
    .dm_bank(dm_bank),
    .dm_addr(dm_addr),
    .dm_rd_data(dm_rd_data),
    .dm_clr_en(dm_clr_en),
    .dm_clr_bank(dm_clr_bank),
    .dm_clr_addr(dm_clr_addr),
    .inv_busy(demod_hold),
    .demod_busy(demod_busy),
    .tile_done(tile_done),
    .st_rd_en(st_rd_en),
    .st_rd_wave(st_rd_wave),
    .st_rd_pix(st_rd_pix),
    .st_rd_data(st_rd_data),
    .sb_men(sb_men),
    .sb_wen(sb_wen),
    .sb_ren(sb_ren),
    .sb_addr(sb_addr),
    .sb_din(sb_din),
    .sb_dout(sb_dout)
  );

  mei_sram_1p512x64 u_stokes_bank0 (
    .clk(clk_core),
    .idle(mem_idle),
    .men(sb_men[0]),
    .wen(sb_wen[0]),
    .ren(sb_ren[0]),
    .addr(sb_addr[0]),
    .din(sb_din[0]),
    .dout(sb_dout[0])
  );

  mei_sram_1p512x64 u_stokes_bank1 (
    .clk(clk_core),
    .idle(mem_idle),
    .men(sb_men[1]),
    .wen(sb_wen[1]),
    .ren(sb_ren[1]),
    .addr(sb_addr[1]),
    .din(sb_din[1]),
    .dout(sb_dout[1])
  );

  mei_sram_1p512x64 u_stokes_bank2 (
    .clk(clk_core),
    .idle(mem_idle),
    .men(sb_men[2]),
    .wen(sb_wen[2]),
    .ren(sb_ren[2]),
    .addr(sb_addr[2]),
    .din(sb_din[2]),
    .dout(sb_dout[2])
  );

  // SYNTHESIZER AND TABLE
  mei_synth u_synth (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .start(synth_start),
    .pixel(pixel),
    .params(p_cur),
    .busy(),
    .st_rd_en(st_rd_en),
    .st_rd_wave(st_rd_wave),
    .st_rd_pix(st_rd_pix),
    .st_rd_data(st_rd_data),
    .tbl_we(tbl_we),
    .tbl_waddr(tbl_waddr),
    .tbl_wdata(tbl_wdata),
    .tbl_men(tbl_men),
    .tbl_wen(tbl_wen),
    .tbl_ren(tbl_ren),
    .tbl_addr(tbl_addr),
    .tbl_din(tbl_din),
    .tbl_dout(tbl_dout),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_stokes(row_stokes),
    .row_last(row_last),
    .row_res(row_res),
    .row_jac(row_jac)
  );

  mei_sram_1p512x64 u_vf_table (
    .clk(clk_core),
    .idle(mem_idle),
    .men(tbl_men),
    .wen(tbl_wen),
    .ren(tbl_ren),
    .addr(tbl_addr),
    .din(tbl_din),
    .dout(tbl_dout)
  );

  // NORMAL-MATRIX BUILDER AND SOLVER
  mei_nmb #(
    .LANES(LANES)
  ) u_nmb (
    .clk(clk_core),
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

  mei_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .init(solver_init),
    .update(solver_update),
    .solve_start(solver_solve),
    .upd_done(upd_done),
    .upd_accepted(),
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

  // SEQUENCER AND RESULT PORT
  mei_seq u_seq (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg(cfg),
    .run(run),
    .clear_flags(clear_flags),
    .tile_done(tile_done),
    .inv_busy(inv_busy),
    .tile_ready(tile_ready),
    .stokes_hold(stokes_hold),
    .auto_start(auto_start),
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
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .scan_en(scan_en),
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

endmodule
