// Lane constants derived from the derivative length, and the lane register map.
package lane_pkg;
  import dfe_pkg::*;

  // DERIVATIVE WEIGHTS AND SCALE
  localparam int WEIGHT_TABLE [20] = '{
    8,    -1,   0,   0,   0,
    45,   -9,   1,   0,   0,
    672,  -168, 32,  -3,  0,
    2100, -600, 150, -25, 2
  };
  localparam int SCALE_TABLE [4] = '{18, 20, 24, 25};
  localparam int WEIGHT_ROW = 5 * ((DERIV_TAPS - 5) / 2);
  localparam int DERIV_K = SCALE_TABLE[(DERIV_TAPS - 5) / 2];

  function automatic int deriv_weight(int j);
    return WEIGHT_TABLE[WEIGHT_ROW + j - 1];
  endfunction

  // Width of D for differences of two 12-bit samples (at most 4095 each).
  function automatic int deriv_width();
    int bound;
    bound = 0;
    for (int j = 1; j <= DERIV_HALF; j++) begin
      bound += 4095 * ((deriv_weight(j) < 0) ? -deriv_weight(j) : deriv_weight(j));
    end
    return $clog2(bound + 1) + 1;
  endfunction

  localparam int DERIV_W = deriv_width();

  // COEFFICIENT RESET VALUES
  localparam logic [COEFS-1:0][COEF_W-1:0] COEF_RESET = {
    16'h0000,   // IQ_PHASE
    16'h4000,   // IQ_GAIN
    16'h0000,   // SKEW_Q
    16'h0000,   // SKEW_I
    16'h4000,   // GAIN_Q
    16'h4000,   // GAIN_I
    16'h0000,   // OFF_Q
    16'h0000    // OFF_I
  };

  // LANE REGISTER MAP
  localparam logic [9:0] REG_LANE_INFO  = 10'h000;
  localparam logic [9:0] REG_EST_FREEZE = 10'h001;
  localparam logic [9:0] REG_MU_A       = 10'h002;
  localparam logic [9:0] REG_MU_B       = 10'h003;
  localparam logic [9:0] REG_PREF       = 10'h004;
  localparam logic [9:0] REG_LOG_CTRL   = 10'h005;
  localparam logic [9:0] REG_LOG_STATUS = 10'h006;
  localparam logic [9:0] REG_COEF       = 10'h010;   // eight registers
  localparam logic [9:0] REG_LOG_WINDOW = 10'h200;   // 512 registers

  // REGISTER RESET VALUES
  localparam logic [7:0]  EST_FREEZE_RESET = 8'hFF;
  localparam logic [4:0]  MU_RESET         = 5'd16;
  localparam logic [26:0] PREF_RESET       = 27'h040_0000;

endpackage
