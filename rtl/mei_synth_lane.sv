// One variant lane of the profile synthesizer: registers, multiplier, rounding and adder.
module mei_synth_lane #(
  parameter int LANE = 0,                   // 0 base; 1 to 5 step B, inclination, velocity, Doppler width, line strength
  parameter int NR = 33                     // register count, 39 in lane 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [7:0][23:0] params,
  input  logic issue,
  input  mei_synth_pkg::uop_t uop,
  input  logic [23:0] imm_a,                // shared source of the step on port A
  input  logic [23:0] imm_b,
  input  logic [23:0] imm_c,                // shared addend, registered in stage 2
  input  logic fe_we,
  input  logic [4:0][23:0] fe_data,
  input  logic [17:0][23:0] base_regs,      // lane 0's fixed registers
  output logic [17:0][23:0] fixed_regs,
  input  logic [23:0] base_fold,            // lane 0's folded angle
  output logic [23:0] fold_out,
  output logic [23:0] vc,
  output logic [23:0] vz,
  output logic [3:0][23:0] stokes,
  output logic [5:0][23:0] extra
);

  import mei_synth_pkg::*;
  import mei_pkg::FD_SHIFT;

  localparam int PERT = (LANE == 1) ? 0 : (LANE == 2) ? 1 : (LANE == 3) ? 3 : (LANE == 4) ? 4 : (LANE == 5) ? 5 : 8;

  logic [23:0] st03_reg [NR];               // register file, written by stage 3
  logic [23:0] pert_value;
  logic [4:0] shift_ed;
  logic [4:0] shift_ld;
  logic [12:0] k_source;                    // sign and bits 22:11 of the magnitude term
  logic [2:0] shift_k;

  // PERTURBED PARAMETER
  logic pert_a;
  logic pert_b;

  generate
    if (PERT < 8) begin : g_pert
      always_ff @(posedge clk) begin
        if (start) begin
          pert_value <= params[PERT] + (24'd1 << FD_SHIFT[PERT]);
        end
      end
      assign pert_a = (uop.a == S_PAR + 6'(PERT));
      assign pert_b = (uop.b == S_PAR + 6'(PERT));
    end else begin : g_base
      assign pert_value = '0;
      assign pert_a = 1'b0;
      assign pert_b = 1'b0;
    end
  endgenerate

  // OPERAND MULTIPLEXERS
  // Each port selects only the registers that the step table uses on it. Constants,
  // configuration and parameters come from the shared immediates.
  logic [23:0] source_a;
  logic [23:0] source_b;
  logic [23:0] source_c;
  logic st02_valid;
  logic [5:0] st02_c;
  logic [5:0] st02_dst;
  logic [23:0] st02_addend;

  always_comb begin
    case (uop.a)
      6'd0: source_a = st03_reg[R_HD];
      6'd1: source_a = st03_reg[R_HS];
      6'd2: source_a = st03_reg[R_HV];
      6'd3: source_a = st03_reg[R_FD];
      6'd4: source_a = st03_reg[R_FV];
      6'd11: source_a = st03_reg[R_DV];
      6'd12: source_a = st03_reg[R_XW];
      6'd18: source_a = st03_reg[18];
      6'd19: source_a = st03_reg[19];
      6'd20: source_a = st03_reg[20];
      6'd21: source_a = st03_reg[21];
      6'd22: source_a = st03_reg[22];
      6'd23: source_a = st03_reg[23];
      6'd24: source_a = st03_reg[24];
      6'd25: source_a = st03_reg[25];
      6'd26: source_a = st03_reg[26];
      6'd27: source_a = st03_reg[27];
      6'd28: source_a = st03_reg[28];
      6'd29: source_a = st03_reg[29];
      6'd30: source_a = st03_reg[30];
      6'd31: source_a = st03_reg[31];
      6'd32: source_a = st03_reg[32];
      default: source_a = pert_a ? pert_value : imm_a;
    endcase
  end

  always_comb begin
    case (uop.b)
      6'd10: source_b = st03_reg[R_YD];
      6'd14: source_b = st03_reg[R_K1];
      6'd15: source_b = st03_reg[R_KV];
      6'd16: source_b = st03_reg[R_C2];
      6'd17: source_b = st03_reg[R_S2];
      6'd18: source_b = st03_reg[18];
      6'd19: source_b = st03_reg[19];
      6'd20: source_b = st03_reg[20];
      6'd21: source_b = st03_reg[21];
      6'd22: source_b = st03_reg[22];
      6'd23: source_b = st03_reg[23];
      6'd24: source_b = st03_reg[24];
      6'd25: source_b = st03_reg[25];
      6'd26: source_b = st03_reg[26];
      6'd27: source_b = st03_reg[27];
      6'd28: source_b = st03_reg[28];
      6'd29: source_b = st03_reg[29];
      6'd30: source_b = st03_reg[30];
      6'd31: source_b = st03_reg[31];
      6'd32: source_b = st03_reg[32];
      default: source_b = pert_b ? pert_value : imm_b;
    endcase
  end

  always_comb begin
    case (st02_c)
      6'd18: source_c = st03_reg[18];
      6'd19: source_c = st03_reg[19];
      6'd20: source_c = st03_reg[20];
      6'd21: source_c = st03_reg[21];
      6'd22: source_c = st03_reg[22];
      6'd23: source_c = st03_reg[23];
      6'd24: source_c = st03_reg[24];
      6'd25: source_c = st03_reg[25];
      6'd26: source_c = st03_reg[26];
      6'd27: source_c = st03_reg[27];
      6'd28: source_c = st03_reg[28];
      6'd29: source_c = st03_reg[29];
      6'd30: source_c = st03_reg[30];
      6'd31: source_c = st03_reg[31];
      6'd32: source_c = st03_reg[32];
      default: source_c = st02_addend;
    endcase
  end

  // STAGE 1: OPERANDS
  // A result is readable in the cycle it is written: stage 3 bypasses the register file.
  logic st01_valid;
  logic bypass_a;
  logic bypass_b;
  logic [23:0] result;
  logic [23:0] st01_a;
  logic [23:0] st01_b;
  logic [1:0] st01_kind;
  logic st01_neg;
  logic [5:0] st01_sh;
  logic [2:0] st01_dsh;
  logic [1:0] st01_cap;
  logic [5:0] st01_c;
  logic [5:0] st01_dst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st01_valid <= 1'b0;
    end else begin
      st01_valid <= issue;
    end
  end

  assign bypass_a = st02_valid && (st02_dst == uop.a);
  assign bypass_b = st02_valid && (st02_dst == uop.b);

  always_ff @(posedge clk) begin
    st01_a <= bypass_a ? result : source_a;
    st01_b <= bypass_b ? result : source_b;
    st01_kind <= uop.kind;
    st01_neg <= uop.neg;
    st01_sh <= uop.sh;
    st01_dsh <= uop.dsh;
    st01_cap <= uop.cap;
    st01_c <= uop.c;
    st01_dst <= uop.dst;
  end

  // STAGE 2: PRODUCT, SPECIAL OPS, SHIFT AMOUNT, ADDEND
  logic signed [47:0] st02_product;
  logic [23:0] st02_special;
  logic [4:0] st02_lead;
  logic [5:0] st02_shift;
  logic st02_mac;
  logic st02_neg;
  logic [1:0] st02_cap;

  logic [4:0] lead_pos;
  logic [22:0] mantissa;
  logic [9:0] seed;
  logic [23:0] fold_value;
  logic [5:0] dsh_value;
  logic [6:0] shift_sum;

  // leading one of a positive operand, 0 otherwise
  always_comb begin
    lead_pos = '0;
    if (!st01_a[23]) begin
      for (int i = 0; i < 23; i++) begin
        if (st01_a[i]) begin
          lead_pos = 5'(i);
        end
      end
    end
  end

  assign mantissa = (st01_a[23] || st01_a == '0) ? 23'h400000 : (st01_a[22:0] << (5'd22 - lead_pos));
  assign seed = seed_rom(mantissa[21:16]);

  // quarter-wave fold of a binary angle, sh[1] doubles it, sh[0] adds a quarter turn
  // Only lane 2 folds an angle of its own (the stepped inclination); the other lanes
  // take lane 0's result.
  generate
    if (LANE == 0 || LANE == 2) begin : g_fold
      logic [23:0] angle;
      logic [22:0] fold_mag;

      always_comb begin
        angle = st01_sh[1] ? {st01_a[22:0], 1'b0} : st01_a;
        if (st01_sh[0]) begin
          angle = angle + (24'd1 << 22);
        end
      end

      assign fold_mag = angle[22] ? (23'd1 << 22) - {1'b0, angle[21:0]} : {1'b0, angle[21:0]};
      assign fold_value = angle[23] ? -{1'b0, fold_mag} : {1'b0, fold_mag};
    end else begin : g_base_fold
      assign fold_value = base_fold;
    end
  endgenerate

  assign fold_out = fold_value;

  // shift k from the magnitude term (Q12.11): M * 4**-k in [1, 4)
  always_comb begin
    shift_k = '0;
    if (!k_source[12]) begin
      for (int i = 2; i < 12; i += 2) begin
        if (k_source[i] || k_source[i + 1]) begin
          shift_k = 3'(i / 2);
        end
      end
    end
  end

  always_comb begin
    case (st01_dsh)
      D_ED: dsh_value = {1'b0, shift_ed};
      D_K: dsh_value = {3'b0, shift_k};
      D_LD: dsh_value = {1'b0, shift_ld};
      D_KLD: dsh_value = {1'b0, shift_ld} + {3'b0, shift_k};
      D_2K: dsh_value = {2'b0, shift_k, 1'b0};
      default: dsh_value = '0;
    endcase
  end

  assign shift_sum = {1'b0, st01_sh} + {1'b0, dsh_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st02_valid <= 1'b0;
    end else begin
      st02_valid <= st01_valid;
    end
  end

  always_ff @(posedge clk) begin
    st02_product <= $signed(st01_a) * $signed(st01_b);
    st02_special <= (st01_kind == K_SEED) ? {2'b0, seed, 12'b0} : fold_value;
    st02_lead <= lead_pos;
    st02_shift <= (shift_sum > 7'd47) ? 6'd47 : shift_sum[5:0];
    st02_mac <= (st01_kind == K_MAC);
    st02_neg <= st01_neg;
    st02_cap <= st01_cap;
    st02_c <= st01_c;
    st02_dst <= st01_dst;
    st02_addend <= imm_c;
  end

  // STAGE 3: ROUNDING, ADDEND, SATURATION, WRITE-BACK
  logic signed [47:0] shifted;
  logic [47:0] low_mask;
  logic guard;
  logic sticky;
  logic round_up;
  logic out_of_range;
  logic signed [25:0] rounded;
  logic increment;
  logic signed [26:0] sum;
  logic [23:0] clamped;

  assign shifted = st02_product >>> st02_shift;
  assign low_mask = (48'd1 << st02_shift) - 48'd1;
  assign guard = |(st02_product & low_mask & ~(low_mask >> 1));
  assign sticky = |(st02_product & (low_mask >> 1));
  assign round_up = guard && (sticky || shifted[0]);

  // The 26-bit saturation of the rounded product is not built. A product outside
  // 26 bits takes the sum past 24 bits on its own side for any addend, so it is
  // flagged beside the adder and forces full scale, which also keeps the 27-bit
  // sum from wrapping.
  assign out_of_range = st02_mac && !((&shifted[47:25]) || !(|shifted[47:25]));
  assign rounded = st02_mac ? shifted[25:0] : 26'(signed'(st02_special));
  assign increment = st02_mac && round_up;
  assign sum = st02_neg ? 27'(signed'(source_c)) + ~27'(rounded) + 27'(!increment)
                        : 27'(signed'(source_c)) + 27'(rounded) + 27'(increment);
  assign clamped = (sum > 27'sd8388607) ? 24'h7FFFFF : (sum < -27'sd8388608) ? 24'h800000 : sum[23:0];
  assign result = !out_of_range ? clamped : (shifted[47] != st02_neg) ? 24'h800000 : 24'h7FFFFF;

  always_ff @(posedge clk) begin
    if (st02_valid && st02_cap == C_K) begin
      k_source <= {result[23], result[22:11]};
    end
    if (st02_valid && st02_cap == C_ED) begin
      shift_ed <= st02_lead;
    end
    if (st02_valid && st02_cap == C_LD) begin
      shift_ld <= st02_lead;
    end
  end

  // REGISTER FILE
  // The table terms arrive from the front end, which takes precedence. Each
  // register the lane owns sits behind a clock gate of its own, under the
  // unit's gate, that opens only in the cycles that write it, so the
  // registers need no hold multiplexer. Each is a variable of its own, since
  // an array with a clock for each element is not read as a memory by the
  // equivalence prover.
  generate
    for (genvar r = 0; r < NR; r++) begin : g_reg
      if (!lane_owns(LANE, r)) begin : g_base
        assign st03_reg[r] = base_regs[r];
      end else if (r < R_XI) begin : g_table
        logic row_we;
        logic row_clk;

        assign row_we = fe_we | (st02_valid & (st02_dst == 6'(r)));

        mei_clock_gate u_row_gate (
          .clk(clk),
          .enable(row_we),
          .test_enable(scan_en),
          .gclk(row_clk)
        );

        logic [23:0] value;

        always_ff @(posedge row_clk) begin
          if (fe_we) begin
            value <= fe_data[r];
          end else begin
            value <= result;
          end
        end

        assign st03_reg[r] = value;
      end else begin : g_own
        logic row_we;
        logic row_clk;

        assign row_we = st02_valid & (st02_dst == 6'(r));

        mei_clock_gate u_row_gate (
          .clk(clk),
          .enable(row_we),
          .test_enable(scan_en),
          .gclk(row_clk)
        );

        logic [23:0] value;

        always_ff @(posedge row_clk) begin
          value <= result;
        end

        assign st03_reg[r] = value;
      end
    end
    for (genvar r = 0; r < NFIXED; r++) begin : g_fixed
      assign fixed_regs[r] = st03_reg[r];
    end
  endgenerate

  // TAPS
  assign vc = st03_reg[R_VC];
  assign vz = st03_reg[R_VZ];

  generate
    for (genvar s = 0; s < 4; s++) begin : g_stokes
      assign stokes[s] = st03_reg[R_XI + s];
    end
    for (genvar e = 0; e < 6; e++) begin : g_extra
      if (R_JI + e < NR) begin : g_tap
        assign extra[e] = st03_reg[R_JI + e];
      end else begin : g_zero
        assign extra[e] = '0;
      end
    end
  endgenerate

endmodule
