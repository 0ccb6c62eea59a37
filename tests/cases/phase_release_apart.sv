// Fault for the clock phase check: the clk_q divider leaves its hold one clk_smp edge after clk_h's.
module phase_fault;

  timeunit 1ns;
  timeprecision 1ps;

  // The clk_q gate decodes the present count instead of the next one, so
  // after each release clk_q starts one edge after clk_h and stays behind.
  logic [1:0] count;

`ifdef NETLIST
  assign count = ~{phase_tb.dut.\u_clk_rst.div_count[1]$_DFFE_PP_ .QN,
                   phase_tb.dut.\u_clk_rst.div_count[0]$_DFFE_PP_ .QN};

  initial begin
    force phase_tb.dut.\u_clk_rst.u_q_gate.u_icg .ENA = (count == 2'd0);
  end
`else
  assign count = phase_tb.dut.u_clk_rst.div_count;

  initial begin
    force phase_tb.dut.u_clk_rst.u_q_gate.u_icg.ENA = (count == 2'd0);
  end
`endif

endmodule
