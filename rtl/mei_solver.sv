// Levenberg-Marquardt solver: damped LDLT solve of the normal equations in FP32.
module mei_solver #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  mei_pkg::cfg_t cfg,
  input  logic init,
  input  logic update,
  input  logic solve_start,
  output logic upd_done,
  output logic upd_accepted,
  output logic upd_converged,
  output logic solve_done,
  output logic solve_singular,
  output logic [7:0][23:0] p_cur,
  output logic [7:0][23:0] p_acc,
  output logic [47:0] chi_acc,
  input  logic [LANES-1:0][47:0] sum_head,
  output logic sum_shift,
  input  logic [47:0] chi
);

  import mei_pkg::*;

  localparam int CHAIN = (NSUM + LANES - 1) / LANES;
  localparam int RECIP_STEPS = 4;
  localparam logic [31:0] FP_TEN = 32'h41200000;
  localparam logic [31:0] FP_TENTH = 32'h3DCCCCCD;

  // Operation streams: slot 0 takes the pivot stream (square, pivot update,
  // scaling of the pivot row) and slot 1 the elimination stream (damping,
  // row updates, back substitution). A stalled pivot stream lends slot 0 to
  // the elimination stream.
  localparam logic [1:0] C_SQ = 2'd0;
  localparam logic [1:0] C_PIV = 2'd1;
  localparam logic [1:0] C_LM = 2'd2;
  localparam logic [1:0] C_DONE = 2'd3;

  localparam logic [2:0] B_DAMP = 3'd0;
  localparam logic [2:0] B_LAMX = 3'd1;
  localparam logic [2:0] B_UPD = 3'd2;
  localparam logic [2:0] B_BS = 3'd3;
  localparam logic [2:0] B_DONE = 3'd4;

  localparam logic [1:0] DST_NONE = 2'd0;
  localparam logic [1:0] DST_W = 2'd1;
  localparam logic [1:0] DST_LAM = 2'd2;
  localparam logic [1:0] DST_LAMT = 2'd3;

  localparam logic [2:0] SRC_A = 3'd0;
  localparam logic [2:0] SRC_R = 3'd1;
  localparam logic [2:0] SRC_BUF = 3'd2;
  localparam logic [2:0] SRC_CONST = 3'd3;
  localparam logic [2:0] SRC_MAX = 3'd4;
  localparam logic [2:0] SRC_D = 3'd5;
  localparam logic [31:0] FP_ONE = 32'h3F800000;

  typedef struct packed {
    logic [1:0] phase;
    logic [3:0] k;
    logic [3:0] j;
  } c_state_t;

  typedef struct packed {
    logic [2:0] phase;
    logic [3:0] f1;    // step k, or column m
    logic [3:0] f2;    // row i
    logic [3:0] f3;    // column j
  } b_state_t;

  typedef struct packed {
    logic valid;
    logic a_lam;
    logic [5:0] a_addr;
    logic [2:0] b_src;
    logic [2:0] b_row;
    logic [3:0] b_buf;
    logic b_tenth;
    logic c_zero;
    logic [5:0] c_addr;
    logic negate;
    logic [1:0] dst;
    logic [5:0] dst_addr;
  } op_t;

  // Position of entry (i, j) in sum order, j = 8 for the gradient.
  function automatic logic [5:0] index(input logic [3:0] i, input logic [3:0] j);
    logic [5:0] row;
    case (i[2:0])
      3'd0: row = 6'd0;
      3'd1: row = 6'd8;
      3'd2: row = 6'd15;
      3'd3: row = 6'd21;
      3'd4: row = 6'd26;
      3'd5: row = 6'd30;
      3'd6: row = 6'd33;
      default: row = 6'd35;
    endcase
    if (j == 4'd8) begin
      return 6'd36 + {3'd0, i[2:0]};
    end
    return row + {2'd0, j} - {2'd0, i};
  endfunction

  function automatic op_t op_none();
    op_t op;
    op = '0;
    return op;
  endfunction

  // CLOCK GATE
  logic upd_active;
  logic solve_active;
  logic gate_enable;
  logic gclk;

  assign gate_enable = init || update || solve_start || upd_active || solve_active;

  mei_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // STORAGE
  logic [31:0] work [NSUM];                       // working system
  logic [31:0] row_buf [2][8];                    // unscaled pivot rows, by step parity
  logic [31:0] lam;
  logic [31:0] lam_ten;

  // Multiply-add units
  logic [31:0] fma_a [2];
  logic [31:0] fma_b [2];
  logic [31:0] fma_c [2];
  logic fma_negate [2];
  logic [31:0] fma_result [2];
  logic [3:0] pipe_valid [2];
  logic [1:0] pipe_dst [2][4];
  logic [5:0] pipe_addr [2][4];
  logic wb_valid [2];
  logic [1:0] wb_dst [2];
  logic [5:0] wb_addr [2];

  for (genvar u = 0; u < 2; u++) begin : g_unit
    mei_fp32_fma u_fma (
      .clk(gclk),
      .a(fma_a[u]),
      .b(fma_b[u]),
      .c(fma_c[u]),
      .negate(fma_negate[u]),
      .result(fma_result[u])
    );
    assign wb_valid[u] = pipe_valid[u][3];
    assign wb_dst[u] = pipe_dst[u][3];
    assign wb_addr[u] = pipe_addr[u][3];
  end

  // Scoreboard: an entry is ready when no write is pending, or when its
  // write leaves a unit in this cycle and can be bypassed.
  logic [NSUM-1:0] busy;
  logic [63:0] busy_padded;
  logic [31:0] work_padded [64];

  // Padded to 64 entries so that every 6-bit address reads a defined value.
  always_comb begin
    busy_padded = 64'(busy);
    for (int n = 0; n < 64; n++) begin
      work_padded[n] = (n < NSUM) ? work[n % NSUM] : '0;
    end
  end

  function automatic logic entry_ready(input logic [5:0] addr);
    logic hit;
    hit = 1'b0;
    for (int u = 0; u < 2; u++) begin
      if (wb_valid[u] && wb_dst[u] == DST_W && wb_addr[u] == addr) begin
        hit = 1'b1;
      end
    end
    return !busy_padded[addr] || hit;
  endfunction

  function automatic logic [31:0] fetch(input logic [5:0] addr);
    logic [31:0] value;
    value = work_padded[addr];
    for (int u = 0; u < 2; u++) begin
      if (wb_valid[u] && wb_dst[u] == DST_W && wb_addr[u] == addr) begin
        value = fma_result[u];
      end
    end
    return value;
  endfunction

  // SOLVE SEQUENCE STATE
  c_state_t c_state;
  b_state_t b_state;
  logic [3:0] rcp_count;
  logic [3:0] cnv_count;
  logic r_valid;
  logic [2:0] r_tag;
  logic singular;

  // Pivot stream order: square, pivot update, then row scaling for every step.
  function automatic c_state_t c_next(input c_state_t s);
    c_state_t n;
    n = s;
    case (s.phase)
      C_SQ: n.phase = C_PIV;
      C_PIV: begin
        n.phase = C_LM;
        n.j = s.k + 4'd1;
      end
      C_LM: begin
        if (s.j != 4'd8) begin
          n.j = s.j + 4'd1;
        end else if (s.k == 4'd7) begin
          n.phase = C_DONE;
        end else if (s.k == 4'd6) begin
          n.k = 4'd7;
          n.j = 4'd8;
        end else begin
          n.phase = C_SQ;
          n.k = s.k + 4'd1;
        end
      end
      default: n = s;
    endcase
    return n;
  endfunction

  // Elimination stream order: damping, lambda times ten, the row updates of
  // every step, then back substitution column by column.
  function automatic b_state_t b_next(input b_state_t s);
    b_state_t n;
    n = s;
    case (s.phase)
      B_DAMP: begin
        if (s.f2 != 4'd7) begin
          n.f2 = s.f2 + 4'd1;
        end else begin
          n.phase = B_LAMX;
        end
      end
      B_LAMX: begin
        n.phase = B_UPD;
        n.f1 = 4'd0;
        n.f2 = 4'd1;
        n.f3 = 4'd2;
      end
      B_UPD: begin
        if (s.f3 != 4'd8) begin
          n.f3 = s.f3 + 4'd1;
        end else if (s.f2 != 4'd7) begin
          n.f2 = s.f2 + 4'd1;
          n.f3 = s.f2 + 4'd1;
        end else if (s.f1 != 4'd6) begin
          n.f1 = s.f1 + 4'd1;
          n.f2 = s.f1 + 4'd2;
          n.f3 = s.f1 + 4'd3;
        end else begin
          n.phase = B_BS;
          n.f1 = 4'd7;
          n.f2 = 4'd6;
          n.f3 = 4'd0;
        end
      end
      B_BS: begin
        if (s.f2 != 4'd0) begin
          n.f2 = s.f2 - 4'd1;
        end else if (s.f1 != 4'd1) begin
          n.f1 = s.f1 - 4'd1;
          n.f2 = s.f1 - 4'd2;
        end else begin
          n.phase = B_DONE;
        end
      end
      default: n = s;
    endcase
    return n;
  endfunction

  // The elimination stream has issued the update of (i, j) in step k.
  function automatic logic b_past_upd(input logic [3:0] k, input logic [3:0] i, input logic [3:0] j);
    if (b_state.phase != B_UPD) begin
      return b_state.phase > B_UPD;
    end
    return {b_state.f1, b_state.f2, b_state.f3} > {k, i, j};
  endfunction

  // The elimination stream has issued the damping of diagonal entry i.
  function automatic logic b_past_damp(input logic [3:0] i);
    return (b_state.phase != B_DAMP) || (b_state.f2 > i);
  endfunction

  // The pivot stream has scaled entry (k, j).
  function automatic logic c_past_lm(input logic [3:0] k, input logic [3:0] j);
    if (c_state.phase == C_DONE) begin
      return 1'b1;
    end
    return (c_state.k > k) || (c_state.k == k && c_state.phase == C_LM && c_state.j > j);
  endfunction

  function automatic op_t c_decode(input c_state_t s);
    op_t op;
    op = op_none();
    op.valid = (s.phase != C_DONE);
    case (s.phase)
      C_SQ: begin
        op.a_addr = index(s.k, s.k + 4'd1);
        op.b_src = SRC_A;
        op.c_zero = 1'b1;
        op.dst = DST_W;
        op.dst_addr = index(s.k, s.k);
      end
      C_PIV: begin
        op.a_addr = index(s.k, s.k);
        op.b_src = SRC_R;
        op.c_addr = index(s.k + 4'd1, s.k + 4'd1);
        op.negate = 1'b1;
        op.dst = DST_W;
        op.dst_addr = index(s.k + 4'd1, s.k + 4'd1);
      end
      default: begin
        op.a_addr = index(s.k, s.j);
        op.b_src = SRC_R;
        op.c_zero = 1'b1;
        op.dst = DST_W;
        op.dst_addr = index(s.k, s.j);
      end
    endcase
    return op;
  endfunction

  function automatic op_t b_decode(input b_state_t s);
    op_t op;
    op = op_none();
    op.valid = (s.phase != B_DONE);
    op.dst = DST_W;
    case (s.phase)
      B_DAMP: begin
        op.a_lam = 1'b1;
        op.b_src = SRC_MAX;
        op.c_addr = index(s.f2, s.f2);
        op.dst_addr = index(s.f2, s.f2);
      end
      B_LAMX: begin
        op.a_lam = 1'b1;
        op.b_src = SRC_CONST;
        op.c_zero = 1'b1;
        op.dst = DST_LAMT;
      end
      B_UPD: begin
        op.a_addr = index(s.f1, s.f2);
        op.b_src = SRC_BUF;
        op.b_buf = {s.f1[0], 3'(s.f3 - 4'd1)};
        op.c_addr = index(s.f2, s.f3);
        op.negate = 1'b1;
        op.dst_addr = index(s.f2, s.f3);
      end
      default: begin
        op.a_addr = index(s.f2, s.f1);
        op.b_src = SRC_D;
        op.b_row = s.f1[2:0];
        op.c_addr = index(s.f2, 4'd8);
        op.negate = 1'b1;
        op.dst_addr = index(s.f2, 4'd8);
      end
    endcase
    return op;
  endfunction

  // Sources of op are ready and none is written by the other op of the cycle.
  function automatic logic sources_ready(input op_t op, input logic other_w, input logic [5:0] other_addr);
    logic ok;
    ok = 1'b1;
    if (!op.a_lam) begin
      ok = ok && entry_ready(op.a_addr) && !(other_w && other_addr == op.a_addr);
    end
    if (!op.c_zero) begin
      ok = ok && entry_ready(op.c_addr) && !(other_w && other_addr == op.c_addr);
    end
    if (op.b_src == SRC_D) begin
      ok = ok && entry_ready(6'd36 + {3'd0, op.b_row}) && !(other_w && other_addr == 6'd36 + {3'd0, op.b_row});
    end
    return ok;
  endfunction

  function automatic logic b_order_ready(input b_state_t s);
    case (s.phase)
      B_UPD: return c_past_lm(s.f1, s.f3);
      B_BS: return c_state.phase == C_DONE;
      B_DONE: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // ISSUE
  c_state_t c_after;
  b_state_t b_second;
  op_t c_op;
  op_t b_head;
  op_t b_pair;
  logic c_order;
  logic c_fire;
  logic b_fire;
  logic pair_fire;
  logic head_dst_w;

  assign c_op = c_decode(c_state);
  assign b_second = b_next(b_state);
  assign b_head = b_decode(b_state);
  assign b_pair = b_decode(b_second);

  always_comb begin
    case (c_state.phase)
      C_SQ: c_order = (rcp_count > c_state.k) && ((c_state.k == 4'd0) || b_past_upd(c_state.k - 4'd1, c_state.k, c_state.k + 4'd1));
      C_PIV: c_order = r_valid && (r_tag == c_state.k[2:0]) && ((c_state.k == 4'd0) ? b_past_damp(4'd1) : b_past_upd(c_state.k - 4'd1, c_state.k + 4'd1, c_state.k + 4'd1));
      C_LM: c_order = r_valid && (r_tag == c_state.k[2:0]) && ((c_state.k == 4'd0) || b_past_upd(c_state.k - 4'd1, c_state.k, c_state.j));
      default: c_order = 1'b0;
    endcase
  end

  // The scoreboard is read inside the functions, so these are always_comb.
  always_comb begin
    c_fire = solve_active && c_order && sources_ready(c_op, 1'b0, 6'd0);
    b_fire = solve_active && b_order_ready(b_state) && sources_ready(b_head, c_fire, c_op.dst_addr);
    head_dst_w = (b_head.dst == DST_W);
    pair_fire = b_fire && !c_fire && b_order_ready(b_second) && sources_ready(b_pair, head_dst_w, b_head.dst_addr);
  end

  // Update phase: one lambda multiply on slot 0.
  logic lam_fire;
  logic accept_q;
  logic first_q;
  logic [5:0] upd_count;

  assign lam_fire = upd_active && (upd_count == 6'd1) && !(accept_q && first_q);

  op_t slot_op [2];
  logic slot_fire [2];

  always_comb begin
    if (lam_fire) begin
      slot_op[0] = op_none();
      slot_op[0].valid = 1'b1;
      slot_op[0].a_lam = 1'b1;
      slot_op[0].b_src = SRC_CONST;
      slot_op[0].b_tenth = accept_q;
      slot_op[0].c_zero = 1'b1;
      slot_op[0].dst = DST_LAM;
    end else if (c_fire) begin
      slot_op[0] = c_op;
    end else begin
      slot_op[0] = b_pair;
    end
    slot_op[1] = b_head;
  end

  assign slot_fire[0] = lam_fire || c_fire || pair_fire;
  assign slot_fire[1] = b_fire;

  // OPERANDS
  logic [31:0] r_value;

  logic [31:0] correction;

  // The damping multiplies by max(a_ii, 1.0), so that a zero column still
  // gets a positive pivot.
  function automatic logic [31:0] max_one(input logic [31:0] x);
    if (!x[31] && x[30:0] > FP_ONE[30:0]) begin
      return x;
    end
    return FP_ONE;
  endfunction

  for (genvar u = 0; u < 2; u++) begin : g_operand
    always_comb begin
      fma_a[u] = slot_op[u].a_lam ? lam : fetch(slot_op[u].a_addr);
      fma_c[u] = slot_op[u].c_zero ? 32'd0 : fetch(slot_op[u].c_addr);
      case (slot_op[u].b_src)
        SRC_A: fma_b[u] = fma_a[u];
        SRC_R: fma_b[u] = r_value;
        SRC_BUF: fma_b[u] = row_buf[slot_op[u].b_buf[3]][slot_op[u].b_buf[2:0]];
        SRC_MAX: fma_b[u] = max_one(fma_c[u]);
        SRC_D: fma_b[u] = correction;
        default: fma_b[u] = slot_op[u].b_tenth ? FP_TENTH : FP_TEN;
      endcase
      fma_negate[u] = slot_op[u].negate;
    end
  end

  // Write-back tags follow each unit's pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 2; u++) begin
        pipe_valid[u] <= '0;
        for (int s = 0; s < 4; s++) begin
          pipe_dst[u][s] <= DST_NONE;
          pipe_addr[u][s] <= '0;
        end
      end
    end else begin
      for (int u = 0; u < 2; u++) begin
        pipe_valid[u] <= {pipe_valid[u][2:0], slot_fire[u]};
        pipe_dst[u][0] <= slot_op[u].dst;
        pipe_addr[u][0] <= slot_op[u].dst_addr;
        for (int s = 1; s < 4; s++) begin
          pipe_dst[u][s] <= pipe_dst[u][s-1];
          pipe_addr[u][s] <= pipe_addr[u][s-1];
        end
      end
    end
  end

  // RECIPROCAL OF THE PIVOTS
  logic rcp_fire;
  logic rcp_done;
  logic [5:0] rcp_addr;
  logic [31:0] pivot;
  logic rcp_order;

  assign rcp_addr = index(rcp_count, rcp_count);
  always_comb begin
    pivot = fetch(rcp_addr);
    rcp_order = (rcp_count == 4'd0) ? b_past_damp(4'd0) : ((c_state.phase == C_DONE) || (c_state.k >= rcp_count) || (c_state.k == rcp_count - 4'd1 && c_state.phase == C_LM));
    rcp_fire = solve_active && (rcp_count != 4'd8) && rcp_order && entry_ready(rcp_addr);
  end

  mei_fp32_recip #(
    .STEPS(RECIP_STEPS)
  ) u_recip (
    .clk(gclk),
    .rst_n(rst_n),
    .start(rcp_fire),
    .operand(pivot),
    .done(rcp_done),
    .result(r_value)
  );

  // CONVERSION OF THE CORRECTIONS
  logic cnv_fire;
  logic [2:0] cnv_index;
  logic cnv_order;
  logic [31:0] step_fp;

  assign cnv_index = 3'(4'd7 - cnv_count);
  always_comb begin
    step_fp = fetch(6'd36 + {3'd0, cnv_index});
    if (cnv_index == 3'd7) begin
      cnv_order = (c_state.phase == C_DONE);
    end else if (b_state.phase == B_DONE) begin
      cnv_order = 1'b1;
    end else begin
      cnv_order = (b_state.phase == B_BS) && ((b_state.f1[2:0] < cnv_index + 3'd1) || (b_state.f1[2:0] == cnv_index + 3'd1 && b_state.f2[2:0] < cnv_index));
    end
  end
  always_comb begin
    cnv_fire = solve_active && (cnv_count != 4'd8) && cnv_order && entry_ready(6'd36 + {3'd0, cnv_index});
  end

  // d * 2^FD_SHIFT rounded to an integer and saturated to 24 bits.
  function automatic logic signed [23:0] step_int(input logic [31:0] d, input int fd_shift);
    logic [9:0] exp_scaled;
    logic [4:0] shift;
    logic [49:0] shifted;
    logic [24:0] magnitude;
    logic round_up;
    if (d[30:23] == 8'd0) begin
      return 24'sd0;
    end
    exp_scaled = {2'd0, d[30:23]} + 10'(fd_shift);
    if (exp_scaled >= 10'd150) begin
      return d[31] ? -24'sd8388608 : 24'sd8388607;
    end
    if (exp_scaled < 10'd125) begin
      return 24'sd0;
    end
    shift = 5'(10'd150 - exp_scaled);
    shifted = {1'b1, d[22:0], 26'd0} >> shift;
    round_up = shifted[25] && ((|shifted[24:0]) || shifted[26]);
    magnitude = {1'b0, shifted[49:26]} + {24'd0, round_up};
    if (!d[31] && magnitude[23]) begin
      return 24'sd8388607;
    end
    return d[31] ? 24'(-magnitude) : magnitude[23:0];
  endfunction

  function automatic logic [23:0] clamp(input logic signed [25:0] x, input logic [23:0] low, input logic [23:0] high);
    logic signed [25:0] y;
    y = (x < 26'($signed(low))) ? 26'($signed(low)) : x;
    y = (y > 26'($signed(high))) ? 26'($signed(high)) : y;
    return y[23:0];
  endfunction

  logic cnv_valid_s1;
  logic cnv_valid_s2;
  logic [2:0] cnv_index_s1;
  logic [2:0] cnv_index_s2;
  logic [31:0] step_fp_s1;
  logic signed [23:0] step_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnv_valid_s1 <= 1'b0;
      cnv_valid_s2 <= 1'b0;
      cnv_index_s1 <= '0;
      cnv_index_s2 <= '0;
    end else begin
      cnv_valid_s1 <= cnv_fire;
      cnv_valid_s2 <= cnv_valid_s1;
      cnv_index_s1 <= cnv_index;
      cnv_index_s2 <= cnv_index_s1;
    end
  end

  // The conversion register keeps the correction for the back substitution
  // of its column, which starts no earlier than the conversion.
  always_ff @(posedge gclk) begin
    if (cnv_fire) begin
      step_fp_s1 <= step_fp;
    end
    step_s2 <= step_int(step_fp_s1, FD_SHIFT[cnv_index_s1]);
  end

  assign correction = cnv_fire ? step_fp : step_fp_s1;

  logic signed [25:0] p_sum;
  logic [23:0] p_next;

  assign p_sum = 26'($signed(p_acc[cnv_index_s2])) + 26'(step_s2);
  assign p_next = singular ? p_acc[cnv_index_s2] : clamp(p_sum, cfg.p_min[cnv_index_s2], cfg.p_max[cnv_index_s2]);

  logic solve_finish;

  assign solve_finish = cnv_valid_s2 && (cnv_index_s2 == 3'd0);

  // SOLVE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_active <= 1'b0;
      c_state <= '0;
      b_state <= '0;
      rcp_count <= '0;
      cnv_count <= '0;
      r_valid <= 1'b0;
      r_tag <= '0;
      singular <= 1'b0;
      solve_done <= 1'b0;
      solve_singular <= 1'b0;
    end else begin
      solve_done <= solve_finish;
      if (solve_start) begin
        solve_active <= 1'b1;
        c_state <= '0;
        b_state <= '0;
        rcp_count <= '0;
        cnv_count <= '0;
        r_valid <= 1'b0;
        singular <= 1'b0;
      end else begin
        if (solve_finish) begin
          solve_active <= 1'b0;
          solve_singular <= singular;
        end
        if (c_fire) begin
          c_state <= c_next(c_state);
        end
        if (pair_fire) begin
          b_state <= b_next(b_second);
        end else if (b_fire) begin
          b_state <= b_second;
        end
        if (rcp_fire) begin
          rcp_count <= rcp_count + 4'd1;
          if (pivot[31] || pivot[30:23] == 8'd0) begin
            singular <= 1'b1;
          end
        end

        // The previous reciprocal stays usable until the new one is loaded.
        if (rcp_done) begin
          r_valid <= 1'b1;
          r_tag <= 3'(rcp_count - 4'd1);
        end
        if (cnv_fire) begin
          cnv_count <= cnv_count + 4'd1;
        end
      end
    end
  end

  // Scoreboard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (solve_start) begin
      busy <= '0;
    end else begin
      for (int n = 0; n < NSUM; n++) begin
        for (int u = 0; u < 2; u++) begin
          if (wb_valid[u] && wb_dst[u] == DST_W && wb_addr[u] == 6'(n)) begin
            busy[n] <= 1'b0;
          end
        end
        for (int u = 0; u < 2; u++) begin
          if (slot_fire[u] && slot_op[u].dst == DST_W && slot_op[u].dst_addr == 6'(n)) begin
            busy[n] <= 1'b1;
          end
        end
      end
    end
  end

  // UPDATE: DRAIN AND CONVERSION
  logic [LANES-1:0][31:0] converted;
  logic convert_valid;
  logic [5:0] convert_count;

  for (genvar l = 0; l < LANES; l++) begin : g_convert
    mei_fp32_from_int u_from_int (
      .clk(gclk),
      .value(sum_head[l]),
      .result(converted[l])
    );
  end

  // Accepted system: one shift chain per lane, so that sum n ends in chain
  // n % LANES at position n / LANES. The chains have their own clock gate,
  // which runs only while an accepted update shifts them, so they need no
  // hold multiplexers.
  logic [31:0] accepted [LANES][CHAIN];
  logic store_enable;
  logic store_clk;

  assign store_enable = convert_valid && accept_q;

  mei_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_enable),
    .test_enable(scan_en),
    .gclk(store_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_chain
    localparam int LENGTH = (NSUM - l + LANES - 1) / LANES;
    for (genvar p = 0; p < LENGTH; p++) begin : g_entry
      always_ff @(posedge store_clk) begin
        if (LENGTH == CHAIN || int'(convert_count) * LANES + l < NSUM) begin
          if (p == LENGTH - 1) begin
            accepted[l][p] <= converted[l];
          end else begin
            accepted[l][p] <= accepted[l][p+1];
          end
        end
      end
    end
  end

  // Working system and pivot-row buffer
  always_ff @(posedge gclk) begin
    for (int n = 0; n < NSUM; n++) begin
      if (solve_start) begin
        work[n] <= accepted[n % LANES][n / LANES];
      end else begin
        for (int u = 0; u < 2; u++) begin
          if (wb_valid[u] && wb_dst[u] == DST_W && wb_addr[u] == 6'(n)) begin
            work[n] <= fma_result[u];
          end
        end
      end
    end
    if (c_fire && c_state.phase == C_LM) begin
      row_buf[c_state.k[0]][3'(c_state.j - 4'd1)] <= fma_a[0];
    end
  end

  // Convergence product STOP_THRESH * chi_old, two bits a cycle from the top.
  logic [47:0] chi_old;
  logic [15:0] thresh_shift;
  logic [63:0] product;
  logic [63:0] gain;
  logic converged;

  assign gain = {(chi_old - chi), 16'd0};
  assign converged = accept_q && !first_q && (gain < product);

  always_ff @(posedge gclk) begin
    if (update) begin
      chi_old <= chi_acc;
      thresh_shift <= cfg.stop_thresh;
      product <= '0;
    end else if (upd_active && upd_count <= 6'd8) begin
      thresh_shift <= {thresh_shift[13:0], 2'b00};
      product <= {product[61:0], 2'b00} + (thresh_shift[15] ? {15'd0, chi_old, 1'b0} : 64'd0) + (thresh_shift[14] ? {16'd0, chi_old} : 64'd0);
    end
  end

  // UPDATE CONTROL
  localparam int UPD_LAST = CHAIN + 1;

  logic have_acc;
  logic accept_now;

  // Only a step that raises chi-square is rejected, so an equal one converges.
  assign accept_now = !have_acc || (chi <= chi_acc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_active <= 1'b0;
      upd_count <= '0;
      accept_q <= 1'b0;
      first_q <= 1'b0;
      have_acc <= 1'b0;
      sum_shift <= 1'b0;
      convert_valid <= 1'b0;
      convert_count <= '0;
      upd_done <= 1'b0;
      upd_accepted <= 1'b0;
      upd_converged <= 1'b0;
    end else begin
      upd_done <= upd_active && (upd_count == 6'(UPD_LAST - 1));
      if (init) begin
        have_acc <= 1'b0;
      end
      if (update) begin
        upd_active <= 1'b1;
        upd_count <= 6'd1;
        accept_q <= accept_now;
        first_q <= !have_acc;
        have_acc <= 1'b1;
        sum_shift <= (CHAIN > 1);
      end else if (upd_active) begin
        upd_count <= upd_count + 6'd1;
        sum_shift <= (upd_count < 6'(CHAIN - 1));
        if (upd_count == 6'(UPD_LAST)) begin
          upd_active <= 1'b0;
        end
        if (upd_count == 6'(UPD_LAST - 1)) begin
          upd_accepted <= accept_q;
          upd_converged <= converged;
        end
      end
      convert_valid <= upd_active && (upd_count <= 6'(CHAIN));
      convert_count <= upd_count - 6'd1;
    end
  end

  // PARAMETERS, DAMPING, ACCEPTED STATE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p_cur <= '0;
      p_acc <= '0;
      chi_acc <= '0;
      lam <= '0;
      lam_ten <= '0;
    end else begin
      if (init) begin
        for (int k = 0; k < NPAR; k++) begin
          p_cur[k] <= clamp(26'($signed(cfg.p_init[k])), cfg.p_min[k], cfg.p_max[k]);
        end
        lam <= cfg.damp_start;
      end
      if (update && accept_now) begin
        p_acc <= p_cur;
        chi_acc <= chi;
      end
      if (cnv_valid_s2) begin
        p_cur[cnv_index_s2] <= p_next;
      end
      for (int u = 0; u < 2; u++) begin
        if (wb_valid[u] && wb_dst[u] == DST_LAM) begin
          lam <= fma_result[u];
        end
        if (wb_valid[u] && wb_dst[u] == DST_LAMT) begin
          lam_ten <= fma_result[u];
        end
      end
      if (solve_finish && singular) begin
        lam <= lam_ten;
      end
    end
  end

endmodule
