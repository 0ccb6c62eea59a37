kind = "block"
kit = "asap7"
cells = 46000

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.908
uncertainty_ns = [0.010, 0.02724]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.816
uncertainty_ns = [0.010, 0.05448]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.632
uncertainty_ns = [0.010, 0.10896]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.8

[power]
macro_mw = { fakeram_256x64 = 2.21 }

[[goal]]
figure = "die_area_um2"
min = 5341.1
max = 5341.3
