// Step table of the profile synthesizer, written by python3 -m model.synth_steps from the model's schedule.
module mei_synth_prog (
  input  logic [7:0] pc,
  output mei_synth_pkg::uop_t uop,
  output logic [7:0] loop_pc
);

  import mei_synth_pkg::*;

  assign loop_pc = 8'd83;

  function automatic uop_t mac(input logic [5:0] dst, input logic [5:0] a, input logic [5:0] b, input logic [5:0] c,
                               input int neg, input int sh, input logic [2:0] dsh, input logic [1:0] cap);
    uop_t step;
    step = '0;
    step.valid = 1'b1;
    step.kind = K_MAC;
    step.dst = dst;
    step.a = a;
    step.b = b;
    step.c = c;
    step.neg = neg[0];
    step.sh = sh[5:0];
    step.dsh = dsh;
    step.cap = cap;
    return step;
  endfunction

  function automatic uop_t special(input logic [1:0] kind, input logic [5:0] dst, input logic [5:0] a, input int mode,
                                   input logic [1:0] cap);
    uop_t step;
    step = '0;
    step.valid = 1'b1;
    step.kind = kind;
    step.dst = dst;
    step.a = a;
    step.b = S_ZERO;
    step.c = S_ZERO;
    step.sh = mode[5:0];
    step.cap = cap;
    return step;
  endfunction

  // OPS
  // Arguments of mac: destination, A, B, addend C, subtract, rounding shift, data shift, captured shift.
  // Registers 18 to 32 are temporaries. Steps not listed issue nothing.
  always_comb begin
    uop = '0;
    case (pc)
      // PROGRAM A: ITERATION TERMS AND WAVELENGTH 0
      8'd0: uop = special(K_SEED, 6'd18, S_DOPW, 0, C_ED);                              // y0d
      8'd1: uop = mac(R_DV, S_VLOS, S_KV, S_ZERO, 0, 20, D_NONE, C_NONE);               // dv
      8'd2: uop = mac(6'd19, S_DOPW, 6'd18, S_ONE22, 1, 0, D_ED, C_NONE);               // ed1
      8'd3: uop = special(K_FOLD, 6'd20, S_INCL, 1, C_NONE);                            // cg_u
      8'd4: uop = mac(6'd19, 6'd19, 6'd19, 6'd19, 0, 22, D_NONE, C_NONE);               // ed2
      8'd5: uop = mac(R_XW, R_DV, S_P20, S_WX, 1, 20, D_NONE, C_NONE);                  // xw
      8'd6: uop = mac(R_YD, 6'd18, 6'd19, 6'd18, 0, 22, D_NONE, C_NONE);                // yd
      8'd7: uop = mac(6'd18, S_B, S_KB, S_ZERO, 0, 20, D_NONE, C_NONE);                 // db
      8'd8: uop = mac(6'd19, 6'd20, 6'd20, S_ZERO, 0, 22, D_NONE, C_NONE);              // cg_z
      8'd9: uop = mac(R_VC, R_XW, R_YD, S_ZERO, 0, 3, D_ED, C_NONE);                    // vc
      8'd10: uop = mac(R_VZ, 6'd18, R_YD, S_ZERO, 0, 3, D_ED, C_NONE);                  // vz
      8'd11: uop = mac(6'd18, 6'd19, S_TC7, S_TC5, 0, 22, D_NONE, C_NONE);              // cg_p1
      8'd12: uop = special(K_FOLD, 6'd18, S_AZI, 3, C_NONE);                            // c2_u
      8'd13: uop = mac(6'd21, 6'd19, 6'd18, S_TC3, 0, 22, D_NONE, C_NONE);              // cg_p2
      8'd14: uop = special(K_FOLD, 6'd19, S_AZI, 2, C_NONE);                            // s2_u
      8'd15: uop = mac(6'd21, 6'd19, 6'd21, S_TC1, 0, 22, D_NONE, C_NONE);              // cg_p3
      8'd16: uop = mac(6'd20, 6'd18, 6'd18, S_ZERO, 0, 22, D_NONE, C_NONE);             // c2_z
      8'd17: uop = mac(6'd21, 6'd20, 6'd21, S_ZERO, 0, 22, D_NONE, C_NONE);             // cg
      8'd18: uop = mac(6'd22, 6'd19, 6'd19, S_ZERO, 0, 22, D_NONE, C_NONE);             // s2_z
      8'd19: uop = mac(6'd21, 6'd21, 6'd21, S_ONE22, 1, 22, D_NONE, C_NONE);            // sg2
      8'd20: uop = mac(R_KV, S_ETA0, 6'd21, S_ZERO, 0, 21, D_NONE, C_NONE);             // kv
      8'd21: uop = mac(R_K1, S_ETA0, 6'd21, S_ZERO, 0, 21, D_NONE, C_NONE);             // k1
      8'd22: uop = mac(6'd21, R_FV, R_KV, S_ZERO, 0, 22, D_NONE, C_NONE);               // rv
      8'd23: uop = mac(6'd23, R_FD, R_K1, S_ZERO, 0, 22, D_NONE, C_NONE);               // rl
      8'd24: uop = mac(6'd24, R_HD, R_K1, S_ONE17, 0, 22, D_NONE, C_NONE);              // ei1
      8'd25: uop = mac(6'd24, R_HS, S_ETA0, 6'd24, 0, 21, D_NONE, C_NONE);              // ei
      8'd26: uop = mac(6'd25, 6'd23, 6'd23, S_ZERO, 0, 23, D_NONE, C_NONE);             // mu1
      8'd27: uop = mac(6'd25, 6'd21, 6'd21, 6'd25, 0, 23, D_NONE, C_NONE);              // mu2
      8'd28: uop = mac(6'd25, 6'd24, 6'd24, 6'd25, 0, 23, D_NONE, C_K);                 // mu
      8'd29: uop = mac(6'd25, 6'd20, S_TC7, S_TC5, 0, 22, D_NONE, C_NONE);              // c2_p1
      8'd30: uop = mac(6'd26, R_HV, R_KV, S_ZERO, 0, 18, D_K, C_NONE);                  // evn
      8'd31: uop = mac(6'd27, R_HD, R_K1, S_ZERO, 0, 18, D_K, C_NONE);                  // eln
      8'd32: uop = mac(6'd28, 6'd24, 6'd24, S_ZERO, 0, 15, D_2K, C_NONE);               // a
      8'd33: uop = mac(6'd29, 6'd26, 6'd23, S_ZERO, 0, 19, D_K, C_NONE);                // w1a
      8'd34: uop = mac(6'd30, 6'd27, 6'd27, 6'd28, 1, 23, D_NONE, C_NONE);              // g1
      8'd35: uop = mac(6'd31, 6'd23, 6'd23, 6'd28, 0, 15, D_2K, C_NONE);                // mn1
      8'd36: uop = mac(6'd29, 6'd27, 6'd21, 6'd29, 1, 19, D_K, C_NONE);                 // w1
      8'd37: uop = mac(6'd30, 6'd26, 6'd26, 6'd30, 1, 23, D_NONE, C_NONE);              // g
      8'd38: uop = mac(6'd31, 6'd21, 6'd21, 6'd31, 0, 15, D_2K, C_NONE);                // mn
      8'd39: uop = mac(6'd30, 6'd29, 6'd29, S_ZERO, 0, 19, D_NONE, C_NONE);             // wsq
      8'd40: uop = mac(6'd30, 6'd30, 6'd31, 6'd30, 0, 19, D_NONE, C_NONE);              // det
      8'd41: uop = mac(6'd31, 6'd24, 6'd31, S_ZERO, 0, 17, D_K, C_NONE);                // gi
      8'd42: uop = special(K_SEED, 6'd25, 6'd30, 0, C_LD);                              // y0
      8'd43: uop = mac(6'd30, 6'd20, 6'd25, S_TC3, 0, 22, D_NONE, C_NONE);              // c2_p2
      8'd44: uop = mac(6'd20, 6'd30, 6'd25, S_ONE22, 1, 0, D_LD, C_NONE);               // e1
      8'd45: uop = mac(6'd30, 6'd20, 6'd30, S_TC1, 0, 22, D_NONE, C_NONE);              // c2_p3
      8'd46: uop = mac(6'd20, 6'd20, 6'd20, 6'd20, 0, 22, D_NONE, C_NONE);              // e2
      8'd47: uop = mac(6'd32, S_S1, 6'd25, S_ZERO, 0, 22, D_NONE, C_NONE);              // s1y0
      8'd48: uop = mac(6'd20, 6'd25, 6'd20, 6'd25, 0, 22, D_NONE, C_NONE);              // y
      8'd49: uop = mac(6'd25, 6'd32, 6'd20, 6'd32, 0, 22, D_NONE, C_NONE);              // ys
      8'd50: uop = mac(R_JI, 6'd31, 6'd20, S_ZERO, 0, 10, D_KLD, C_NONE);               // JI
      8'd51: uop = mac(R_XI, 6'd31, 6'd25, S_S0, 0, 0, D_KLD, C_NONE);                  // XI
      8'd52: uop = mac(6'd31, 6'd22, S_TC7, S_TC5, 0, 22, D_NONE, C_NONE);              // s2_p1
      8'd53: uop = mac(6'd31, 6'd27, 6'd23, S_ZERO, 0, 19, D_K, C_NONE);                // pi1
      8'd54: uop = mac(6'd32, 6'd22, 6'd31, S_TC3, 0, 22, D_NONE, C_NONE);              // s2_p2
      8'd55: uop = mac(6'd22, 6'd26, 6'd21, 6'd31, 0, 19, D_K, C_NONE);                 // pi
      8'd56: uop = mac(6'd27, 6'd22, 6'd32, S_TC1, 0, 22, D_NONE, C_NONE);              // s2_p3
      8'd57: uop = mac(6'd18, 6'd27, 6'd28, S_ZERO, 0, 21, D_NONE, C_NONE);             // p1
      8'd58: uop = mac(R_C2, 6'd18, 6'd30, S_ZERO, 0, 22, D_NONE, C_NONE);              // c2
      8'd59: uop = mac(6'd18, 6'd23, 6'd22, 6'd18, 0, 17, D_K, C_NONE);                 // p
      8'd60: uop = mac(R_S2, 6'd19, 6'd27, S_ZERO, 0, 22, D_NONE, C_NONE);              // s2
      8'd61: uop = mac(6'd19, 6'd24, 6'd29, S_ZERO, 0, 17, D_K, C_NONE);                // wn
      8'd62: uop = mac(6'd23, 6'd18, R_C2, S_ZERO, 0, 22, D_NONE, C_NONE);              // q1
      8'd63: uop = mac(6'd18, 6'd19, R_S2, 6'd23, 0, 22, D_NONE, C_NONE);               // qn
      8'd64: uop = mac(6'd19, 6'd18, R_S2, S_ZERO, 0, 22, D_NONE, C_NONE);              // u1
      8'd65: uop = mac(6'd19, 6'd19, R_C2, 6'd19, 1, 22, D_NONE, C_NONE);               // un
      8'd66: uop = mac(6'd23, 6'd18, S_CH, S_ZERO, 0, 30, D_NONE, C_NONE);              // dq1
      8'd67: uop = mac(6'd23, 6'd19, S_SH, 6'd23, 1, 29, D_NONE, C_NONE);               // dqn
      8'd68: uop = mac(R_XQ, 6'd18, 6'd25, S_ZERO, 1, 0, D_KLD, C_NONE);                // XQ
      8'd69: uop = mac(R_JQ, 6'd18, 6'd20, S_ZERO, 1, 10, D_KLD, C_NONE);               // JQ
      8'd70: uop = mac(R_CQ, 6'd23, 6'd25, S_ZERO, 1, 0, D_KLD, C_NONE);                // CQ
      8'd71: uop = mac(6'd18, 6'd19, S_CH, S_ZERO, 0, 30, D_NONE, C_NONE);              // du1
      8'd72: uop = mac(6'd18, 6'd18, S_SH, 6'd18, 0, 29, D_NONE, C_NONE);               // dun
      8'd73: uop = mac(R_XU, 6'd19, 6'd25, S_ZERO, 1, 0, D_KLD, C_NONE);                // XU
      8'd74: uop = mac(R_JU, 6'd19, 6'd20, S_ZERO, 1, 10, D_KLD, C_NONE);               // JU
      8'd75: uop = mac(R_CU, 6'd18, 6'd25, S_ZERO, 1, 0, D_KLD, C_NONE);                // CU
      8'd76: uop = mac(6'd18, 6'd26, 6'd28, S_ZERO, 0, 21, D_NONE, C_NONE);             // v1
      8'd77: uop = mac(6'd18, 6'd21, 6'd22, 6'd18, 0, 17, D_K, C_NONE);                 // vn
      8'd78: uop = mac(R_XW, R_DV, S_P20, S_WXN, 1, 20, D_NONE, C_NONE);                // xw
      8'd79: uop = mac(R_XV, 6'd18, 6'd25, S_ZERO, 1, 0, D_KLD, C_NONE);                // XV
      8'd80: uop = mac(R_JV, 6'd18, 6'd20, S_ZERO, 1, 10, D_KLD, C_NONE);               // JV
      // PROGRAM B: ONE WAVELENGTH
      8'd83: uop = mac(R_VC, R_XW, R_YD, S_ZERO, 0, 3, D_ED, C_NONE);                   // vc
      8'd84: uop = mac(R_XW, R_DV, S_P20, S_WXN, 1, 20, D_NONE, C_NONE);                // xw
      8'd96: uop = mac(6'd18, R_FD, R_K1, S_ZERO, 0, 22, D_NONE, C_NONE);               // rl
      8'd97: uop = mac(6'd19, R_FV, R_KV, S_ZERO, 0, 22, D_NONE, C_NONE);               // rv
      8'd98: uop = mac(6'd20, R_HD, R_K1, S_ONE17, 0, 22, D_NONE, C_NONE);              // ei1
      8'd99: uop = mac(6'd20, R_HS, S_ETA0, 6'd20, 0, 21, D_NONE, C_NONE);              // ei
      8'd100: uop = mac(6'd21, 6'd18, 6'd18, S_ZERO, 0, 23, D_NONE, C_NONE);            // mu1
      8'd101: uop = mac(6'd21, 6'd19, 6'd19, 6'd21, 0, 23, D_NONE, C_NONE);             // mu2
      8'd102: uop = mac(6'd21, 6'd20, 6'd20, 6'd21, 0, 23, D_NONE, C_K);                // mu
      8'd104: uop = mac(6'd21, R_HV, R_KV, S_ZERO, 0, 18, D_K, C_NONE);                 // evn
      8'd105: uop = mac(6'd22, R_HD, R_K1, S_ZERO, 0, 18, D_K, C_NONE);                 // eln
      8'd106: uop = mac(6'd23, 6'd20, 6'd20, S_ZERO, 0, 15, D_2K, C_NONE);              // a
      8'd107: uop = mac(6'd24, 6'd21, 6'd18, S_ZERO, 0, 19, D_K, C_NONE);               // w1a
      8'd108: uop = mac(6'd25, 6'd22, 6'd22, 6'd23, 1, 23, D_NONE, C_NONE);             // g1
      8'd109: uop = mac(6'd26, 6'd18, 6'd18, 6'd23, 0, 15, D_2K, C_NONE);               // mn1
      8'd110: uop = mac(6'd24, 6'd22, 6'd19, 6'd24, 1, 19, D_K, C_NONE);                // w1
      8'd111: uop = mac(6'd25, 6'd21, 6'd21, 6'd25, 1, 23, D_NONE, C_NONE);             // g
      8'd112: uop = mac(6'd26, 6'd19, 6'd19, 6'd26, 0, 15, D_2K, C_NONE);               // mn
      8'd113: uop = mac(6'd25, 6'd24, 6'd24, S_ZERO, 0, 19, D_NONE, C_NONE);            // wsq
      8'd114: uop = mac(6'd25, 6'd25, 6'd26, 6'd25, 0, 19, D_NONE, C_NONE);             // det
      8'd115: uop = mac(6'd26, 6'd20, 6'd26, S_ZERO, 0, 17, D_K, C_NONE);               // gi
      8'd116: uop = special(K_SEED, 6'd27, 6'd25, 0, C_LD);                             // y0
      8'd117: uop = mac(6'd25, 6'd22, 6'd18, S_ZERO, 0, 19, D_K, C_NONE);               // pi1
      8'd118: uop = mac(6'd28, 6'd25, 6'd27, S_ONE22, 1, 0, D_LD, C_NONE);              // e1
      8'd119: uop = mac(6'd29, S_S1, 6'd27, S_ZERO, 0, 22, D_NONE, C_NONE);             // s1y0
      8'd120: uop = mac(6'd28, 6'd28, 6'd28, 6'd28, 0, 22, D_NONE, C_NONE);             // e2
      8'd121: uop = mac(6'd25, 6'd21, 6'd19, 6'd25, 0, 19, D_K, C_NONE);                // pi
      8'd122: uop = mac(6'd27, 6'd27, 6'd28, 6'd27, 0, 22, D_NONE, C_NONE);             // y
      8'd123: uop = mac(6'd28, 6'd29, 6'd28, 6'd29, 0, 22, D_NONE, C_NONE);             // ys
      8'd124: uop = mac(R_JI, 6'd26, 6'd27, S_ZERO, 0, 10, D_KLD, C_NONE);              // JI
      8'd125: uop = mac(R_XI, 6'd26, 6'd28, S_S0, 0, 0, D_KLD, C_NONE);                 // XI
      8'd126: uop = mac(6'd18, 6'd22, 6'd23, S_ZERO, 0, 21, D_NONE, C_NONE);            // p1
      8'd127: uop = mac(6'd18, 6'd18, 6'd25, 6'd18, 0, 17, D_K, C_NONE);                // p
      8'd128: uop = mac(6'd20, 6'd20, 6'd24, S_ZERO, 0, 17, D_K, C_NONE);               // wn
      8'd129: uop = mac(6'd22, 6'd18, R_C2, S_ZERO, 0, 22, D_NONE, C_NONE);             // q1
      8'd130: uop = mac(6'd18, 6'd20, R_S2, 6'd22, 0, 22, D_NONE, C_NONE);              // qn
      8'd131: uop = mac(6'd20, 6'd18, R_S2, S_ZERO, 0, 22, D_NONE, C_NONE);             // u1
      8'd132: uop = mac(6'd20, 6'd20, R_C2, 6'd20, 1, 22, D_NONE, C_NONE);              // un
      8'd133: uop = mac(6'd22, 6'd18, S_CH, S_ZERO, 0, 30, D_NONE, C_NONE);             // dq1
      8'd134: uop = mac(6'd22, 6'd20, S_SH, 6'd22, 1, 29, D_NONE, C_NONE);              // dqn
      8'd135: uop = mac(R_XQ, 6'd18, 6'd28, S_ZERO, 1, 0, D_KLD, C_NONE);               // XQ
      8'd136: uop = mac(R_JQ, 6'd18, 6'd27, S_ZERO, 1, 10, D_KLD, C_NONE);              // JQ
      8'd137: uop = mac(R_CQ, 6'd22, 6'd28, S_ZERO, 1, 0, D_KLD, C_NONE);               // CQ
      8'd138: uop = mac(6'd18, 6'd20, S_CH, S_ZERO, 0, 30, D_NONE, C_NONE);             // du1
      8'd139: uop = mac(6'd18, 6'd18, S_SH, 6'd18, 0, 29, D_NONE, C_NONE);              // dun
      8'd140: uop = mac(R_XU, 6'd20, 6'd28, S_ZERO, 1, 0, D_KLD, C_NONE);               // XU
      8'd141: uop = mac(R_JU, 6'd20, 6'd27, S_ZERO, 1, 10, D_KLD, C_NONE);              // JU
      8'd142: uop = mac(R_CU, 6'd18, 6'd28, S_ZERO, 1, 0, D_KLD, C_NONE);               // CU
      8'd143: uop = mac(6'd18, 6'd21, 6'd23, S_ZERO, 0, 21, D_NONE, C_NONE);            // v1
      8'd144: uop = mac(6'd18, 6'd19, 6'd25, 6'd18, 0, 17, D_K, C_NONE);                // vn
      8'd146: uop = mac(R_XV, 6'd18, 6'd28, S_ZERO, 1, 0, D_KLD, C_NONE);               // XV
      8'd147: uop = mac(R_JV, 6'd18, 6'd27, S_ZERO, 1, 10, D_KLD, C_NONE);              // JV
      default: uop = '0;
    endcase

    // FLAGS
    uop.fe = (pc == 8'd12) || (pc == 8'd86);
    uop.hold = (pc == 8'd49) || (pc == 8'd123);
    uop.rowrdy = (pc == 8'd53) || (pc == 8'd72) || (pc == 8'd77) || (pc == 8'd82)
              || (pc == 8'd127) || (pc == 8'd139) || (pc == 8'd144) || (pc == 8'd149);
    uop.last = (pc == 8'd82) || (pc == 8'd149);
  end

endmodule
