// Fault for the four-state check: lane 2's estimator clock gate stays shut through the power-up reset.
module xprop_fault;

  initial begin
    force xprop_tb.dut.u_lane2.u_lms.u_gate.enable = 1'b0;
    wait (xprop_tb.reset_done === 1'b1);
    release xprop_tb.dut.u_lane2.u_lms.u_gate.enable;
  end

endmodule
