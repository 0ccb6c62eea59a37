// Fault for the clock phase check: lane 5's estimator branch runs one clk_smp cycle behind clk_h.
module phase_fault;

  timeunit 1ns;
  timeprecision 1ps;

  // The gate's output net is driven from its own input, delayed, so that
  // clk_h itself stays untouched.
  logic late;

  always @(phase_tb.dut.u_lane5.u_lms.clk_h) begin
    late <= #1.0 phase_tb.dut.u_lane5.u_lms.clk_h;
  end

  initial begin
    force phase_tb.dut.u_lane5.u_lms.clk_est = late;
  end

endmodule
