// Core resets asserted at many points of a clk_core cycle, against the pins of every SRAM macro and the table contents.
`timescale 1ns/1ps

module tb_reset_assert;
  import mei_pkg::*;

  localparam real CORE_PERIOD = 8.333;
  localparam real REG_PERIOD = 40.0;
  localparam int PORTS = 12;
  localparam int PHASES = 9;

  // PORTS
  logic clk_core;
  logic rst_core_n;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic [1:0] pix_state;
  logic [2:0] pix_wave;
  logic pix_sof;
  logic res_valid;
  logic [127:0] res_params;
  logic [31:0] res_info;
  logic clk_reg;
  logic rst_reg_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  rainier_mei dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_state(pix_state),
    .pix_wave(pix_wave),
    .pix_sof(pix_sof),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_params(res_params),
    .res_info(res_info),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  realtime core_rise = 0.0;               // time of the latest rising edge of clk_core

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      if (!clk_core) begin
        core_rise = $realtime;
      end
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(3.1);
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end
  end

  // Points of a clk_core cycle in ns after a rising edge; the last two are 83 ps and 23 ps
  // before the next edge.
  function automatic real phase_ns(input int point);
    case (point % PHASES)
      0: return 0.05;
      1: return 1.0;
      2: return 2.5;
      3: return 4.1;
      4: return 4.25;
      5: return 6.0;
      6: return 7.5;
      7: return 8.25;
      default: return 8.31;
    endcase
  endfunction

  // MACRO PINS
  // One vector per macro port: MEN in bit 79, then WEN, REN, address and data.
  logic [PORTS-1:0][79:0] pins;
  string port_name [PORTS];

  assign pins[0] = {dut.u_vf_table.u_macro.A_MEN, dut.u_vf_table.u_macro.A_WEN, dut.u_vf_table.u_macro.A_REN,
                    dut.u_vf_table.u_macro.A_ADDR, dut.u_vf_table.u_macro.A_DIN, 4'd0};
  assign pins[1] = {dut.u_stokes_bank0.u_macro.A_MEN, dut.u_stokes_bank0.u_macro.A_WEN,
                    dut.u_stokes_bank0.u_macro.A_REN, dut.u_stokes_bank0.u_macro.A_ADDR,
                    dut.u_stokes_bank0.u_macro.A_DIN, 4'd0};
  assign pins[2] = {dut.u_stokes_bank1.u_macro.A_MEN, dut.u_stokes_bank1.u_macro.A_WEN,
                    dut.u_stokes_bank1.u_macro.A_REN, dut.u_stokes_bank1.u_macro.A_ADDR,
                    dut.u_stokes_bank1.u_macro.A_DIN, 4'd0};
  assign pins[3] = {dut.u_stokes_bank2.u_macro.A_MEN, dut.u_stokes_bank2.u_macro.A_WEN,
                    dut.u_stokes_bank2.u_macro.A_REN, dut.u_stokes_bank2.u_macro.A_ADDR,
                    dut.u_stokes_bank2.u_macro.A_DIN, 4'd0};
  assign pins[4] = {dut.u_acc_bank0.u_macro.A_MEN, dut.u_acc_bank0.u_macro.A_WEN, dut.u_acc_bank0.u_macro.A_REN,
                    dut.u_acc_bank0.u_macro.A_ADDR, dut.u_acc_bank0.u_macro.A_DIN, 37'd0};
  assign pins[5] = {dut.u_acc_bank0.u_macro.B_MEN, dut.u_acc_bank0.u_macro.B_WEN, dut.u_acc_bank0.u_macro.B_REN,
                    dut.u_acc_bank0.u_macro.B_ADDR, dut.u_acc_bank0.u_macro.B_DIN, 37'd0};
  assign pins[6] = {dut.u_acc_bank1.u_macro.A_MEN, dut.u_acc_bank1.u_macro.A_WEN, dut.u_acc_bank1.u_macro.A_REN,
                    dut.u_acc_bank1.u_macro.A_ADDR, dut.u_acc_bank1.u_macro.A_DIN, 37'd0};
  assign pins[7] = {dut.u_acc_bank1.u_macro.B_MEN, dut.u_acc_bank1.u_macro.B_WEN, dut.u_acc_bank1.u_macro.B_REN,
                    dut.u_acc_bank1.u_macro.B_ADDR, dut.u_acc_bank1.u_macro.B_DIN, 37'd0};
  assign pins[8] = {dut.u_acc_bank2.u_macro.A_MEN, dut.u_acc_bank2.u_macro.A_WEN, dut.u_acc_bank2.u_macro.A_REN,
                    dut.u_acc_bank2.u_macro.A_ADDR, dut.u_acc_bank2.u_macro.A_DIN, 37'd0};
  assign pins[9] = {dut.u_acc_bank2.u_macro.B_MEN, dut.u_acc_bank2.u_macro.B_WEN, dut.u_acc_bank2.u_macro.B_REN,
                    dut.u_acc_bank2.u_macro.B_ADDR, dut.u_acc_bank2.u_macro.B_DIN, 37'd0};
  assign pins[10] = {dut.u_acc_bank3.u_macro.A_MEN, dut.u_acc_bank3.u_macro.A_WEN, dut.u_acc_bank3.u_macro.A_REN,
                     dut.u_acc_bank3.u_macro.A_ADDR, dut.u_acc_bank3.u_macro.A_DIN, 37'd0};
  assign pins[11] = {dut.u_acc_bank3.u_macro.B_MEN, dut.u_acc_bank3.u_macro.B_WEN, dut.u_acc_bank3.u_macro.B_REN,
                     dut.u_acc_bank3.u_macro.B_ADDR, dut.u_acc_bank3.u_macro.B_DIN, 37'd0};

  initial begin
    port_name = '{"u_vf_table A", "u_stokes_bank0 A", "u_stokes_bank1 A", "u_stokes_bank2 A", "u_acc_bank0 A",
                  "u_acc_bank0 B", "u_acc_bank1 A", "u_acc_bank1 B", "u_acc_bank2 A", "u_acc_bank2 B",
                  "u_acc_bank3 A", "u_acc_bank3 B"};
  end

  // Ports with MEN high or unknown
  function automatic logic [PORTS-1:0] enabled_ports();
    logic [PORTS-1:0] enabled;
    for (int p = 0; p < PORTS; p++) begin
      enabled[p] = pins[p][79] !== 1'b0;
    end
    return enabled;
  endfunction

  // Every change is logged. One at a time other than a rising edge of clk_core, with MEN high
  // before or after it, is a violation.
  int pin_log;
  bit watching = 1'b0;
  longint unsigned changes = 0;
  int violations = 0;

  function automatic void pin_change(input string name, input logic [79:0] old_pins, input logic [79:0] new_pins);
    if (!watching) begin
      return;
    end
    changes++;
    $fdisplay(pin_log, "%0.3f %s %h %h", $realtime, name, old_pins, new_pins);
    if ($realtime != core_rise && (old_pins[79] !== 1'b0 || new_pins[79] !== 1'b0)) begin
      violations++;
      if (violations <= 20) begin
        $display("FAIL %0.3f ns: %s pins changed between clk_core edges with MEN high: %h to %h", $realtime, name,
                 old_pins, new_pins);
      end
    end
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_watch
    logic [79:0] previous = '0;

    always @(pins[p]) begin
      pin_change(port_name[p], previous, pins[p]);
      previous = pins[p];
    end
  end

  // In a simulation without delays the asynchronous reset of the core flops acts at the clock
  // edge that asserts it, so its pin changes pass the check above. The macros must therefore be
  // disabled already in the half cycle before that edge.
  logic [PORTS-1:0] enabled_at_fall = '0;
  int reset_violations = 0;

  always @(negedge clk_core) begin
    enabled_at_fall = enabled_ports();
  end

  always @(negedge dut.rst_n) begin
    if (watching && enabled_at_fall != '0) begin
      reset_violations++;
      if (reset_violations <= 20) begin
        $display("FAIL %0.3f ns: core flops reset with macro ports enabled: %b", $realtime, enabled_at_fall);
      end
    end
  end

  // TABLE
  // The table as the accepted writes leave it. A write counts from the cycle in which the core
  // carries it out, which is also the cycle that raises the acknowledge.
  logic [63:0] expected [512];
  int table_writes = 0;
  int writes_in_reset = 0;                // carried out with the reset already sampled low
  int mismatches = 0;
  int ack_errors = 0;
  bit ack_due = 1'b0;

  always @(posedge clk_core) begin
    if (watching && dut.tbl_we === 1'b1) begin
      expected[dut.tbl_waddr] = dut.tbl_wdata;
      table_writes++;
      ack_due = 1'b1;
      if (rst_core_n === 1'b0) begin
        writes_in_reset++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (ack_due && dut.u_regport.ack_level !== 1'b1) begin
      ack_errors++;
      $display("FAIL %0.3f ns: table write carried out without raising the acknowledge", $realtime);
    end
    ack_due = 1'b0;
  end

  // A wrong entry is reported once and then taken as it stands.
  task automatic check_table(input string where);
    for (int k = 0; k < 512; k++) begin
      if (dut.u_vf_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== expected[k]) begin
        mismatches++;
        if (mismatches <= 20) begin
          $display("FAIL %0.3f ns: %s: table entry %0d holds %h, written %h", $realtime, where, k,
                   dut.u_vf_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k], expected[k]);
        end
        expected[k] = dut.u_vf_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
      end
    end
  endtask

  // REGISTER HOST
  int host_errors = 0;

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1) begin
      host_errors++;
      $display("FAIL %0.3f ns: no acknowledge for address 0x%02h", $realtime, addr);
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // PIXEL STREAM
  // One-word frames, four states a wavelength, while streaming is set.
  bit streaming = 1'b0;
  bit taken = 1'b0;
  int words = 0;

  always @(posedge clk_core) begin
    taken = pix_valid === 1'b1 && pix_ready === 1'b1;
  end

  always @(negedge clk_core) begin
    if (taken) begin
      words++;
    end
    if (streaming && (taken || pix_valid !== 1'b1)) begin
      pix_valid = 1'b1;
      pix_sof = 1'b1;
      pix_state = 2'(words % 4);
      pix_wave = 3'(words / 4 % 6);
      pix_data = {$urandom(), $urandom()};
    end else if (!streaming && taken) begin
      pix_valid = 1'b0;
    end
  end

  // CORE RESET
  // Asserted at a point of a cycle and held for three to five edges. Ports with MEN high from
  // the assertion to the third edge are counted, so the run shows that every kind of macro was
  // busy under some reset.
  int resets = 0;
  int busy_table = 0;
  int busy_stokes = 0;
  int busy_acc = 0;

  task automatic core_reset_at(input int point);
    logic [PORTS-1:0] busy;
    @(posedge clk_core);
    #(phase_ns(point));
    busy = enabled_ports();
    rst_core_n = 1'b0;
    resets++;
    repeat (3) begin
      @(posedge clk_core);
      #(0.1);
      busy |= enabled_ports();
    end
    repeat (point % 3) @(posedge clk_core);
    #(phase_ns(point + 4));
    rst_core_n = 1'b1;
    busy_table += int'(busy[0]);
    busy_stokes += int'(|busy[3:1]);
    busy_acc += int'(|busy[11:4]);
  endtask

  // SWEEPS
  bit hi_started = 1'b0;

  initial begin
    string log_name;
    if (!$value$plusargs("pin_log=%s", log_name)) begin
      log_name = "reset_assert_pins.log";
    end
    pin_log = $fopen(log_name, "w");
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_state = '0;
    pix_wave = '0;
    pix_sof = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(100.0);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (300) @(negedge clk_core);
    for (int k = 0; k < 512; k++) begin
      expected[k] = dut.u_vf_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
    end
    watching = 1'b1;

    // Table writes through the register port: the reset falls from 0 to 29 cycles after the
    // TABLE_HI request rises, at each of the points of a cycle.
    for (int point = 0; point < 30 * PHASES; point++) begin
      hi_started = 1'b0;
      fork
        begin
          reg_write(A_TABLE_PTR, 32'((point * 37) % 512));
          reg_write(A_TABLE_LO, $urandom());
          hi_started = 1'b1;
          reg_write(A_TABLE_HI, $urandom());
        end
        begin
          wait (hi_started);
          @(negedge clk_reg);
          repeat (point / PHASES) @(posedge clk_core);
          core_reset_at(point);
        end
      join
      repeat (8) @(posedge clk_core);
      check_table($sformatf("table write, reset %0d", point));
    end
    $display("table writes: %0d carried out, %0d of them with the reset already sampled", table_writes,
             writes_in_reset);

    // Table reads by the synthesizer: a pass at the reset configuration, reset at points across it.
    for (int point = 0; point < 5 * PHASES; point++) begin
      reg_write(A_CMD, 32'h1);
      repeat (5 + 23 * point) @(posedge clk_core);
      core_reset_at(point);
      repeat (8) @(posedge clk_core);
      check_table($sformatf("table read, reset %0d", point));
    end

    // Stream, demodulation and inversion: one-word frames with AUTO_RUN set.
    streaming = 1'b1;
    for (int point = 0; point < 6 * PHASES; point++) begin
      reg_write(A_WINDOW, 32'h0004_0104);
      reg_write(A_DEMOD_SHIFT, 32'd4);
      reg_write(A_CTRL, 32'h5);
      repeat (20 + 61 * point) @(posedge clk_core);
      core_reset_at(point);
      repeat (8) @(posedge clk_core);
      check_table($sformatf("stream, reset %0d", point));
    end
    streaming = 1'b0;
    repeat (400) @(negedge clk_core);
    check_table("end");
    watching = 1'b0;
    $fclose(pin_log);

    $display("%0d resets, %0d pin changes logged; macros busy under a reset: table %0d, Stokes %0d, accumulator %0d",
             resets, changes, busy_table, busy_stokes, busy_acc);
    $display("%0d words streamed", words);
    if (writes_in_reset == 0 || busy_table == 0 || busy_stokes == 0 || busy_acc == 0) begin
      $display("FAIL: the sweeps did not reach every case");
      violations++;
    end
    if (violations == 0 && reset_violations == 0 && mismatches == 0 && ack_errors == 0 && host_errors == 0) begin
      $display("RESET ASSERT PASS");
    end else begin
      $display("RESET ASSERT FAIL: %0d pin changes and %0d resets with macros enabled, %0d table entries wrong, %0d acknowledge errors, %0d host errors",
               violations, reset_violations, mismatches, ack_errors, host_errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("RESET ASSERT FAIL: watchdog");
    $finish;
  end

endmodule
