include = "signoff/dfe_lane.limits.toml"
design = "build/r1_1/src/designs/dfe_lane.json"

# The top divides clk_h and clk_q from clk_smp in a fixed phase. In shift its
# root muxes put scan_clk on all three pins, which the constraints time as
# one clock for each pin.
related_clocks = [["clk_smp", "clk_h", "clk_q"], ["scan_clk", "scan_clk_h", "scan_clk_q"]]

[files]
synth = "build/r1_1/dfe_lane/synth/dfe_lane.v"
def = "build/r1_1/dfe_lane/pnr/5_final.def"
gds = "build/r1_1/dfe_lane/pnr/5_final.gds"

[[mode]]
name = "func"
sdc = ["build/r1_1/src/constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r1_1/src/constraints/dfe_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/r1_1/src/rtl/macros/fakeram_256x64.sv"]

# The top's SRAM, for the top's bench that tests the lane where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/r1_1/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan of release 1.0 and stitched after its first placement, and the ECO stitches its new and spare flops into the same chains; the RTL ties scan_out low"

# FROZEN LAYOUT
# The ECO starts from the released lane and places only new cells. The new
# sinks of the clock trees are the registers of the saturation monitor and
# of the clip bits, the spare registers, the registers that now head chains
# 0 and 1 and their lockup latches. Where a leaf would take more than two of
# them, they hang on new buffers (eco_clock_*) beside that leaf's buffer.
# The removed cells are the old read multiplexer of u_regs.reg_rdata and the
# hold buffers in it, which drive nothing once the register reads the new
# multiplexer.
[frozen]
start = "build/dfe_lane/pnr/5_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "functional ECO of release 1.1: new monitor and clip registers, spare and chain-head scan registers with their lockup latches join the clock trees, some on new leaf buffers, and the gates of the old read multiplexer that feed nothing any more are swept"
except = [
  "u_monitor.*", "u_offset_gain.clip*", "u_offset_gain.offset_c*", "u_skew.clip*", "u_skew.delayed_clip*",
  "u_iq.clip_c*", "u_iq.dout_clip*", "spare_*", "scan_lockup_head_*", "eco_clock_*",
  "hold2680", "_16115_", "_16129_", "_16143_", "_16154_", "_16165_", "_16178_", "_16187_",
  "_16194_", "_16201_", "_16208_", "hold2698", "_16215_", "_16219_", "_16223_", "_16227_",
  "_16234_", "_16241_", "_16248_", "_16254_", "_16260_", "_16263_", "hold1325", "_16266_",
  "_16269_", "_15939_", "_15958_", "_15968_", "_16052_", "_16072_", "_16087_", "_16101_",
  "_15874_", "_16114_", "_16128_", "_16142_", "_16153_", "_16164_", "_16171_", "_16186_",
  "_16193_", "_16200_", "_16207_", "hold1500", "_16214_", "_16218_", "_16222_", "_16226_",
  "_16233_", "_16240_", "_16247_", "_16253_", "rebuffer754", "_16259_", "_16262_", "_15926_",
  "_16265_", "_16268_", "_15938_", "_15957_", "_15967_", "_16051_", "_16071_", "_16086_",
  "_15846_", "_16100_", "_15873_", "_16113_", "_16127_", "_16141_", "_16152_", "_16163_",
  "_16170_", "_16185_", "_16192_", "_16199_", "_16206_", "_15908_", "_16213_", "_16232_",
  "_16239_", "_16246_", "_16252_", "_16180_", "_16182_", "_16258_", "_15925_", "_16177_",
  "_15937_", "_15956_", "_15966_", "_16050_", "_16070_", "_16085_", "_16099_", "_15872_",
  "_16105_", "_16108_", "_16112_", "_16119_", "_16123_", "_16126_", "_16133_", "_16136_",
  "_16140_", "_16147_", "_16151_", "_16162_", "_16161_", "rebuffer666", "rebuffer727", "_15907_",
  "rebuffer665", "_16166_", "rebuffer675", "rebuffer403", "rebuffer672", "_15924_", "_16176_", "_15929_",
  "_15935_", "_15936_", "_15942_", "_15952_", "_15955_", "_15965_", "_15961_", "_16049_",
  "_15971_", "_16069_", "_16055_", "_16079_", "_16083_", "_16084_", "_16091_", "_16095_",
  "_16098_", "_15856_", "_15852_", "_15870_", "_16109_", "_16111_", "_16116_", "_16118_",
  "_16137_", "_16139_", "_16146_", "_16155_", "_16157_", "_15845_", "_15906_", "_15923_",
  "_16173_", "_16175_", "_15930_", "_15932_", "_15944_", "_15947_", "_15951_", "_15964_",
  "_16048_", "_16068_", "_16081_", "_16073_", "_16075_", "_16088_", "_16090_", "_15869_",
  "_16110_", "_16117_", "_16138_", "_16144_", "_16145_", "_16156_", "_15858_", "_15905_",
  "_15918_", "_15922_", "_15914_", "_16172_", "_16174_", "_15931_", "_15943_", "_15962_",
  "_15963_", "_15972_", "_15973_", "_16056_", "_16057_", "_16074_", "_16089_", "_15868_",
  "_15904_", "_15900_", "_15891_", "_15909_", "_15913_", "_15862_", "_15864_", "_15867_",
  "_15882_", "_15889_", "_15890_", "_15912_", "_15863_", "_15866_", "_15881_", "_15878_",
  "_15880_", "_15883_", "_15885_", "_15888_", "_15861_", "_15876_", "_15879_", "_15886_",
  "_15887_", "_15875_", "_15877_", "_15884_", "_15865_",
]

# ECO FIGURES
# The ECO adds 932 imported cells, 340 spare cells with their tie cells and
# 6 cells at the chain heads. Repair may add up to three cells for each of
# the 136 new or changed registers (408), and each new leaf buffer serves at
# least three of the 142 new clock sinks (47). The ECO removes the 221 swept
# cells and resizes or moves no start cell. The router takes up the 2,100
# new or changed nets and some of their neighbours, at most half as many
# again.
[[goal]]
figure = "cells_added"
min = 1278
max = 1733

[[goal]]
figure = "cells_removed"
min = 221
max = 221

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3150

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
