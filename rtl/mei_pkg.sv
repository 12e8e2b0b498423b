// Shared constants, register map and configuration record of the engine.
package mei_pkg;

  // SIZES
  localparam int NPAR = 8;               // free parameters
  localparam int NWAVE = 6;              // wavelengths per tile
  localparam int NSAMP = 24;             // samples per pass (wavelengths x Stokes)
  localparam int NSUM = 44;              // 36 matrix entries and 8 gradient entries
  localparam int VW = 24;                // synthesis word
  localparam int SUMW = 48;              // normal-matrix sums
  localparam int ITER_MAX = 20;

  // Parameter order in vectors, rows and results
  localparam int P_B = 0;                // field strength
  localparam int P_INCL = 1;             // inclination
  localparam int P_AZI = 2;              // azimuth
  localparam int P_VLOS = 3;             // line-of-sight velocity
  localparam int P_DOPW = 4;             // Doppler width
  localparam int P_ETA0 = 5;             // line strength
  localparam int P_S0 = 6;               // source function constant
  localparam int P_S1 = 7;               // source function gradient

  // Finite-difference step of each parameter is 2**FD_SHIFT LSBs.
  // A Jacobian column is given per step, so the solver scales its
  // correction back by the same power of two.
  localparam int FD_SHIFT [NPAR] = '{12, 14, 14, 12, 11, 12, 12, 12};

  // REGISTER MAP (word addresses)
  localparam logic [7:0] A_ID          = 8'h00;
  localparam logic [7:0] A_CTRL        = 8'h01;
  localparam logic [7:0] A_CMD         = 8'h02;
  localparam logic [7:0] A_STATUS      = 8'h03;
  localparam logic [7:0] A_SHIFT       = 8'h04;
  localparam logic [7:0] A_FRAMES      = 8'h05;
  localparam logic [7:0] A_WINDOW      = 8'h06;
  localparam logic [7:0] A_DEMOD_SHIFT = 8'h07;
  localparam logic [7:0] A_DEMOD_M     = 8'h08;   // 8 registers, 0x08..0x0F
  localparam logic [7:0] A_WAVE_X      = 8'h10;   // 6 registers, 0x10..0x15
  localparam logic [7:0] A_LINE_KB     = 8'h16;
  localparam logic [7:0] A_LINE_KV     = 8'h17;
  localparam logic [7:0] A_WEIGHT_IQ   = 8'h18;
  localparam logic [7:0] A_WEIGHT_UV   = 8'h19;
  localparam logic [7:0] A_ITER_LIMIT  = 8'h1A;
  localparam logic [7:0] A_DAMP_START  = 8'h1B;
  localparam logic [7:0] A_STOP_THRESH = 8'h1C;
  localparam logic [7:0] A_PIX_RANGE   = 8'h1D;
  localparam logic [7:0] A_TABLE_PTR   = 8'h1E;
  localparam logic [7:0] A_TABLE_LO    = 8'h1F;
  localparam logic [7:0] A_TABLE_HI    = 8'h20;
  localparam logic [7:0] A_P_INIT      = 8'h21;   // 8 registers, 0x21..0x28
  localparam logic [7:0] A_P_MIN       = 8'h29;   // 8 registers, 0x29..0x30
  localparam logic [7:0] A_P_MAX       = 8'h31;   // 8 registers, 0x31..0x38
  localparam logic [7:0] A_JROW_LAT    = 8'h40;
  localparam logic [7:0] A_ITER_CYC    = 8'h41;
  localparam logic [7:0] A_PIX_DONE    = 8'h42;

  localparam logic [15:0] ID_MAGIC = 16'h4D45;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // STATUS bits
  localparam int ST_INV_BUSY = 0;
  localparam int ST_TILE_READY = 1;
  localparam int ST_ACC_BUSY = 2;
  localparam int ST_DEMOD_BUSY = 3;
  localparam int ST_SHIFT_PENDING = 4;
  localparam int ST_CLEARING = 5;
  localparam int ST_REFUSED = 8;
  localparam int ST_SINGULAR = 9;

  // CONFIGURATION RECORD (voted outputs of mei_cfg)
  typedef struct packed {
    logic auto_run;                         // CTRL[0]
    logic shift_wait;                       // CTRL[1]
    logic stream_en;                        // CTRL[2]
    logic [5:0] win_width;                  // WINDOW[5:0]
    logic [5:0] win_height;                 // WINDOW[13:8]
    logic [7:0] frames_per_wave;            // WINDOW[23:16]
    logic [5:0] demod_shift;
    logic [3:0][3:0][15:0] demod_m;         // [stokes][state], Q2.14
    logic [NWAVE-1:0][VW-1:0] wave_x;
    logic [VW-1:0] line_kb;
    logic [VW-1:0] line_kv;
    logic [3:0][15:0] weight;               // [stokes], unsigned Q0.16
    logic [4:0] iter_limit;
    logic [31:0] damp_start;                // FP32
    logic [15:0] stop_thresh;               // unsigned Q0.16
    logic [7:0] pix_first;
    logic [7:0] pix_last;
    logic [NPAR-1:0][VW-1:0] p_init;
    logic [NPAR-1:0][VW-1:0] p_min;
    logic [NPAR-1:0][VW-1:0] p_max;
  } cfg_t;

endpackage
