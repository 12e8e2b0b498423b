// Step format, lane register map and constants of the profile synthesizer.
package mei_synth_pkg;

  // STEP FORMAT
  typedef struct packed {
    logic valid;                            // an op issues to the lanes
    logic [1:0] kind;                       // K_MAC, K_SEED, K_FOLD
    logic [5:0] dst;
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic neg;                              // subtract the product from C
    logic [5:0] sh;                         // rounding shift, fold mode for K_FOLD
    logic [2:0] dsh;                        // D_NONE, D_ED, D_K, D_LD, D_KLD, D_2K
    logic [1:0] cap;                        // C_NONE, C_K, C_ED, C_LD
    logic fe;                               // start the table front end
    logic hold;                             // wait until the previous rows have left, read the observed word
    logic rowrdy;                           // the next row's registers are written
    logic last;                             // last step of the program
  } uop_t;

  localparam logic [1:0] K_MAC = 2'd0;
  localparam logic [1:0] K_SEED = 2'd1;
  localparam logic [1:0] K_FOLD = 2'd2;

  localparam logic [2:0] D_NONE = 3'd0;
  localparam logic [2:0] D_ED = 3'd1;
  localparam logic [2:0] D_K = 3'd2;
  localparam logic [2:0] D_LD = 3'd3;
  localparam logic [2:0] D_KLD = 3'd4;
  localparam logic [2:0] D_2K = 3'd5;

  localparam logic [1:0] C_NONE = 2'd0;
  localparam logic [1:0] C_K = 2'd1;
  localparam logic [1:0] C_ED = 2'd2;
  localparam logic [1:0] C_LD = 2'd3;

  // LANE REGISTERS (fixed part; the step table allocates the temporaries)
  localparam logic [5:0] R_HD = 6'd0;
  localparam logic [5:0] R_HS = 6'd1;
  localparam logic [5:0] R_HV = 6'd2;
  localparam logic [5:0] R_FD = 6'd3;
  localparam logic [5:0] R_FV = 6'd4;
  localparam logic [5:0] R_XI = 6'd5;
  localparam logic [5:0] R_XQ = 6'd6;
  localparam logic [5:0] R_XU = 6'd7;
  localparam logic [5:0] R_XV = 6'd8;
  localparam logic [5:0] R_VC = 6'd9;
  localparam logic [5:0] R_YD = 6'd10;
  localparam logic [5:0] R_DV = 6'd11;
  localparam logic [5:0] R_XW = 6'd12;
  localparam logic [5:0] R_VZ = 6'd13;
  localparam logic [5:0] R_K1 = 6'd14;
  localparam logic [5:0] R_KV = 6'd15;
  localparam logic [5:0] R_C2 = 6'd16;
  localparam logic [5:0] R_S2 = 6'd17;
  localparam logic [5:0] R_TEMP = 6'd18;               // temporaries 18 to 32
  localparam logic [5:0] R_JI = 6'd33;                 // lane 0 only: JI, JQ, JU, JV, CQ, CU
  localparam logic [5:0] R_JQ = 6'd34;
  localparam logic [5:0] R_JU = 6'd35;
  localparam logic [5:0] R_JV = 6'd36;
  localparam logic [5:0] R_CQ = 6'd37;
  localparam logic [5:0] R_CU = 6'd38;
  localparam int NFIXED = 18;
  localparam int NREG = 33;
  localparam int NREG_LANE0 = 39;

  // A lane keeps its own copy of a fixed register only where its stepped
  // parameter changes the value; elsewhere it reads lane 0's register.
  function automatic bit lane_owns(input int lane, input int index);
    if (lane == 0 || index >= R_TEMP || (index >= R_XI && index <= R_XV)) begin
      return 1'b1;
    end
    if (index < R_XI) begin
      return lane == 1 || lane == 3 || lane == 4;
    end
    case (index)
      R_VC: return lane == 3 || lane == 4;
      R_YD: return lane == 4;
      R_DV: return lane == 3;
      R_XW: return lane == 3;
      R_VZ: return lane == 1 || lane == 4;
      R_K1: return lane == 2 || lane == 5;
      R_KV: return lane == 2 || lane == 5;
      default: return 1'b0;
    endcase
  endfunction

  // SOURCE CODES (below 40 a register)
  localparam logic [5:0] S_ZERO = 6'd40;
  localparam logic [5:0] S_ONE17 = 6'd41;
  localparam logic [5:0] S_ONE22 = 6'd42;
  localparam logic [5:0] S_P20 = 6'd43;
  localparam logic [5:0] S_TC1 = 6'd44;
  localparam logic [5:0] S_TC3 = 6'd45;
  localparam logic [5:0] S_TC5 = 6'd46;
  localparam logic [5:0] S_TC7 = 6'd47;
  localparam logic [5:0] S_CH = 6'd48;
  localparam logic [5:0] S_SH = 6'd49;
  localparam logic [5:0] S_WX = 6'd50;
  localparam logic [5:0] S_WXN = 6'd51;
  localparam logic [5:0] S_KB = 6'd52;
  localparam logic [5:0] S_KV = 6'd53;
  localparam logic [5:0] S_PAR = 6'd56;     // 56 + parameter index
  localparam logic [5:0] S_B = 6'd56;
  localparam logic [5:0] S_INCL = 6'd57;
  localparam logic [5:0] S_AZI = 6'd58;
  localparam logic [5:0] S_VLOS = 6'd59;
  localparam logic [5:0] S_DOPW = 6'd60;
  localparam logic [5:0] S_ETA0 = 6'd61;
  localparam logic [5:0] S_S0 = 6'd62;
  localparam logic [5:0] S_S1 = 6'd63;

  // CONSTANTS
  localparam logic signed [23:0] TRIG_C1 = 24'sd6588375;
  localparam logic signed [23:0] TRIG_C3 = -24'sd2709071;
  localparam logic signed [23:0] TRIG_C5 = 24'sd333172;
  localparam logic signed [23:0] TRIG_C7 = -24'sd18174;
  localparam logic signed [23:0] AZI_CH = -24'sd80851;     // (cos 2h - 1) * 2**30 for the azimuth step
  localparam logic signed [23:0] AZI_SH = 24'sd6588232;    // sin 2h * 2**29

  // RECIPROCAL SEED: 1/(1 + (i + 0.5)/64) to ten bits
  function automatic logic [9:0] seed_rom(input logic [5:0] index);
    case (index)
      6'd0: return 10'd1016;
      6'd1: return 10'd1001;
      6'd2: return 10'd986;
      6'd3: return 10'd971;
      6'd4: return 10'd957;
      6'd5: return 10'd943;
      6'd6: return 10'd930;
      6'd7: return 10'd917;
      6'd8: return 10'd904;
      6'd9: return 10'd892;
      6'd10: return 10'd880;
      6'd11: return 10'd868;
      6'd12: return 10'd857;
      6'd13: return 10'd846;
      6'd14: return 10'd835;
      6'd15: return 10'd824;
      6'd16: return 10'd814;
      6'd17: return 10'd804;
      6'd18: return 10'd794;
      6'd19: return 10'd785;
      6'd20: return 10'd776;
      6'd21: return 10'd767;
      6'd22: return 10'd758;
      6'd23: return 10'd749;
      6'd24: return 10'd741;
      6'd25: return 10'd732;
      6'd26: return 10'd724;
      6'd27: return 10'd716;
      6'd28: return 10'd708;
      6'd29: return 10'd701;
      6'd30: return 10'd694;
      6'd31: return 10'd686;
      6'd32: return 10'd679;
      6'd33: return 10'd672;
      6'd34: return 10'd665;
      6'd35: return 10'd659;
      6'd36: return 10'd652;
      6'd37: return 10'd646;
      6'd38: return 10'd639;
      6'd39: return 10'd633;
      6'd40: return 10'd627;
      6'd41: return 10'd621;
      6'd42: return 10'd615;
      6'd43: return 10'd610;
      6'd44: return 10'd604;
      6'd45: return 10'd599;
      6'd46: return 10'd593;
      6'd47: return 10'd588;
      6'd48: return 10'd583;
      6'd49: return 10'd577;
      6'd50: return 10'd572;
      6'd51: return 10'd567;
      6'd52: return 10'd563;
      6'd53: return 10'd558;
      6'd54: return 10'd553;
      6'd55: return 10'd548;
      6'd56: return 10'd544;
      6'd57: return 10'd539;
      6'd58: return 10'd535;
      6'd59: return 10'd531;
      6'd60: return 10'd526;
      6'd61: return 10'd522;
      6'd62: return 10'd518;
      6'd63: return 10'd514;
      default: return 10'd0;
    endcase
  endfunction

endpackage
