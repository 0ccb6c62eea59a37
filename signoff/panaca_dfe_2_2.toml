include = "signoff/panaca_dfe_2_2.limits.toml"
design = "build/r2_2/src/designs/panaca_dfe.json"

# The 2.2 top and the 2.2 lane's views, either of which a trial may take
# from copies (-D layouts=FOLDER, -D lane=FOLDER).
[vars]
layouts = "build/r2_2"
lane = "build/r2_2/dfe_lane/pnr"

[files]
synth = "$layouts/panaca_dfe/synth/panaca_dfe.v"
def = "$layouts/panaca_dfe/pnr/5_final.def"
gds = "$layouts/panaca_dfe/pnr/5_final.gds"

[[mode]]
name = "func"
sdc = ["build/r2_2/src/constraints/panaca_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r2_2/src/constraints/panaca_dfe.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/r2_2/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/r2_2/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "dfe_lane"
lef = "$lane/dfe_lane_2_2.lef"
gds = "$lane/5_final.gds"
lib = { slow = "$lane/dfe_lane_2_2.ss.lib", typical = "$lane/dfe_lane_2_2.tt.lib", fast = "$lane/dfe_lane_2_2.ff.lib" }

# Each lane counts in the top's power and IR at its own sign-off figure,
# 11.18 mW from the sign-off of the 2.2 lane (run lane-2-2-close-1).
[power]
macro_mw.dfe_lane = 11.18

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement; the RTL ties scan_out low"

# PORTS
# Budgets that the specification sets for ports outside the locked prefixes,
# then the drivers and loads that the constraints assume for every port.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# CROSSINGS
# All of them lie in cfg_bridge. The resets are synchronous inputs with port
# delays and need no entry.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req_level", "u_cfg_bridge.ack_level", "u_clk_rst.reset_done"]
reason = "the bridge's request and acknowledge levels and reset_done, each into a two-flop synchronizer in cfg_bridge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.pay_addr", "u_cfg_bridge.pay_wr", "u_cfg_bridge.pay_wdata"]
reason = "address, direction and write data are held while the request level is up, and reg_hub reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_hub.host_rdata"]
reason = "read data is held from the acknowledge until the request falls, and cfg_bridge loads cfg_rdata only on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that stitching puts where a top scan chain passes from one clock tree to the next, or from a lane's chain to the top's segment"

# SOC VIEW
# Release 2.2 keeps the 2.1 outline and pins, and with them the order of
# the 2.0 top's pins on every edge.
[frozen]
start = "build/r2_0/panaca_dfe/pnr/5_final.def"
keep = ["pin_order"]
reason = "release 2.2 keeps the pin order of the release 2.0 top, as 2.1 does, whose ADC and output pins keep their offsets in each lane column"
