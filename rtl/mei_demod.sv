// Demodulator: accumulated states to Stokes I, Q, U and V.
module mei_demod (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  mei_pkg::cfg_t cfg,
  input  logic wave_ready,
  input  logic [2:0] wave_index,
  output logic wave_taken,
  output logic dm_rd_en,
  output logic [1:0] dm_bank,
  output logic [7:0] dm_addr,
  input  logic [31:0] dm_rd_data,
  output logic dm_clr_en,
  output logic [1:0] dm_clr_bank,
  output logic [7:0] dm_clr_addr,
  input  logic inv_busy,
  output logic demod_busy,
  output logic tile_done,
  input  logic st_rd_en,
  input  logic [2:0] st_rd_wave,
  input  logic [7:0] st_rd_pix,
  output logic [63:0] st_rd_data,
  output logic [2:0] sb_men,
  output logic [2:0] sb_wen,
  output logic [2:0] sb_ren,
  output logic [2:0][8:0] sb_addr,
  output logic [2:0][63:0] sb_din,
  input  logic [2:0][63:0] sb_dout
);

  // Stage tags: bit 3 valid, bit 2 second pass (Q and V), bits 1:0 state.
  localparam int STAGES = 7;

  // CONTROL
  logic [2:0] wave;
  logic issuing;
  logic [7:0] pixel;
  logic [2:0] phase;                                // pass and state of the next read
  logic [STAGES:1][3:0] tag;                        // tag[k]: the read issued k cycles ago
  logic write_pending;
  logic [7:0] write_pixel;
  logic [1:0] st_bank_1;
  logic [1:0] st_bank_2;
  logic start;
  logic last_read;
  logic gate_enable;
  logic gclk;

  assign start = wave_ready & ~inv_busy & ~demod_busy;
  assign last_read = issuing & (pixel == 8'hFF) & (phase == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave <= '0;
      demod_busy <= 1'b0;
      issuing <= 1'b0;
      pixel <= '0;
      phase <= '0;
      tag <= '0;
      dm_clr_en <= 1'b0;
      dm_clr_bank <= '0;
      dm_clr_addr <= '0;
      write_pending <= 1'b0;
      write_pixel <= '0;
      wave_taken <= 1'b0;
      tile_done <= 1'b0;
      st_bank_1 <= '0;
      st_bank_2 <= '0;
    end else begin
      if (start) begin
        wave <= wave_index;
      end
      demod_busy <= start | (demod_busy & ~wave_taken);
      issuing <= start | (issuing & ~last_read);
      if (issuing) begin
        phase <= phase + 3'd1;
      end
      if (issuing & phase == 3'd7) begin
        pixel <= pixel + 8'd1;
      end
      tag <= {tag[STAGES-1:1], issuing, phase};

      // each entry is cleared after its second read
      dm_clr_en <= issuing & phase[2];
      dm_clr_bank <= dm_bank;
      dm_clr_addr <= dm_addr;

      write_pending <= tag[STAGES] == 4'b1111;
      if (write_pending) begin
        write_pixel <= write_pixel + 8'd1;
      end
      wave_taken <= write_pending & write_pixel == 8'hFF;
      tile_done <= write_pending & write_pixel == 8'hFF & wave == 3'd5;

      st_bank_1 <= st_rd_wave[2:1];
      st_bank_2 <= st_bank_1;
    end
  end

  // ACCUMULATOR READS
  // Every entry is read twice, once for each product pass, so the MACs need
  // no store of the four states.
  assign dm_rd_en = issuing;
  assign dm_bank = pixel[1:0];
  assign dm_addr = {phase[1:0], pixel[7:4], pixel[3:2]};

  // DATAPATH CLOCK
  assign gate_enable = demod_busy;

  mei_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // MAC UNITS
  // Unit 0 forms I then Q, unit 1 forms U then V, one state per cycle.
  logic [31:0] sample;
  logic [1:0][15:0] coefficient;
  logic [1:0][15:0] result_first;                   // I and U
  logic [1:0][15:0] result_second;                  // Q and V

  for (genvar m = 0; m < 2; m++) begin : g_mac
    logic signed [32:0] partial_lo;
    logic signed [32:0] partial_hi;
    logic signed [49:0] sum;
    logic [49:0] above;
    logic [49:0] below;
    logic [49:0] half;
    logic signed [49:0] shifted;
    logic [15:0] quotient;
    logic negative;
    logic in_range;
    logic round_up;
    logic [16:0] rounded;
    logic [15:0] result;

    // The product is added into the sum as its two halves, so the
    // accumulation and the final product addition share one adder.
    always_ff @(posedge gclk) begin
      partial_lo <= $signed({1'b0, sample[15:0]}) * $signed(coefficient[m]);
      partial_hi <= $signed({1'b0, sample[31:16]}) * $signed(coefficient[m]);
      if (tag[4][1:0] == 2'd0) begin
        sum <= (50'(partial_hi) <<< 16) + 50'(partial_lo);
      end else begin
        sum <= sum + (50'(partial_hi) <<< 16) + 50'(partial_lo);
      end
    end

    // rne(sum, DEMOD_SHIFT) then saturation to 16 bits. Only the low 16 bits
    // of the quotient are kept, and the bits above them decide the range.
    assign above = {50{1'b1}} << cfg.demod_shift;
    assign below = ~above;
    assign half = below ^ (below >> 1);
    assign shifted = sum >>> cfg.demod_shift;

    always_ff @(posedge gclk) begin
      quotient <= shifted[15:0];
      negative <= sum[49];
      in_range <= ~|((sum ^ {50{sum[49]}}) & (above << 15));
      round_up <= (|(sum & half)) & ((|(sum & (below >> 1))) | shifted[0]);
    end

    assign rounded = {quotient[15], quotient} + 17'(round_up);

    always_comb begin
      if (~in_range) begin
        result = negative ? 16'h8000 : 16'h7FFF;
      end else if (rounded[16] != rounded[15]) begin
        result = 16'h7FFF;
      end else begin
        result = rounded[15:0];
      end
    end

    // Results wait one cycle here before the Stokes write.
    always_ff @(posedge gclk) begin
      if (tag[6] == 4'b1011) begin
        result_first[m] <= result;
      end
      if (tag[6] == 4'b1111) begin
        result_second[m] <= result;
      end
    end
  end

  always_ff @(posedge gclk) begin
    sample <= dm_rd_data;
    coefficient[0] <= cfg.demod_m[{1'b0, tag[2][2]}][tag[2][1:0]];
    coefficient[1] <= cfg.demod_m[{1'b1, tag[2][2]}][tag[2][1:0]];
  end

  // STOKES BANKS
  // The synthesizer reads while the inverter runs, and the demodulator
  // writes only while it is idle, so the port goes to whichever is active.
  logic [63:0] stokes_word;

  assign stokes_word = {result_second[1], result_first[1], result_second[0], result_first[0]};

  for (genvar b = 0; b < 3; b++) begin : g_stokes
    logic write_here;
    logic read_here;

    assign write_here = write_pending & wave[2:1] == 2'(b);
    assign read_here = ~demod_busy & st_rd_en & st_rd_wave[2:1] == 2'(b);
    assign sb_men[b] = write_here | read_here;
    assign sb_wen[b] = write_here;
    assign sb_ren[b] = read_here;
    assign sb_addr[b] = demod_busy ? {wave[0], write_pixel} : {st_rd_wave[0], st_rd_pix};
    assign sb_din[b] = stokes_word;
  end

  // Wavelengths 6 and 7 do not exist; their reads return zero.
  always_comb begin
    case (st_bank_2)
      2'd0: st_rd_data = sb_dout[0];
      2'd1: st_rd_data = sb_dout[1];
      2'd2: st_rd_data = sb_dout[2];
      default: st_rd_data = '0;
    endcase
  end

endmodule
