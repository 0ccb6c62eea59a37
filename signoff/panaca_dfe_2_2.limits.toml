kind = "block"
kit = "asap7"
cells = 26000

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
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.2

[power]
macro_mw = { fakeregfile_128x64 = 1.66 }

[[goal]]
figure = "bench_throughput_gsps"
min = 8.8

[[goal]]
figure = "die_area_um2"
max = 66000.0
