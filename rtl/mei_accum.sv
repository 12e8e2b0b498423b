// Tile accumulator: shifted frames added into four 256x32 banks.
module mei_accum (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,               // core reset on its way
  input  logic scan_en,
  input  mei_pkg::cfg_t cfg,
  input  logic pix_valid,
  output logic pix_ready,
  input  logic [63:0] pix_data,
  input  logic [1:0] pix_state,
  input  logic [2:0] pix_wave,
  input  logic pix_sof,
  input  logic shift_we,
  input  logic [15:0] shift_wdata,
  output logic [31:0] shift_rdata,
  output logic shift_pending,
  input  logic clear_frames,
  output logic [31:0] frames_taken,
  output logic acc_busy,
  output logic sof_take,                  // a pix_sof word is taken in this cycle
  output logic clearing,
  input  logic tile_done,
  output logic wave_ready,
  output logic [2:0] wave_index,
  input  logic wave_taken,
  input  logic dm_rd_en,
  input  logic [1:0] dm_bank,
  input  logic [7:0] dm_addr,
  output logic [31:0] dm_rd_data,
  input  logic dm_clr_en,
  input  logic [1:0] dm_clr_bank,
  input  logic [7:0] dm_clr_addr,
  output logic [3:0] bk_rd_en,
  output logic [3:0][7:0] bk_rd_addr,
  input  logic [3:0][31:0] bk_rd_data,
  output logic [3:0] bk_wr_en,
  output logic [3:0][7:0] bk_wr_addr,
  output logic [3:0][31:0] bk_wr_data
);

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] state;
    logic [2:0] wave;
    logic sof;
  } word_t;

  // CONTROL
  logic [1:0] in_count;
  logic [7:0] clear_count;
  logic tile_active;
  logic complete;                                   // wavelength complete, waits for wave_taken
  logic frame_active;
  logic [3:0] word_column;
  logic [5:0] word_row;
  logic [7:0] frames_in_wave;
  logic signed [7:0] current_dx;
  logic signed [7:0] current_dy;
  logic signed [7:0] pending_dx;
  logic signed [7:0] pending_dy;
  logic [3:0] read_valid;                           // request stage, one bit a bank
  logic [3:0] wait_valid;
  logic [3:0] sum_valid;
  logic [3:0] write_valid;
  logic [1:0] dm_bank_1;
  logic [1:0] dm_bank_2;
  logic [3:0] adds_pixel;                               // the word adds a pixel in this bank

  word_t in_word [2];
  word_t head;
  logic take;
  logic hold_sof;
  logic consume;
  logic [1:0] in_count_next;
  logic in_frame;
  logic last_word;
  logic wave_end;
  logic use_pending;
  logic signed [7:0] frame_dx;
  logic signed [7:0] frame_dy;
  logic [3:0] frame_column;
  logic [5:0] frame_row;
  logic gate_enable;
  logic gclk;

  assign take = pix_valid & pix_ready;
  assign head = in_word[0];
  assign hold_sof = head.sof & cfg.shift_wait & ~shift_pending;
  assign consume = (in_count != 2'd0) & ~clearing & ~complete & ~hold_sof & cfg.stream_en;
  assign in_count_next = in_count + {1'b0, take} - {1'b0, consume};

  // A frame starts at its pix_sof word, which also takes a pending shift.
  assign use_pending = head.sof & shift_pending;
  assign frame_dx = use_pending ? pending_dx : current_dx;
  assign frame_dy = use_pending ? pending_dy : current_dy;
  assign frame_column = head.sof ? 4'd0 : word_column;
  assign frame_row = head.sof ? 6'd0 : word_row;
  assign in_frame = head.sof | frame_active;
  assign last_word = in_frame & (frame_column == cfg.win_width[5:2] - 4'd1) & (frame_row == cfg.win_height - 6'd1);
  assign wave_end = consume & last_word & (frames_in_wave + 8'd1 >= cfg.frames_per_wave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      pix_ready <= 1'b0;
      clearing <= 1'b1;
      clear_count <= '0;
      tile_active <= 1'b0;
      complete <= 1'b0;
      wave_ready <= 1'b0;
      wave_index <= '0;
      frame_active <= 1'b0;
      word_column <= '0;
      word_row <= '0;
      frames_in_wave <= '0;
      current_dx <= '0;
      current_dy <= '0;
      pending_dx <= '0;
      pending_dy <= '0;
      shift_pending <= 1'b0;
      frames_taken <= '0;
      read_valid <= '0;
      wait_valid <= '0;
      sum_valid <= '0;
      write_valid <= '0;
      dm_bank_1 <= '0;
      dm_bank_2 <= '0;
    end else begin
      in_count <= in_count_next;
      // The stream waits for STREAM_EN after a core reset, so that no word
      // is taken before the host has configured the window and the matrix.
      pix_ready <= (in_count_next != 2'd2) & ~(clearing & clear_count != 8'hFF) & cfg.stream_en & rst_early_n;

      // bank clear after reset
      if (clearing) begin
        clear_count <= clear_count + 8'd1;
      end
      if (clear_count == 8'hFF) begin
        clearing <= 1'b0;
      end

      // frame position
      if (consume & in_frame) begin
        frame_active <= ~last_word;
        if (frame_column == cfg.win_width[5:2] - 4'd1) begin
          word_column <= '0;
          word_row <= frame_row + 6'd1;
        end else begin
          word_column <= frame_column + 4'd1;
          word_row <= frame_row;
        end
      end
      if (consume & last_word) begin
        frames_in_wave <= wave_end ? 8'd0 : frames_in_wave + 8'd1;
      end
      if (wave_end) begin
        wave_index <= head.wave;
      end
      complete <= wave_end | (complete & ~wave_taken);
      wave_ready <= complete & ~wave_taken & ~(|read_valid) & ~(|wait_valid) & ~(|sum_valid) & ~(|write_valid);
      tile_active <= (consume & head.sof) | (tile_active & ~tile_done);

      // stabilizer shift
      if (shift_we) begin
        pending_dx <= shift_wdata[7:0];
        pending_dy <= shift_wdata[15:8];
      end
      if (consume & use_pending) begin
        current_dx <= pending_dx;
        current_dy <= pending_dy;
      end
      shift_pending <= shift_we | (shift_pending & ~(consume & head.sof));

      if (clear_frames) begin
        frames_taken <= {31'd0, consume & head.sof};
      end else begin
        frames_taken <= frames_taken + {31'd0, consume & head.sof};
      end

      read_valid <= adds_pixel;
      wait_valid <= read_valid;
      sum_valid <= wait_valid;
      write_valid <= sum_valid;

      dm_bank_1 <= dm_bank;
      dm_bank_2 <= dm_bank_1;
    end
  end

  assign shift_rdata = {pending_dy, pending_dx, current_dy, current_dx};
  assign acc_busy = tile_active | clearing;
  assign sof_take = consume & head.sof;

  // DATAPATH CLOCK
  assign gate_enable = pix_valid | (in_count != 2'd0) | (|read_valid) | (|wait_valid) | (|sum_valid) | (|write_valid);

  mei_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // INPUT BUFFER
  // pix_ready is a register, so two words can arrive after the accumulator
  // stops taking them. A held pix_sof word waits here for its shift.
  word_t pix_word;

  assign pix_word.data = pix_data;
  assign pix_word.state = pix_state;
  assign pix_word.wave = pix_wave;
  assign pix_word.sof = pix_sof;

  always_ff @(posedge gclk) begin
    if (consume) begin
      in_word[0] <= (take & in_count == 2'd1) ? pix_word : in_word[1];
    end else if (take & in_count == 2'd0) begin
      in_word[0] <= pix_word;
    end
    if (take & (in_count - {1'b0, consume}) == 2'd1) begin
      in_word[1] <= pix_word;
    end
  end

  // BANK PIPELINES
  // Each bank reads in the request stage, adds two cycles later and writes
  // one cycle after that. A word that meets an older word's address in
  // flight takes that word's sum instead of the read data, and skips the
  // read, because the macro forbids a read and a write of one address in
  // the same cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] pixel_index;
    logic signed [9:0] tile_x;
    logic signed [8:0] tile_y;
    logic [7:0] address;
    logic [1:0] bypass;
    logic [31:0] base;
    logic [7:0] read_addr;
    logic [15:0] read_pixel;
    logic [1:0] read_bypass;
    logic [7:0] wait_addr;
    logic [15:0] wait_pixel;
    logic [1:0] wait_bypass;
    logic [7:0] sum_addr;
    logic [15:0] sum_pixel;
    logic [1:0] sum_bypass;
    logic [7:0] write_addr;
    logic [31:0] write_data;
    logic [31:0] written_1;                         // data written one cycle ago
    logic [31:0] written_2;                         // two cycles ago

    assign pixel_index = 2'(b) - frame_dx[1:0];
    assign tile_x = 10'({frame_column, pixel_index}) + 10'(frame_dx);
    assign tile_y = 9'(frame_row) + 9'(frame_dy);
    assign adds_pixel[b] = consume & in_frame & (tile_x >= 0) & (tile_x < 10'sd16) & (tile_y >= 0) & (tile_y < 9'sd16);
    assign address = {head.state, tile_y[3:0], tile_x[3:2]};

    always_comb begin
      if (read_valid[b] & read_addr == address) begin
        bypass = 2'd1;
      end else if (wait_valid[b] & wait_addr == address) begin
        bypass = 2'd2;
      end else if (sum_valid[b] & sum_addr == address) begin
        bypass = 2'd3;
      end else begin
        bypass = 2'd0;
      end
    end

    always_comb begin
      case (sum_bypass)
        2'd1: base = write_data;
        2'd2: base = written_1;
        2'd3: base = written_2;
        default: base = bk_rd_data[b];
      endcase
    end

    always_ff @(posedge gclk) begin
      read_addr <= address;
      read_pixel <= head.data[16*pixel_index +: 16];
      read_bypass <= bypass;
      wait_addr <= read_addr;
      wait_pixel <= read_pixel;
      wait_bypass <= read_bypass;
      sum_addr <= wait_addr;
      sum_pixel <= wait_pixel;
      sum_bypass <= wait_bypass;
      write_addr <= sum_addr;
      write_data <= base + {16'd0, sum_pixel};
      written_1 <= write_data;
      written_2 <= written_1;
    end

    // BANK PORTS
    // The demodulator owns the ports while the accumulator waits for it.
    assign bk_rd_en[b] = (read_valid[b] & read_bypass == 2'd0) | (dm_rd_en & dm_bank == 2'(b));
    assign bk_rd_addr[b] = dm_rd_en ? dm_addr : read_addr;
    assign bk_wr_en[b] = write_valid[b] | clearing | (dm_clr_en & dm_clr_bank == 2'(b));
    assign bk_wr_addr[b] = write_valid[b] ? write_addr : (clearing ? clear_count : dm_clr_addr);
    assign bk_wr_data[b] = write_valid[b] ? write_data : 32'd0;
  end

  assign dm_rd_data = bk_rd_data[dm_bank_2];

endmodule
