// Unit bench of the profile synthesizer against the model's rows and row cycles.
`timescale 1ns / 1ps

module tb_synth;

  localparam int MAX_PASSES = 32;
  localparam int WORDS_PER_PASS = 281;
  localparam int TIMEOUT = 4000;
  localparam int TABLES = 2;                // damping of the example and a lower one

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  mei_pkg::cfg_t cfg;
  logic start = 1'b0;
  logic [7:0] pixel = '0;
  logic [7:0][23:0] params = '0;
  logic busy;
  logic st_rd_en;
  logic [2:0] st_rd_wave;
  logic [7:0] st_rd_pix;
  logic [63:0] st_rd_data;
  logic tbl_we = 1'b0;
  logic [8:0] tbl_waddr = '0;
  logic [63:0] tbl_wdata = '0;
  logic tbl_men;
  logic tbl_wen;
  logic tbl_ren;
  logic [8:0] tbl_addr;
  logic [63:0] tbl_din;
  logic [63:0] tbl_dout;
  logic row_valid;
  logic row_ready = 1'b1;
  logic [1:0] row_stokes;
  logic row_last;
  logic [23:0] row_res;
  logic [7:0][23:0] row_jac;

  always #4.1665 clk = ~clk;

  mei_synth dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg(cfg),
    .start(start),
    .pixel(pixel),
    .params(params),
    .busy(busy),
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

  // CASE FILES
  logic [63:0] table_words [TABLES * 512];
  logic [23:0] cfg_words [8];
  logic [63:0] pass_words [1 + MAX_PASSES * WORDS_PER_PASS];
  string folder;

  // TABLE SRAM: request in cycle t, data on the output in cycle t+2
  logic [63:0] table_mem [512];
  logic [63:0] table_macro;
  logic table_read;

  always_ff @(posedge clk) begin
    table_read <= tbl_men && tbl_ren && !tbl_wen;
    if (tbl_men && tbl_wen) begin
      table_mem[tbl_addr] <= tbl_din;
    end else if (tbl_men && tbl_ren) begin
      table_macro <= table_mem[tbl_addr];
    end
    if (table_read) begin
      tbl_dout <= table_macro;
    end
  end

  // STOKES BANKS: the observed words of the running pass
  logic [5:0][63:0] observed;
  logic [63:0] stokes_macro;
  logic stokes_read;
  logic [7:0] expected_pixel;
  int pixel_errors = 0;

  always_ff @(posedge clk) begin
    stokes_read <= st_rd_en;
    if (st_rd_en) begin
      stokes_macro <= observed[st_rd_wave];
      if (st_rd_pix != expected_pixel) begin
        pixel_errors <= pixel_errors + 1;
      end
    end
    if (stokes_read) begin
      st_rd_data <= stokes_macro;
    end
  end

  // CYCLE COUNT AND ROW MONITOR
  int cycle = 0;
  int start_cycle = 0;
  int row_count = 0;
  int row_errors = 0;
  int cycle_errors = 0;
  int first_valid = -1;
  bit exact_cycles = 1'b0;
  int base = 0;

  function automatic logic [23:0] field(input int index);
    return pass_words[base + index][23:0];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (row_valid && first_valid < 0) begin
      first_valid = cycle - start_cycle;
    end
    if (row_valid && row_ready && busy) begin
      int w;
      bit ok;
      w = 17 + 11 * row_count;
      ok = (row_stokes == field(w + 1)[1:0]) && (row_res == field(w + 2));
      for (int k = 0; k < 8; k++) begin
        ok = ok && (row_jac[k] == field(w + 3 + k));
      end
      ok = ok && (row_last == (row_count == 23));
      if (!ok) begin
        row_errors <= row_errors + 1;
        $display("row %0d mismatch: stokes %0d res %h jac %h %h %h %h %h %h %h %h", row_count, row_stokes, row_res,
                 row_jac[0], row_jac[1], row_jac[2], row_jac[3], row_jac[4], row_jac[5], row_jac[6], row_jac[7]);
        $display("        expected: stokes %0d res %h jac %h %h %h %h %h %h %h %h", field(w + 1), field(w + 2),
                 field(w + 3), field(w + 4), field(w + 5), field(w + 6), field(w + 7), field(w + 8), field(w + 9), field(w + 10));
      end
      if (exact_cycles && (cycle - start_cycle) != int'(pass_words[base + w])) begin
        cycle_errors <= cycle_errors + 1;
        $display("row %0d at cycle %0d, model %0d", row_count, cycle - start_cycle, pass_words[base + w]);
      end
      row_count <= row_count + 1;
    end
  end

  // BACK-PRESSURE: 0 none, 1 random, 2 sparse (the sequencer must hold)
  logic [1:0] ready_mode = '0;
  int unsigned seed = 1;

  always @(posedge clk) begin
    #1;
    seed = seed * 1103515245 + 12345;
    case (ready_mode)
      2'd1: row_ready <= seed[16] | seed[17];
      2'd2: row_ready <= (seed[20:16] == 5'd0);
      default: row_ready <= 1'b1;
    endcase
  end

  // SEQUENCE
  int passed = 0;
  int failed = 0;
  int pixel_base = 0;
  int loaded = -1;

  task automatic load_table(input int index);
    for (int i = 0; i < 512; i++) begin
      #1;
      tbl_we = 1'b1;
      tbl_waddr = 9'(i);
      tbl_wdata = table_words[index * 512 + i];
      @(posedge clk);
    end
    #1;
    tbl_we = 1'b0;
    repeat (4) @(posedge clk);
    loaded = index;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/unit/synth/cases";
    end
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/cfg.hex"}, cfg_words);
    $readmemh({folder, "/passes.hex"}, pass_words);

    cfg = '0;
    for (int w = 0; w < 6; w++) begin
      cfg.wave_x[w] = cfg_words[w];
    end
    cfg.line_kb = cfg_words[6];
    cfg.line_kv = cfg_words[7];

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int p = 0; p < int'(pass_words[0]); p++) begin
      int timeout;
      base = 1 + p * WORDS_PER_PASS;
      // tables are loaded through the write port between passes
      if (int'(pass_words[base][15:8]) >= TABLES) begin
        $fatal(1, "pass %0d names table %0d", p, pass_words[base][15:8]);
      end
      if (int'(pass_words[base][15:8]) != loaded) begin
        load_table(int'(pass_words[base][15:8]));
      end
      ready_mode = pass_words[base][1:0];
      exact_cycles = (ready_mode == 2'd0);
      seed = 32'(p) + 32'd11;
      expected_pixel = pass_words[base + 1][7:0];
      for (int k = 0; k < 8; k++) begin
        params[k] = pass_words[base + 3 + k][23:0];
      end
      for (int w = 0; w < 6; w++) begin
        observed[w] = pass_words[base + 11 + w];
      end
      row_count = 0;
      first_valid = -1;
      row_errors = 0;
      cycle_errors = 0;
      pixel_base = pixel_errors;

      #1;
      pixel = expected_pixel;
      start = 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      #1;
      start = 1'b0;

      timeout = 0;
      while (busy && timeout < TIMEOUT) begin
        @(posedge clk);
        timeout++;
      end
      repeat (3) @(posedge clk);

      if (timeout >= TIMEOUT || row_count != 24 || row_errors != 0 || cycle_errors != 0 || pixel_errors != pixel_base
          || first_valid != int'(pass_words[base + 17])) begin
        failed++;
        $display("pass %0d FAILED: rows %0d, row errors %0d, cycle errors %0d, pixel errors %0d, first row at %0d (model %0d)",
                 p, row_count, row_errors, cycle_errors, pixel_errors - pixel_base, first_valid, pass_words[base + 17]);
      end else begin
        passed++;
        $display("pass %0d ok: first row at cycle %0d", p, first_valid);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "synthesizer bench failed");
    end
    $finish;
  end

endmodule
