include = "signoff/dfe_lane_2_2.limits.toml"
design = "build/r2_2/src/designs/dfe_lane.json"

# The top divides clk_h and clk_q from clk_smp in a fixed phase. In shift its
# root muxes put scan_clk on all three pins, which the constraints time as
# one clock for each pin.
related_clocks = [["clk_smp", "clk_h", "clk_q"], ["scan_clk", "scan_clk_h", "scan_clk_q"]]

[files]
synth = "build/r2_2/dfe_lane/synth/dfe_lane.v"
def = "build/r2_2/dfe_lane/pnr/5_final.def"
gds = "build/r2_2/dfe_lane/pnr/5_final.gds"

[[mode]]
name = "func"
sdc = ["build/r2_2/src/constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r2_2/src/constraints/dfe_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/r2_2/src/rtl/macros/fakeram_256x64.sv"]

# The top's SRAM, for the top's bench that tests the lane where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/r2_2/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL ties scan_out low"

# SCAN CLOCKS
# scan_clk as it reaches the clk_h and clk_q pins, with the limits of scan_clk.
[[timing.clock]]
name = "scan_clk_h"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk_q"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
# Every port is launched or captured on the top's spine, whose part of each
# hop is 600 ps in either mode. lane_id is tied at the pin and has only the
# tie cell's delay.
# nb_data and nb_valid come from the out_stage registers, whose least
# arrival at any lane's pins was measured flat (specification, section
# Release 2.0, Budgets of 2.0). The constraints give 40 ps at SS, 28 at TT
# and 20 at FF, and the project's lag check holds the 2.0 layouts to them.
[[timing.port]]
name = "nb_data*"
input_ns = [0.04, 0.6]

[[timing.port]]
name = "nb_valid"
input_ns = [0.04, 0.6]

[[timing.port]]
name = "lane_id*"
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that stitching puts where a scan chain passes from one clock tree to the next"
