// Triplicated configuration, register decode, read data and refusal rules.
module mei_cfg #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,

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
  assign refuse_reg = (inv_group & inv_busy) | (acc_group & acc_busy & ~clearing) | ((access_addr == A_TABLE_HI) & ~table_armed);
  // A run must not read the Stokes banks while a demodulation writes them.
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
  // Each copy reloads the voted value unless its own strobe writes it, so an
  // upset in one copy lasts one cycle. The three must stay separate flops.
  assign cfg_write = ~refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_a <= '0;
    end else if (copy_we[0] & cfg_write) begin
      copy_a <= written;
    end else begin
      copy_a <= voted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_b <= '0;
    end else if (copy_we[1] & cfg_write) begin
      copy_b <= written;
    end else begin
      copy_b <= voted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_c <= '0;
    end else if (copy_we[2] & cfg_write) begin
      copy_c <= written;
    end else begin
      copy_c <= voted;
    end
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
