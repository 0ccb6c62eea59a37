// Fault for the clock phase check: the clk_q root runs one clk_smp cycle late.
module phase_fault;

  timeunit 1ns;
  timeprecision 1ps;

  logic late;

  always @(phase_tb.dut.u_clk_rst.u_q_buf.u_cell.A) begin
    late <= #1.0 phase_tb.dut.u_clk_rst.u_q_buf.u_cell.A;
  end

  initial begin
    force phase_tb.dut.u_clk_rst.u_q_mux.u_cell.A1 = late;
  end

endmodule
