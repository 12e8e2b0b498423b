// Profile synthesizer: Milne-Eddington profiles, residuals and forward-difference Jacobian rows.
module mei_synth (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  mei_pkg::cfg_t cfg,
  input  logic start,
  input  logic [7:0] pixel,
  input  logic [7:0][23:0] params,
  output logic busy,
  output logic st_rd_en,
  output logic [2:0] st_rd_wave,
  output logic [7:0] st_rd_pix,
  input  logic [63:0] st_rd_data,
  input  logic tbl_we,
  input  logic [8:0] tbl_waddr,
  input  logic [63:0] tbl_wdata,
  output logic tbl_men,
  output logic tbl_wen,
  output logic tbl_ren,
  output logic [8:0] tbl_addr,
  output logic [63:0] tbl_din,
  input  logic [63:0] tbl_dout,
  output logic row_valid,
  input  logic row_ready,
  output logic [1:0] row_stokes,
  output logic row_last,
  output logic [23:0] row_res,
  output logic [7:0][23:0] row_jac
);

  import mei_synth_pkg::*;
  import mei_pkg::FD_SHIFT;

  localparam int LANES = 6;

  // CLOCK GATE
  logic gclk;

  mei_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // STEP SEQUENCER
  logic [7:0] pc;
  logic fetch_on;
  logic uop_valid;
  logic [2:0] wave;
  mei_synth_pkg::uop_t st00_uop;         // step at issue
  mei_synth_pkg::uop_t rom_uop;
  logic [7:0] loop_pc;
  logic advance;
  logic step_on;
  logic issue;
  logic [2:0] emit_index;
  logic [2:0] avail;

  mei_synth_prog u_prog (
    .pc(pc),
    .uop(rom_uop),
    .loop_pc(loop_pc)
  );

  // output ops of a wavelength wait until the previous wavelength's rows have left
  assign advance = !(uop_valid && st00_uop.hold && emit_index != 3'd4);
  assign step_on = uop_valid && advance;
  assign issue = step_on && st00_uop.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
      fetch_on <= 1'b0;
      uop_valid <= 1'b0;
      wave <= '0;
    end else if (start) begin
      pc <= '0;
      fetch_on <= 1'b1;
      uop_valid <= 1'b0;
      wave <= '0;
    end else if (advance) begin
      uop_valid <= fetch_on;
      if (fetch_on && rom_uop.last) begin
        pc <= loop_pc;
        fetch_on <= (wave != 3'd5);
      end else if (fetch_on) begin
        pc <= pc + 8'd1;
      end
      if (uop_valid && st00_uop.last) begin
        wave <= wave + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      st00_uop <= rom_uop;
    end
  end

  // SHARED IMMEDIATES
  // Constants, configuration and parameters reach the lanes on one bus per port, so
  // that the lane multiplexers only select registers. The addend is selected in the
  // cycle after issue, and each lane registers its own copy, so no shared wire ends
  // at a lane's adder.
  logic [23:0] imm_a;
  logic [23:0] imm_b;
  logic [23:0] imm_c;
  logic [5:0] st01_c;

  // each port decodes only the sources that the step table uses on it
  function automatic logic [23:0] immediate_a(input logic [5:0] code);
    case (code)
      S_B: return params[0];
      S_INCL: return params[1];
      S_AZI: return params[2];
      S_VLOS: return params[3];
      S_DOPW: return params[4];
      S_ETA0: return params[5];
      S_S1: return params[7];
      default: return '0;
    endcase
  endfunction

  function automatic logic [23:0] immediate_b(input logic [5:0] code);
    case (code)
      S_P20: return 24'd1 << 20;
      S_TC7: return TRIG_C7;
      S_CH: return AZI_CH;
      S_SH: return AZI_SH;
      S_KB: return cfg.line_kb;
      S_KV: return cfg.line_kv;
      S_ETA0: return params[5];
      default: return '0;
    endcase
  endfunction

  logic [23:0] wave_x;
  logic [23:0] wave_next;

  always_comb begin
    wave_x = '0;
    wave_next = '0;
    for (int w = 0; w < 6; w++) begin
      if (int'(wave) == w) begin
        wave_x = cfg.wave_x[w];
      end
      if (int'(wave) + 1 == w) begin
        wave_next = cfg.wave_x[w];
      end
    end
  end

  function automatic logic [23:0] immediate_c(input logic [5:0] code);
    case (code)
      S_ONE17: return 24'd1 << 17;
      S_ONE22: return 24'd1 << 22;
      S_TC1: return TRIG_C1;
      S_TC3: return TRIG_C3;
      S_TC5: return TRIG_C5;
      S_WX: return wave_x;
      S_WXN: return wave_next;
      S_S0: return params[6];
      default: return '0;
    endcase
  endfunction

  always_ff @(posedge gclk) begin
    if (advance) begin
      imm_a <= immediate_a(rom_uop.a);
      imm_b <= immediate_b(rom_uop.b);
    end
    st01_c <= st00_uop.c;
  end

  assign imm_c = immediate_c(st01_c);

  // LANES
  logic [LANES-1:0] fe_we;
  logic [LANES-1:0][4:0][23:0] fe_data;
  logic [LANES-1:0][17:0][23:0] lane_fixed;
  logic [LANES-1:0][23:0] lane_fold;
  logic [LANES-1:0][23:0] lane_vc;
  logic [LANES-1:0][23:0] lane_vz;
  logic [LANES-1:0][3:0][23:0] lane_stokes;
  logic [LANES-1:0][5:0][23:0] lane_extra;

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      mei_synth_lane #(
        .LANE(l),
        .NR((l == 0) ? NREG_LANE0 : NREG)
      ) u_lane (
        .clk(gclk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(start),
        .params(params),
        .issue(issue),
        .uop(st00_uop),
        .imm_a(imm_a),
        .imm_b(imm_b),
        .imm_c(imm_c),
        .fe_we(fe_we[l]),
        .fe_data(fe_data[l]),
        .base_regs(lane_fixed[0]),
        .fixed_regs(lane_fixed[l]),
        .base_fold(lane_fold[0]),
        .fold_out(lane_fold[l]),
        .vc(lane_vc[l]),
        .vz(lane_vz[l]),
        .stokes(lane_stokes[l]),
        .extra(lane_extra[l])
      );
    end
  endgenerate

  // TABLE FRONT END: ADDRESSES
  // Reads go lane 0 pi, sigma blue, sigma red, then lane 1 sigma blue, sigma red.
  // Lane 1 shares lane 0's pi word and value, because vc does not depend on B.
  logic fe_active;
  logic [2:0] fe_count;
  logic fe_go;
  logic [2:0] fe_index;
  logic [1:0] fe_comp;
  logic [23:0] fe_vz;
  logic [23:0] fe_v;

  // component wavelength: 0 pi at vc, 1 sigma blue at vc + vz, 2 sigma red at vc - vz
  function automatic logic [23:0] component(input logic [23:0] vc, input logic [23:0] vz, input logic [1:0] comp);
    logic signed [24:0] full;
    case (comp)
      2'd1: full = 25'(signed'(vc)) + 25'(signed'(vz));
      2'd2: full = 25'(signed'(vc)) - 25'(signed'(vz));
      default: full = 25'(signed'(vc));
    endcase
    if (full > 25'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (full < -25'sd8388608) begin
      return 24'h800000;
    end
    return full[23:0];
  endfunction

  assign fe_go = (step_on && st00_uop.fe) || fe_active;
  assign fe_index = fe_active ? fe_count : 3'd0;
  assign fe_comp = (fe_index == 3'd0) ? 2'd0 : (fe_index == 3'd1 || fe_index == 3'd3) ? 2'd1 : 2'd2;
  assign fe_vz = (fe_index >= 3'd3) ? lane_vz[1] : lane_vz[0];
  assign fe_v = component(lane_vc[0], fe_vz, fe_comp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_active <= 1'b0;
      fe_count <= '0;
    end else begin
      fe_active <= fe_go && (fe_index != 3'd4);
      fe_count <= fe_go ? fe_index + 3'd1 : 3'd0;
    end
  end

  // TABLE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_men <= 1'b0;
      tbl_wen <= 1'b0;
      tbl_ren <= 1'b0;
    end else begin
      tbl_men <= tbl_we || fe_go;
      tbl_wen <= tbl_we;
      tbl_ren <= !tbl_we && fe_go;
    end
  end

  always_ff @(posedge clk) begin
    tbl_addr <= tbl_we ? tbl_waddr : {~fe_v[23], fe_v[22:15]};
    if (tbl_we) begin
      tbl_din <= tbl_wdata;
    end
  end

  // TABLE FRONT END: FRACTIONS
  // The read data sits on tbl_dout three cycles after the address is computed.
  // Lanes 0 and 1 interpolate within the entry they read. Lanes 3 and 4 ([0] and [1]
  // below) take lane 0's words and extend each entry's segment to their own
  // wavelength, up to 8 entries either side.
  logic fe01_valid;
  logic fe02_valid;
  logic fe03_valid;
  logic [11:0] fe01_frac;
  logic [11:0] fe02_frac;
  logic [11:0] fe03_frac;
  logic [2:0] fe01_tag;                     // read index
  logic [2:0] fe02_tag;
  logic [2:0] fe03_tag;
  logic [8:0] fe01_entry;                   // entry of lane 0's component less 256
  logic [1:0][23:0] fe01_wave;              // component wavelength of lanes 3 and 4
  logic [1:0][15:0] fe02_offset;            // signed position on the entry, 2**-12 entry
  logic [1:0][15:0] fe03_offset;

  function automatic logic [15:0] offset(input logic [23:0] lane_wave, input logic [8:0] entry);
    logic signed [21:0] full;
    full = 22'(signed'(lane_wave[23:3])) - (22'(signed'(entry)) <<< 12);
    if (full > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (full < -22'sd32768) begin
      return 16'h8000;
    end
    return full[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe01_valid <= 1'b0;
      fe02_valid <= 1'b0;
      fe03_valid <= 1'b0;
    end else begin
      fe01_valid <= fe_go;
      fe02_valid <= fe01_valid;
      fe03_valid <= fe02_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fe01_frac <= fe_v[14:3];
    fe02_frac <= fe01_frac;
    fe03_frac <= fe02_frac;
    fe01_tag <= fe_index;
    fe02_tag <= fe01_tag;
    fe03_tag <= fe02_tag;
    fe01_entry <= fe_v[23:15];
    fe01_wave[0] <= component(lane_vc[3], lane_vz[3], fe_comp);
    fe01_wave[1] <= component(lane_vc[4], lane_vz[4], fe_comp);
    for (int k = 0; k < 2; k++) begin
      fe02_offset[k] <= offset(fe01_wave[k], fe01_entry);
      fe03_offset[k] <= fe02_offset[k];
    end
  end

  // TABLE FRONT END: INTERPOLATION
  // step times fraction, then value plus product rounded to Q2.21
  logic fe04_valid;
  logic [2:0] fe04_tag;
  logic [15:0] fe04_h;
  logic [15:0] fe04_f;
  logic signed [27:0] fe04_dh;
  logic signed [27:0] fe04_df;
  logic [1:0][31:0] fe04_lane_dh;
  logic [1:0][31:0] fe04_lane_df;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe04_valid <= 1'b0;
    end else begin
      fe04_valid <= fe03_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fe04_tag <= fe03_tag;
    fe04_h <= tbl_dout[15:0];
    fe04_f <= tbl_dout[47:32];
    fe04_dh <= $signed(tbl_dout[31:16]) * $signed({1'b0, fe03_frac});
    fe04_df <= $signed(tbl_dout[63:48]) * $signed({1'b0, fe03_frac});
    for (int k = 0; k < 2; k++) begin
      fe04_lane_dh[k] <= $signed(tbl_dout[31:16]) * $signed(fe03_offset[k]);
      fe04_lane_df[k] <= $signed(tbl_dout[63:48]) * $signed(fe03_offset[k]);
    end
  end

  function automatic logic [23:0] interpolate(input logic [15:0] value, input logic signed [27:0] product);
    logic signed [28:0] exact;
    logic round_up;
    exact = (29'(signed'(value)) <<< 12) + 29'(product);
    round_up = exact[4] && ((|exact[3:0]) || exact[5]);
    return 24'(exact >>> 5) + 24'(round_up);
  endfunction

  // A segment extended by 8 entries can leave Q2.21, so the result saturates.
  function automatic logic [23:0] extend(input logic [15:0] value, input logic signed [31:0] product);
    logic signed [32:0] exact;
    logic signed [28:0] rounded;
    exact = (33'(signed'(value)) <<< 12) + 33'(product);
    rounded = 29'(exact >>> 5) + 29'(exact[4] && ((|exact[3:0]) || exact[5]));
    if (rounded > 29'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (rounded < -29'sd8388608) begin
      return 24'h800000;
    end
    return rounded[23:0];
  endfunction

  logic fe05_valid;
  logic [2:0] fe05_tag;
  logic [4:0][23:0] fe05_h;                 // [0] newest, [4] lane 0's pi at the write
  logic [4:0][23:0] fe05_f;
  logic [1:0][2:0][23:0] fe05_lane_h;       // [0] red, [1] blue, [2] pi at the write
  logic [1:0][2:0][23:0] fe05_lane_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe05_valid <= 1'b0;
    end else begin
      fe05_valid <= fe04_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fe05_tag <= fe04_tag;
    fe05_h <= {fe05_h[3:0], interpolate(fe04_h, fe04_dh)};
    fe05_f <= {fe05_f[3:0], interpolate(fe04_f, fe04_df)};
    if (fe04_valid && fe04_tag < 3'd3) begin
      for (int k = 0; k < 2; k++) begin
        fe05_lane_h[k] <= {fe05_lane_h[k][1:0], extend(fe04_h, fe04_lane_dh[k])};
        fe05_lane_f[k] <= {fe05_lane_f[k][1:0], extend(fe04_f, fe04_lane_df[k])};
      end
    end
  end

  // TABLE FRONT END: COMPONENT SUMS TO THE LANES
  // All table lanes are written together, once lane 1's sigma red is interpolated.
  function automatic logic [4:0][23:0] table_terms(input logic [23:0] h_pi, input logic [23:0] h_blue,
                                                   input logic [23:0] h_red, input logic [23:0] f_pi,
                                                   input logic [23:0] f_blue, input logic [23:0] f_red);
    logic [23:0] h_sum;
    logic [23:0] h_twice;
    logic [23:0] f_twice;
    h_sum = h_blue + h_red;
    h_twice = {h_pi[22:0], 1'b0} - h_sum;
    f_twice = {f_pi[22:0], 1'b0} - f_blue - f_red;
    table_terms[0] = {h_twice[23], h_twice[23:1]};
    table_terms[1] = h_sum;
    table_terms[2] = h_red - h_blue;
    table_terms[3] = {f_twice[23], f_twice[23:1]};
    table_terms[4] = f_red - f_blue;
  endfunction

  logic fe_write;

  assign fe_write = fe05_valid && (fe05_tag == 3'd4);

  assign fe_data[0] = table_terms(fe05_h[4], fe05_h[3], fe05_h[2], fe05_f[4], fe05_f[3], fe05_f[2]);
  assign fe_data[1] = table_terms(fe05_h[4], fe05_h[1], fe05_h[0], fe05_f[4], fe05_f[1], fe05_f[0]);
  assign fe_data[2] = '0;
  assign fe_data[3] = table_terms(fe05_lane_h[0][2], fe05_lane_h[0][1], fe05_lane_h[0][0],
                                  fe05_lane_f[0][2], fe05_lane_f[0][1], fe05_lane_f[0][0]);
  assign fe_data[4] = table_terms(fe05_lane_h[1][2], fe05_lane_h[1][1], fe05_lane_h[1][0],
                                  fe05_lane_f[1][2], fe05_lane_f[1][1], fe05_lane_f[1][0]);
  assign fe_data[5] = '0;

  // lanes 2 and 5 read lane 0's table terms
  assign fe_we[0] = fe_write;
  assign fe_we[1] = fe_write;
  assign fe_we[2] = 1'b0;
  assign fe_we[3] = fe_write;
  assign fe_we[4] = fe_write;
  assign fe_we[5] = 1'b0;

  // OBSERVED WORD
  logic [2:0] obs_d;
  logic [63:0] obs_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_en <= 1'b0;
      obs_d <= '0;
    end else begin
      st_rd_en <= step_on && st00_uop.hold;
      obs_d <= {obs_d[1:0], step_on && st00_uop.hold};
    end
  end

  always_ff @(posedge clk) begin
    if (step_on && st00_uop.hold) begin
      st_rd_wave <= wave;
      st_rd_pix <= pixel;
    end
  end

  // The read issues with the hold step, so the previous wavelength's rows have left.
  always_ff @(posedge gclk) begin
    if (obs_d[2]) begin
      obs_out <= st_rd_data;
    end
  end

  // ROW EMITTER
  logic rowrdy;
  logic load;
  logic [2:0] out_wave;
  logic [1:0] s;
  logic [23:0] base;

  assign rowrdy = step_on && st00_uop.rowrdy;
  assign load = (emit_index < avail) && (!row_valid || row_ready);
  assign s = emit_index[1:0];
  assign base = lane_stokes[0][s];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_index <= 3'd4;
      avail <= 3'd4;
      out_wave <= '0;
      row_valid <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      emit_index <= 3'd4;
      avail <= 3'd4;
      row_valid <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (rowrdy && emit_index == 3'd4) begin
        avail <= 3'd1;
        emit_index <= 3'd0;
        out_wave <= wave;
      end else begin
        if (rowrdy) begin
          avail <= avail + 3'd1;
        end
        if (load) begin
          emit_index <= emit_index + 3'd1;
        end
      end
      if (load) begin
        row_valid <= 1'b1;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
      if (row_valid && row_ready && row_last) begin
        busy <= 1'b0;
      end
    end
  end

  function automatic logic [23:0] difference(input logic [23:0] minuend, input logic [23:0] subtrahend);
    logic signed [24:0] full;
    full = 25'(signed'(minuend)) - 25'(signed'(subtrahend));
    if (full > 25'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (full < -25'sd8388608) begin
      return 24'h800000;
    end
    return full[23:0];
  endfunction

  always_ff @(posedge gclk) begin
    if (load) begin
      row_stokes <= s;
      row_last <= (out_wave == 3'd5) && (s == 2'd3);
      row_res <= difference({{2{obs_out[16 * s + 15]}}, obs_out[16 * s +: 16], 6'b0}, base);
      row_jac[0] <= difference(lane_stokes[1][s], base);
      row_jac[1] <= difference(lane_stokes[2][s], base);
      row_jac[2] <= (s == 2'd1) ? lane_extra[0][4] : (s == 2'd2) ? lane_extra[0][5] : 24'd0;
      row_jac[3] <= difference(lane_stokes[3][s], base);
      row_jac[4] <= difference(lane_stokes[4][s], base);
      row_jac[5] <= difference(lane_stokes[5][s], base);
      row_jac[6] <= (s == 2'd0) ? (24'd1 << FD_SHIFT[6]) : 24'd0;
      row_jac[7] <= lane_extra[0][s];
    end
  end

endmodule
