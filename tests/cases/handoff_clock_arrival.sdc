# The top's side of the lane pins, in the forms that constraints can take:
# through variables and a loop, a continued line, eval, the timer's own
# namespace, a command held in a variable, and a proc.
set arrival [dict create SS {clk_h 70 clk_q 72} TT {clk_h 50 clk_q 52} FF {clk_h 40 clk_q 41}]
foreach {clock lag} [dict get $arrival $::SIGNOFF_CORNER] {
  set_clock_latency -source $lag [get_clocks $clock]
}
set_clock_latency -source -early 60 \
  [get_ports clk_smp]
eval set_clock_uncertainty -setup 90 -from [get_clocks clk_smp] -to [get_clocks clk_h]
::sta::set_clock_uncertainty -hold 40 -rise_from [get_clocks clk_h] -to [get_clocks clk_smp]
set command set_driving_cell
$command -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_q]
proc top_side {} {
  sta::set_clock_latency -source 30 [get_clocks clk_smp]
}
top_side
