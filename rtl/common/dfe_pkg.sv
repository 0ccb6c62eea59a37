// Shared sizes and constants of Panaca-DFE.
package dfe_pkg;

  // DERIVATIVE FILTER
  parameter int DERIV_TAPS = 11;
  parameter int DERIV_HALF = (DERIV_TAPS - 1) / 2;
  parameter int XI_SLOTS = (DERIV_TAPS - 1 < 7) ? DERIV_TAPS - 1 : 7;

  // LANE COUNT AND WIDTHS
  parameter int LANES = 8;
  parameter int SMP_W = 12;
  parameter int OUT_W = 14;
  parameter int COEF_W = 16;
  parameter int ACC_W = 32;
  parameter int COEFS = 8;

  // COEFFICIENT INDICES
  parameter int C_OFF_I = 0;
  parameter int C_OFF_Q = 1;
  parameter int C_GAIN_I = 2;
  parameter int C_GAIN_Q = 3;
  parameter int C_SKEW_I = 4;
  parameter int C_SKEW_Q = 5;
  parameter int C_IQ_GAIN = 6;
  parameter int C_IQ_PHASE = 7;

  // RESET SEQUENCE
  parameter int RST_DEPTH_LANE = 2;   // register stages of each reset tree inside a lane
  parameter int DRAIN_CYCLES = 64;    // clk_smp cycles between reset_done falling and the register reset

  // TOP IDENTIFICATION
  parameter logic [31:0] TOP_ID = 32'h5044_4645;

endpackage
