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
  // that the lane multiplexers only select registers. The addend is selected three
  // cycles after issue, as the lanes read it.
  logic [23:0] imm_a;
  logic [23:0] imm_b;
  logic [23:0] imm_c;
  logic [5:0] st01_c;
  logic [5:0] st02_c;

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
    st02_c <= st01_c;
    imm_c <= immediate_c(st02_c);
  end

  // LANES
  logic [LANES-1:0] fe_we;
  logic [4:0][23:0] fe_data;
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
        .start(start),
        .params(params),
        .issue(issue),
        .uop(st00_uop),
        .imm_a(imm_a),
        .imm_b(imm_b),
        .imm_c(imm_c),
        .fe_we(fe_we[l]),
        .fe_data(fe_data),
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
  // Reads go lane 0, 1, 3, 4 and within a lane pi, sigma blue, sigma red.
  logic fe_active;
  logic [3:0] fe_count;
  logic fe_go;
  logic [3:0] fe_index;
  logic [1:0] fe_variant;
  logic [1:0] fe_comp;
  logic [23:0] fe_vc;
  logic [23:0] fe_vz;
  logic signed [24:0] fe_sum;
  logic [23:0] fe_v;

  assign fe_go = (step_on && st00_uop.fe) || fe_active;
  assign fe_index = fe_active ? fe_count : 4'd0;

  always_comb begin
    fe_variant = 2'(fe_index / 4'd3);
    fe_comp = 2'(fe_index % 4'd3);
  end

  always_comb begin
    case (fe_variant)
      2'd1: begin
        fe_vc = lane_vc[1];
        fe_vz = lane_vz[1];
      end
      2'd2: begin
        fe_vc = lane_vc[3];
        fe_vz = lane_vz[3];
      end
      2'd3: begin
        fe_vc = lane_vc[4];
        fe_vz = lane_vz[4];
      end
      default: begin
        fe_vc = lane_vc[0];
        fe_vz = lane_vz[0];
      end
    endcase
  end

  always_comb begin
    case (fe_comp)
      2'd1: fe_sum = 25'(signed'(fe_vc)) + 25'(signed'(fe_vz));
      2'd2: fe_sum = 25'(signed'(fe_vc)) - 25'(signed'(fe_vz));
      default: fe_sum = 25'(signed'(fe_vc));
    endcase
  end

  assign fe_v = (fe_sum > 25'sd8388607) ? 24'h7FFFFF : (fe_sum < -25'sd8388608) ? 24'h800000 : fe_sum[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_active <= 1'b0;
      fe_count <= '0;
    end else begin
      fe_active <= fe_go && (fe_index != 4'd11);
      fe_count <= fe_go ? fe_index + 4'd1 : 4'd0;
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

  // TABLE FRONT END: INTERPOLATION
  // The read data sits on tbl_dout three cycles after the address is computed.
  logic fe01_valid;
  logic fe02_valid;
  logic fe03_valid;
  logic [11:0] fe01_frac;
  logic [11:0] fe02_frac;
  logic [11:0] fe03_frac;
  logic [3:0] fe01_tag;                     // variant and component
  logic [3:0] fe02_tag;
  logic [3:0] fe03_tag;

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
    fe01_tag <= {fe_variant, fe_comp};
    fe02_tag <= fe01_tag;
    fe03_tag <= fe02_tag;
  end

  // step times fraction, then value plus product rounded to Q2.21
  logic fe04_valid;
  logic [3:0] fe04_tag;
  logic [15:0] fe04_h;
  logic [15:0] fe04_f;
  logic signed [27:0] fe04_dh;
  logic signed [27:0] fe04_df;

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
  end

  function automatic logic [23:0] interpolate(input logic [15:0] value, input logic signed [27:0] product);
    logic signed [28:0] exact;
    logic round_up;
    exact = (29'(signed'(value)) <<< 12) + 29'(product);
    round_up = exact[4] && ((|exact[3:0]) || exact[5]);
    return 24'(exact >>> 5) + 24'(round_up);
  endfunction

  logic fe05_valid;
  logic [3:0] fe05_tag;
  logic [2:0][23:0] fe05_h;                 // [0] newest: red, blue, pi at a combine
  logic [2:0][23:0] fe05_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe05_valid <= 1'b0;
    end else begin
      fe05_valid <= fe04_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fe05_tag <= fe04_tag;
    fe05_h <= {fe05_h[1:0], interpolate(fe04_h, fe04_dh)};
    fe05_f <= {fe05_f[1:0], interpolate(fe04_f, fe04_df)};
  end

  // TABLE FRONT END: COMPONENT SUMS TO THE LANES
  logic [23:0] h_sum;
  logic [23:0] f_sum;
  logic [23:0] h_twice;
  logic [23:0] f_twice;
  logic fe_write;

  assign h_sum = fe05_h[1] + fe05_h[0];
  assign f_sum = fe05_f[1] + fe05_f[0];
  assign h_twice = {fe05_h[2][22:0], 1'b0} - h_sum;
  assign f_twice = {fe05_f[2][22:0], 1'b0} - f_sum;

  assign fe_data[0] = {h_twice[23], h_twice[23:1]};
  assign fe_data[1] = h_sum;
  assign fe_data[2] = fe05_h[0] - fe05_h[1];
  assign fe_data[3] = {f_twice[23], f_twice[23:1]};
  assign fe_data[4] = fe05_f[0] - fe05_f[1];

  // lanes 2 and 5 read lane 0's table terms
  assign fe_write = fe05_valid && (fe05_tag[1:0] == 2'd2);
  assign fe_we[0] = fe_write && (fe05_tag[3:2] == 2'd0);
  assign fe_we[1] = fe_write && (fe05_tag[3:2] == 2'd1);
  assign fe_we[2] = 1'b0;
  assign fe_we[3] = fe_write && (fe05_tag[3:2] == 2'd2);
  assign fe_we[4] = fe_write && (fe05_tag[3:2] == 2'd3);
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
