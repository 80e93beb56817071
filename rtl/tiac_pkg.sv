// ============================================================================
// tiac_pkg.sv : shared widths and constants
// ============================================================================

package tiac_pkg;

  // Statistics units per tile, set from the first synthesis (2 or 4)
  localparam int STAT_UNITS   = 2;

  // Lanes and tiles
  localparam int LANES        = 32;
  localparam int TILES        = 8;
  localparam int TILE_LANES   = 4;

  // Number formats
  localparam int X_W          = 8;
  localparam int O_W          = 10;
  localparam int G_W          = 14;
  localparam int S_W          = 12;
  localparam int Y_W          = 10;
  localparam int COEF_W       = O_W + G_W + S_W;

  // Lane intermediates
  localparam int E_W          = 11;
  localparam int U_W          = 25;
  localparam int P_W          = 9;
  localparam int D_W          = 17;
  localparam int V_W          = 29;
  localparam int WIDE_W       = 30;

  // Differentiator taps, in units of 2^-7
  localparam int TAP1         = 117;
  localparam int TAP2         = -45;
  localparam int TAP3         = 18;
  localparam int TAP4         = -5;

  // Window sums
  localparam int S1_W         = 18;
  localparam int S2_W         = 27;
  localparam int C_W          = 28;
  localparam int WINDOW_LEN   = 256;

  // Long-term sums and masters
  localparam int LTS_W        = 46;
  localparam int FINE_BITS    = 8;
  localparam int MO_W         = O_W + FINE_BITS;
  localparam int MG_W         = G_W + FINE_BITS;
  localparam int MS_W         = S_W + FINE_BITS;

  // Reset values
  localparam logic [O_W-1:0] OFFSET_RESET = '0;
  localparam logic [G_W-1:0] GAIN_RESET   = 14'd8192;
  localparam logic [S_W-1:0] SKEW_RESET   = '0;

  // Time base, in cycles after the window's last accepted sample W
  localparam int COMMIT_DELAY = 120;
  localparam int RESET_HOLD   = 48;

  // Scan chains
  localparam int TILE_CHAINS  = 4;
  localparam int TOP_CHAINS   = 40;

endpackage
