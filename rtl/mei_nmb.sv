// Normal-matrix builder: weighted row products summed on LANES MAC lanes.
module mei_nmb #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  mei_pkg::cfg_t cfg,
  input  logic pass_start,
  input  logic row_valid,
  output logic row_ready,
  input  logic [1:0] row_stokes,
  input  logic row_last,
  input  logic [23:0] row_res,
  input  logic [7:0][23:0] row_jac,
  output logic first_row,
  output logic pass_done,
  output logic [LANES-1:0][47:0] sum_head,
  input  logic sum_shift,
  output logic [47:0] chi
);

  localparam int NSUM = mei_pkg::NSUM;
  localparam int DEPTH = 5;                         // row buffer
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROW_CYCLES = (NSUM + LANES - 1) / LANES;
  localparam int SLOTS = 11;                        // front products per row
  localparam int LANE_START_SLOT = 2;

  // Row (i) and column (j) of every sum; column 8 is the residual.
  function automatic logic [NSUM*4-1:0] pair_table(input bit column);
    logic [NSUM*4-1:0] table_bits;
    int n;
    n = 0;
    table_bits = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        table_bits[n*4 +: 4] = column ? 4'(j) : 4'(i);
        n++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      table_bits[n*4 +: 4] = column ? 4'd8 : 4'(i);
      n++;
    end
    return table_bits;
  endfunction

  // Padded to 64 entries so that every 6-bit index reads a defined entry.
  localparam logic [255:0] ROW_OF = 256'(pair_table(1'b0));
  localparam logic [255:0] COL_OF = 256'(pair_table(1'b1));

  typedef struct packed {
    logic last;
    logic [1:0] stokes;
    logic [23:0] res;
    logic [7:0][23:0] jac;
  } row_t;

  // CONTROL
  logic [COUNT_BITS-1:0] count;
  logic [1:0] pre_rows;                             // buffered rows the front has started
  logic front_busy;
  logic [3:0] front_slot;
  logic front_src;                                  // buffer position of the front's row
  logic front_bank;
  logic lanes_busy;
  logic [5:0] lane_cycle;
  logic lane_bank;
  logic first_pending;
  logic [1:0] done_pipe;
  logic [1:0] row_end_pipe;
  logic fresh;                                      // first row of a pass: sums start from zero
  logic [1:0] front_valid;
  logic [LANES-1:0] lane_valid_a;
  logic [LANES-1:0] lane_valid_b;

  logic push;
  logic pop;
  logic front_free;
  logic front_go;
  logic lanes_free;
  logic front_early;
  logic lanes_go;
  logic [COUNT_BITS-1:0] count_next;
  logic gate_enable;
  logic gclk;

  row_t buffer [DEPTH];

  assign push = row_valid & row_ready;
  assign pop = lanes_busy & (lane_cycle == 6'(ROW_CYCLES - 1));
  // The first row of a pass counts as arrived when the lanes start on it.
  assign first_row = lanes_go & first_pending;

  assign front_free = ~front_busy | (front_slot == 4'(SLOTS - 1));
  assign front_go = front_free & ({1'b0, count} + (COUNT_BITS + 1)'(push) > (COUNT_BITS + 1)'(pre_rows)) & ~(pre_rows == 2'd2 & ~pop);
  assign lanes_free = ~lanes_busy | pop;
  assign front_early = front_busy & (front_src == pop) & (front_slot < 4'(LANE_START_SLOT));
  assign lanes_go = lanes_free & ((pre_rows == 2'd2) | (pre_rows == 2'd1 & ~pop)) & ~front_early;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      row_ready <= 1'b0;
      pre_rows <= '0;
      front_busy <= 1'b0;
      front_slot <= '0;
      front_src <= 1'b0;
      front_bank <= 1'b0;
      lanes_busy <= 1'b0;
      lane_cycle <= '0;
      lane_bank <= 1'b0;
      first_pending <= 1'b0;
      done_pipe <= '0;
      row_end_pipe <= '0;
      fresh <= 1'b0;
      pass_done <= 1'b0;
      front_valid <= '0;
      lane_valid_a <= '0;
      lane_valid_b <= '0;
    end else begin
      count <= count_next;
      row_ready <= count_next < COUNT_BITS'(DEPTH);
      pre_rows <= pre_rows + {1'b0, front_go} - {1'b0, pop};

      if (front_go) begin
        front_src <= pre_rows[0] ^ pop;
      end else if (pop) begin
        front_src <= 1'b0;
      end
      if (front_go) begin
        front_slot <= '0;
      end else begin
        front_slot <= front_slot + 4'd1;
      end
      if (front_busy & front_slot == 4'(SLOTS - 1)) begin
        front_bank <= ~front_bank;
      end
      front_busy <= front_go | (front_busy & front_slot != 4'(SLOTS - 1));

      if (lanes_go) begin
        lane_cycle <= '0;
      end else begin
        lane_cycle <= lane_cycle + 6'd1;
      end
      if (pop) begin
        lane_bank <= ~lane_bank;
      end
      lanes_busy <= lanes_go | (lanes_busy & ~pop);

      first_pending <= pass_start | (first_pending & ~lanes_go);
      done_pipe <= {done_pipe[0], pop & buffer[0].last};
      pass_done <= done_pipe[1];
      row_end_pipe <= {row_end_pipe[0], pop};
      fresh <= pass_start | (fresh & ~row_end_pipe[1]);

      front_valid <= {front_valid[0], front_busy};
      for (int l = 0; l < LANES; l++) begin
        lane_valid_a[l] <= lanes_busy & (lane_cycle * LANES + l < NSUM);
      end
      lane_valid_b <= lane_valid_a;
    end
  end

  // DATAPATH CLOCK
  assign gate_enable = row_valid | (count != '0) | (|front_valid) | (|lane_valid_a) | (|lane_valid_b) | pass_start;

  mei_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // ROW BUFFER
  // Rows move toward position 0, where the lanes read their row, so both
  // readers use fixed positions and no wide read multiplexer is needed.
  row_t row_in;

  assign row_in.last = row_last;
  assign row_in.stokes = row_stokes;
  assign row_in.res = row_res;
  assign row_in.jac = row_jac;

  row_t buffer_up [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH - 1; e++) begin
      buffer_up[e] = buffer[e + 1];
    end
    buffer_up[DEPTH-1] = buffer[DEPTH-1];
  end

  // Each position sits behind a clock gate of its own, under the unit's
  // gate, that opens only when a row arrives there or the rows move up, so
  // the positions need no hold multiplexer. Each is a variable of its own, as
  // in the synthesizer's lanes.
  for (genvar e = 0; e < DEPTH; e++) begin : g_position
    logic position_load;
    logic position_we;
    logic position_clk;

    assign position_load = push & (count - COUNT_BITS'(pop) == COUNT_BITS'(e));
    assign position_we = position_load | pop;

    mei_clock_gate u_position_gate (
      .clk(gclk),
      .enable(position_we),
      .test_enable(scan_en),
      .gclk(position_clk)
    );

    row_t position;

    always_ff @(posedge position_clk) begin
      if (position_load) begin
        position <= row_in;
      end else begin
        position <= buffer_up[e];
      end
    end

    assign buffer[e] = position;
  end

  // FRONT MULTIPLIER
  // Slot order J0, r, J1..J7, then u8 * r in two halves of r for
  // chi-square. A 24x17 product covers the 16-bit weight and both halves.
  row_t front_row;
  logic [23:0] front_value;
  logic [16:0] front_factor;
  logic [23:0] front_a;
  logic [16:0] front_b;
  logic [3:0] slot_a;
  logic [3:0] slot_b;
  logic bank_a;
  logic bank_b;
  logic signed [32:0] front_lo;
  logic signed [32:0] front_hi;
  logic signed [40:0] front_product;
  logic [1:0][7:0][23:0] weighted;                  // u[0..7], two rows
  logic [23:0] weighted_res;                        // u8
  logic [23:0] rounded_u;
  logic [30:0] chi_low;                             // low half of u8 * r, divided by 32
  logic chi_round;
  logic [47:0] chi_sum;

  assign front_row = front_src ? buffer[1] : buffer[0];

  always_comb begin
    case (front_slot)
      4'd0: front_value = front_row.jac[0];
      4'd1: front_value = front_row.res;
      4'd9: front_value = weighted_res;
      4'd10: front_value = weighted_res;
      default: front_value = front_row.jac[3'(front_slot - 4'd1)];
    endcase
  end

  always_comb begin
    case (front_slot)
      4'd9: front_factor = {5'd0, front_row.res[11:0]};
      4'd10: front_factor = {{5{front_row.res[23]}}, front_row.res[23:12]};
      default: front_factor = {1'b0, cfg.weight[front_row.stokes]};
    endcase
  end

  always_ff @(posedge gclk) begin
    front_a <= front_value;
    front_b <= front_factor;
    slot_a <= front_slot;
    bank_a <= front_bank;

    front_lo <= $signed(front_a) * $signed({1'b0, front_b[7:0]});
    front_hi <= $signed(front_a) * $signed(front_b[16:8]);
    slot_b <= slot_a;
    bank_b <= bank_a;
  end

  assign front_product = (41'(front_hi) <<< 8) + 41'(front_lo);

  // The weight is below one, so the rounded product always fits 24 bits
  // and the clamp of the numerics section never acts.
  assign rounded_u = front_product[39:16] + {23'd0, front_product[15] & ((|front_product[14:0]) | front_product[16])};

  always_ff @(posedge gclk) begin
    if (front_valid[1] & slot_b == 4'd0) begin
      weighted[bank_b][0] <= rounded_u;
    end
    if (front_valid[1] & slot_b == 4'd1) begin
      weighted_res <= rounded_u;
    end
    if (front_valid[1] & slot_b > 4'd1 & slot_b < 4'd9) begin
      weighted[bank_b][3'(slot_b - 4'd1)] <= rounded_u;
    end
    if (slot_b == 4'd9) begin
      chi_low <= front_product[35:5];
      chi_round <= front_product[4] & ((|front_product[3:0]) | front_product[5]);
    end
  end

  // CHI-SQUARE
  // u8 * r = high * 2^12 + low, so the rounded quotient is high * 2^7 plus
  // the stored low quotient, and only the low half decides the rounding.
  // Every chi product is at least zero, so only the upper limit applies.
  assign chi_sum = chi + (48'(front_hi) <<< 15) + (48'(front_lo) <<< 7) + 48'($signed(chi_low)) + {47'd0, chi_round};

  always_ff @(posedge gclk) begin
    if (pass_start) begin
      chi <= '0;
    end else if (front_valid[1] & slot_b == 4'd10) begin
      if (chi_sum[47]) begin
        chi <= {1'b0, {47{1'b1}}};
      end else begin
        chi <= chi_sum;
      end
    end
  end

  // MAC LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int CHAIN = (NSUM - l + LANES - 1) / LANES;

    logic [5:0] sum_index;
    logic [3:0] row_index;
    logic [3:0] col_index;
    logic [23:0] col_value;
    logic [23:0] mac_a;
    logic [23:0] mac_b;
    logic signed [36:0] mac_lo;
    logic signed [35:0] mac_hi;
    logic mac_round_up;
    logic [47:0] mac_base;
    logic signed [48:0] mac_sum;
    logic chain_enable;
    logic chain_clk;
    logic [47:0] mac_result;
    logic [CHAIN-1:0][47:0] chain;

    assign sum_index = 6'(lane_cycle * LANES + l);
    assign row_index = ROW_OF[sum_index*4 +: 4];
    assign col_index = COL_OF[sum_index*4 +: 4];
    assign col_value = (col_index == 4'd8) ? buffer[0].res : buffer[0].jac[col_index[2:0]];

    always_ff @(posedge gclk) begin
      mac_a <= weighted[lane_bank][row_index[2:0]];
      mac_b <= col_value;

      mac_lo <= $signed(mac_a) * $signed({1'b0, mac_b[11:0]});
      mac_hi <= $signed(mac_a) * $signed(mac_b[23:12]);
    end

    // The product is hi * 2^12 + lo, so its quotient by 32 is hi * 2^7 plus
    // the quotient of lo, and the rounding bits all lie in lo.
    assign mac_round_up = mac_lo[4] & ((|mac_lo[3:0]) | mac_lo[5]);
    assign mac_base = fresh ? 48'd0 : chain[0];
    assign mac_sum = {mac_base[47], mac_base} + (49'(mac_hi) <<< 7) + 49'($signed(mac_lo[36:5])) + {48'd0, mac_round_up};

    always_comb begin
      if (mac_sum[48] != mac_sum[47]) begin
        mac_result = {mac_sum[48], {47{~mac_sum[48]}}};
      end else begin
        mac_result = mac_sum[47:0];
      end
    end

    // The chain has a clock gate of its own, so its registers need no hold
    // multiplexer. The clock runs only for a product or a read-out shift.
    // The tail takes the adder output in both cases, because the sums are
    // read only once and the next pass starts from zero.
    assign chain_enable = lane_valid_b[l] | sum_shift;

    mei_clock_gate u_chain_gate (
      .clk(clk),
      .enable(chain_enable),
      .test_enable(scan_en),
      .gclk(chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      for (int p = 0; p < CHAIN - 1; p++) begin
        chain[p] <= chain[p + 1];
      end
      chain[CHAIN-1] <= mac_result;
    end

    assign sum_head[l] = chain[0];
  end

endmodule
