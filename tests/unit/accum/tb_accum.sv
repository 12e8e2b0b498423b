// Unit testbench of the accumulator and demodulator against model.accum and model.demod.
module tb_accum;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_WAVES = 12;
  localparam int OP_WORD = 1;
  localparam int OP_SHIFT = 2;
  localparam int OP_LATE_SHIFT = 3;
  localparam int OP_END = 15;

  logic clk;
  logic rst_n;
  logic rst_early_n;
  mei_pkg::cfg_t cfg;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic [1:0] pix_state;
  logic [2:0] pix_wave;
  logic pix_sof;
  logic shift_we;
  logic [15:0] shift_wdata;
  logic [31:0] shift_rdata;
  logic shift_pending;
  logic clear_frames;
  logic [31:0] frames_taken;
  logic acc_busy;
  logic clearing;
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
  logic [3:0] bk_rd_en;
  logic [3:0][7:0] bk_rd_addr;
  logic [3:0][31:0] bk_rd_data;
  logic [3:0] bk_wr_en;
  logic [3:0][7:0] bk_wr_addr;
  logic [3:0][31:0] bk_wr_data;
  logic inv_busy;
  logic demod_busy;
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

  mei_accum u_accum (
    .clk(clk), .rst_n(rst_n), .rst_early_n(rst_early_n), .scan_en(1'b0), .cfg(cfg),
    .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data),
    .pix_state(pix_state), .pix_wave(pix_wave), .pix_sof(pix_sof),
    .shift_we(shift_we), .shift_wdata(shift_wdata), .shift_rdata(shift_rdata), .shift_pending(shift_pending),
    .clear_frames(clear_frames), .frames_taken(frames_taken),
    .acc_busy(acc_busy), .clearing(clearing), .tile_done(tile_done),
    .wave_ready(wave_ready), .wave_index(wave_index), .wave_taken(wave_taken),
    .dm_rd_en(dm_rd_en), .dm_bank(dm_bank), .dm_addr(dm_addr), .dm_rd_data(dm_rd_data),
    .dm_clr_en(dm_clr_en), .dm_clr_bank(dm_clr_bank), .dm_clr_addr(dm_clr_addr),
    .bk_rd_en(bk_rd_en), .bk_rd_addr(bk_rd_addr), .bk_rd_data(bk_rd_data),
    .bk_wr_en(bk_wr_en), .bk_wr_addr(bk_wr_addr), .bk_wr_data(bk_wr_data)
  );

  mei_demod u_demod (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .cfg(cfg),
    .wave_ready(wave_ready), .wave_index(wave_index), .wave_taken(wave_taken),
    .dm_rd_en(dm_rd_en), .dm_bank(dm_bank), .dm_addr(dm_addr), .dm_rd_data(dm_rd_data),
    .dm_clr_en(dm_clr_en), .dm_clr_bank(dm_clr_bank), .dm_clr_addr(dm_clr_addr),
    .inv_busy(inv_busy), .demod_busy(demod_busy), .tile_done(tile_done),
    .st_rd_en(st_rd_en), .st_rd_wave(st_rd_wave), .st_rd_pix(st_rd_pix), .st_rd_data(st_rd_data),
    .sb_men(sb_men), .sb_wen(sb_wen), .sb_ren(sb_ren), .sb_addr(sb_addr), .sb_din(sb_din), .sb_dout(sb_dout)
  );

  for (genvar b = 0; b < 4; b++) begin : g_acc_bank
    mei_sram_2p256x32 u_bank (
      .clk(clk), .idle(1'b0),
      .rd_en(bk_rd_en[b]), .rd_addr(bk_rd_addr[b]), .rd_data(bk_rd_data[b]),
      .wr_en(bk_wr_en[b]), .wr_addr(bk_wr_addr[b]), .wr_data(bk_wr_data[b])
    );

    // the wrapper forbids a read and a write of one address in a cycle
    always @(posedge clk) begin
      if (rst_n && bk_rd_en[b] && bk_wr_en[b] && bk_rd_addr[b] == bk_wr_addr[b]) begin
        $error("bank %0d: read and write of address %0d in one cycle", b, bk_rd_addr[b]);
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_stokes_bank
    mei_sram_1p512x64 u_bank (
      .clk(clk), .idle(1'b0),
      .men(sb_men[b]), .wen(sb_wen[b]), .ren(sb_ren[b]), .addr(sb_addr[b]), .din(sb_din[b]), .dout(sb_dout[b])
    );
  end

  // STIMULUS FILES
  logic [79:0] commands [MAX_COMMANDS];
  logic [15:0] shift_list [MAX_COMMANDS];
  logic [63:0] expected [MAX_WAVES*256];
  logic [255:0] config_words [11];

  int passed;
  int failed;
  int cycle;
  int command_count;
  int wave_count;
  int width;
  int height;
  int frames;
  int gaps;
  int wave_cycles;
  int waves_done;
  int sofs_sent;
  int max_stretch_x1000;
  int wave_words;
  int wave_first;
  logic finished;
  logic late_busy;                                  // a late shift write is timed to the cycle
  logic measure;                                    // stream without gaps or shift writes
  string dir;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // PIXEL DRIVER
  // Inputs change at the falling edge; a word counts as taken when
  // pix_valid and pix_ready are both high at the rising edge.
  task automatic offer(input logic [79:0] command);
    pix_data = command[63:0];
    pix_state = command[65:64];
    pix_wave = command[68:66];
    pix_sof = command[69];
    if (gaps != 0) begin
      while ($urandom_range(0, 3) == 0) begin
        pix_valid = 1'b0;
        @(negedge clk);
      end
    end
    pix_valid = 1'b1;
    #1;
    while (!pix_ready) begin
      @(negedge clk);
      #1;
    end
    if (command[72]) begin
      wave_first = cycle;
      wave_words = 0;
    end
    wave_words++;
    if (command[73]) begin
      // cycles per word of this frame, in thousandths
      max_stretch_x1000 = (1000 * (cycle - wave_first + 1)) / wave_words > max_stretch_x1000 ?
                          (1000 * (cycle - wave_first + 1)) / wave_words : max_stretch_x1000;
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  task automatic write_shift(input logic [15:0] data);
    shift_we = 1'b1;
    shift_wdata = data;
    @(negedge clk);
    shift_we = 1'b0;
  endtask

  task automatic drive();
    int sof_before;
    for (int n = 0; n < command_count; n++) begin
      case (int'(commands[n][79:76]))
        OP_WORD: begin
          offer(commands[n]);
          if (commands[n][69]) begin
            sofs_sent++;
          end
        end
        OP_SHIFT: begin
          // the previous frame must have taken its shift first
          while (frames_taken != sofs_sent) begin
            @(negedge clk);
          end
          write_shift(commands[n][15:0]);
        end
        OP_LATE_SHIFT: begin
          // Drain the input buffer, offer the pix_sof word and write the
          // shift in the cycle after, which is when the word is taken.
          late_busy = 1'b1;
          while (frames_taken != sofs_sent || !cfg.stream_en) begin
            @(negedge clk);
          end
          repeat (4) @(negedge clk);
          n++;
          sof_before = int'(frames_taken);
          pix_data = commands[n][63:0];
          pix_state = commands[n][65:64];
          pix_wave = commands[n][68:66];
          pix_sof = commands[n][69];
          pix_valid = 1'b1;
          #1;
          while (!pix_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          pix_valid = 1'b0;
          sofs_sent++;
          check(int'(frames_taken) == sof_before, "late shift: pix_sof word taken early");
          write_shift(commands[n - 1][15:0]);
          check(int'(frames_taken) == sof_before + 1, "late shift: pix_sof word not taken with the write");
          check(shift_pending, "late shift: the write is not pending");
          late_busy = 1'b0;
        end
        default: begin
          n = command_count;
        end
      endcase
    end
  endtask

  // SHIFTS UNDER SHIFT_WAIT
  task automatic shift_writer();
    for (int k = 0; k < sofs_expected(); k++) begin
      while (frames_taken != k && !finished) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 12)) @(negedge clk);
      write_shift(shift_list[k]);
    end
  endtask

  function automatic int sofs_expected();
    int count;
    count = 0;
    for (int n = 0; n < command_count; n++) begin
      if (commands[n][79:76] == 4'(OP_WORD) && commands[n][69]) begin
        count++;
      end
    end
    return count;
  endfunction

  // STREAM_EN PAUSES
  // STREAM_EN is cleared now and then for a few cycles. pix_ready must be low
  // from the edge after, and the Stokes check shows that no word is lost.
  task automatic stream_pauses();
    int length;
    while (!finished) begin
      repeat ($urandom_range(100, 400)) @(negedge clk);
      if (finished) begin
        break;
      end
      if (late_busy) begin
        continue;
      end
      length = $urandom_range(2, 30);
      cfg.stream_en = 1'b0;
      for (int k = 0; k < length; k++) begin
        @(negedge clk);
        check(!pix_ready, "pix_ready low while STREAM_EN is clear");
      end
      cfg.stream_en = 1'b1;
    end
  endtask

  // STOKES CHECK
  // The inverter-busy input is held high while the bench reads a
  // wavelength, so the next demodulation waits for it.
  task automatic stokes_checker();
    int start_cycle;
    int wave;
    logic [63:0] word;
    start_cycle = 0;
    while (waves_done < wave_count) begin
      #1;
      if (wave_ready && !demod_busy && !inv_busy) begin
        start_cycle = cycle;
        wave = int'(wave_index);
      end
      if (wave_taken) begin
        check(cycle - start_cycle == wave_cycles, $sformatf("wave %0d: demodulation took %0d cycles, model %0d", wave, cycle - start_cycle, wave_cycles));
        check(tile_done == (wave == 5), $sformatf("wave %0d: tile_done %0d", wave, tile_done));
        inv_busy = 1'b1;
        @(negedge clk);
        check(!demod_busy, "demod_busy after wave_taken");
        for (int p = 0; p < 258; p++) begin
          st_rd_en = p < 256;
          st_rd_wave = 3'(wave);
          st_rd_pix = 8'(p);
          #1;
          if (p >= 2) begin
            word = expected[waves_done*256 + p - 2];
            check(st_rd_data == word, $sformatf("wave %0d pixel %0d: %h, model %h", wave, p - 2, st_rd_data, word));
          end
          @(negedge clk);
        end
        st_rd_en = 1'b0;
        repeat ($urandom_range(0, 20)) @(negedge clk);
        inv_busy = 1'b0;
        waves_done++;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    waves_done = 0;
    sofs_sent = 0;
    max_stretch_x1000 = 0;
    finished = 1'b0;
    late_busy = 1'b0;
    cfg = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_state = '0;
    pix_wave = '0;
    pix_sof = 1'b0;
    shift_we = 1'b0;
    shift_wdata = '0;
    clear_frames = 1'b0;
    inv_busy = 1'b0;
    st_rd_en = 1'b0;
    st_rd_wave = '0;
    st_rd_pix = '0;
    if (!$value$plusargs("cases=%s", dir)) begin
      $fatal(1, "no +cases=DIR");
    end
    $readmemh({dir, "/commands.hex"}, commands);
    $readmemh({dir, "/shifts.hex"}, shift_list);
    $readmemh({dir, "/expect.hex"}, expected);
    $readmemh({dir, "/config.hex"}, config_words);
    cfg.demod_m = config_words[0];
    width = int'(config_words[1]);
    height = int'(config_words[2]);
    frames = int'(config_words[3]);
    cfg.win_width = 6'(width);
    cfg.win_height = 6'(height);
    cfg.frames_per_wave = 8'(frames);
    cfg.shift_wait = config_words[4][0];
    cfg.demod_shift = 6'(config_words[5]);
    gaps = int'(config_words[6]);
    wave_count = int'(config_words[7]);
    command_count = int'(config_words[8]);
    wave_cycles = int'(config_words[9]);
    measure = config_words[10][0];

    rst_n = 1'b0;
    rst_early_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    rst_early_n = 1'b1;
    @(negedge clk);
    check(clearing && acc_busy && !pix_ready, "bank clear after reset");
    while (clearing) begin
      @(negedge clk);
    end

    // STREAM_EN
    repeat (20) begin
      @(negedge clk);
      check(!pix_ready, "pix_ready low after the bank clear while STREAM_EN is clear");
    end
    cfg.stream_en = 1'b1;
    @(negedge clk);
    check(pix_ready, "pix_ready one edge after STREAM_EN");

    fork
      drive();
      stokes_checker();
      if (cfg.shift_wait) begin
        shift_writer();
      end
      if (gaps != 0) begin
        stream_pauses();
      end
    join_any
    wait (waves_done == wave_count);
    finished = 1'b1;
    check(!acc_busy, "acc_busy after the last tile");
    check(int'(frames_taken) == sofs_sent, $sformatf("frames_taken %0d, sent %0d", frames_taken, sofs_sent));
    clear_frames = 1'b1;
    @(negedge clk);
    clear_frames = 1'b0;
    check(frames_taken == 0, "CLEAR_FRAMES");
    wait (cfg.stream_en);
    @(negedge clk);

    // EARLY CORE RESET
    // pix_ready falls at the first edge with rst_early_n low, and a word
    // offered after that is not taken.
    cfg.shift_wait = 1'b0;
    check(pix_ready, "pix_ready high before the early reset");
    rst_early_n = 1'b0;
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    @(negedge clk);
    check(!pix_ready, "pix_ready low one edge after rst_early_n");
    repeat (8) begin
      @(negedge clk);
      check(!pix_ready, "pix_ready stays low with rst_early_n low");
    end
    check(frames_taken == 1, $sformatf("word offered with rst_early_n low: %0d frames taken", frames_taken));
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    if (measure) begin
      check(max_stretch_x1000 == 1000, $sformatf("%0d.%03d cycles per word at full rate", max_stretch_x1000 / 1000, max_stretch_x1000 % 1000));
      $display("accum cycles per word %0d.%03d", max_stretch_x1000 / 1000, max_stretch_x1000 % 1000);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "accumulator bench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
