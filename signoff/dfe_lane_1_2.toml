include = "signoff/dfe_lane.limits.toml"
design = "build/r1_2/src/designs/dfe_lane.json"

# The top divides clk_h and clk_q from clk_smp in a fixed phase. In shift its
# root muxes put scan_clk on all three pins, which the constraints time as
# one clock for each pin.
related_clocks = [["clk_smp", "clk_h", "clk_q"], ["scan_clk", "scan_clk_h", "scan_clk_q"]]

[files]
synth = "build/r1_2/dfe_lane/synth/dfe_lane.v"
def = "build/r1_2/dfe_lane/pnr/5_final.def"
gds = "build/r1_2/dfe_lane/pnr/5_final.gds"

[[mode]]
name = "func"
sdc = ["build/r1_2/src/constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r1_2/src/constraints/dfe_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/r1_2/src/rtl/macros/fakeram_256x64.sv"]

# The top's SRAM, for the top's bench that tests the lane where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/r1_2/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan of release 1.0 and stitched after its first placement, the ECO of release 1.1 stitches its new and spare flops into the same chains, and the metal-only ECO of release 1.2 leaves every chain as it is; the RTL ties scan_out low"

# FROZEN LAYOUT
# Every cell of the 1.1 lane stays with its master and place, spares and fill
# included, and only spare pins are moved between nets. M6 and V5 are the
# layers that the lane shares with the top's buses, so their wires, vias and
# fill must stay as they are.
[frozen]
start = "build/r1_1/dfe_lane/pnr/5_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "V5"]
reason = "metal-only ECO of release 1.2: SAT_MASK and REVISION 2 are made by rewiring spare cells of the 1.1 lane on M1 to M5, with no cell added, removed, resized or moved and no clock wire changed"

# ECO FIGURES
# No cell of the 1.1 lane changes. The router touches only the nets that the
# connection list changes (created nets, and nets that gain or lose a pin,
# tie nets included): 45 new nets and 44 existing ones. The bound must be set
# again whenever the list changes.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
max = 89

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
reason = "lockup latches that stitching puts where a scan chain passes from one clock tree to the next, and ahead of the divided-clock register that began a chain in release 1.0"
