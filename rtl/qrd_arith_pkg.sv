// ============================================================================
// qrd_arith_pkg.sv
// Number formats of the rotation datapath
// ============================================================================

package qrd_arith_pkg;

  // Lane data: complex parts, LSB is 2^-15 of input full scale
  localparam int LANE_W    = 22;

  // Lane coefficients: complex parts, LSB is 2^-COEF_FRAC
  localparam int COEF_W    = 18;
  localparam int COEF_FRAC = 14;

  // Output values: 16 bits at a scale of 2^-2
  localparam int OUT_W     = 16;

endpackage
