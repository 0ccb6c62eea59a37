[tasks]
proof
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang kit_cells.sv
read_slang -G CHECKED_EDGES=2 count_seen_check.sv count_seen_clocks.sv
read_slang --ignore-assertions --blackboxed-module lane_in --blackboxed-module row_valid --blackboxed-module dp_offset_gain --blackboxed-module dp_deriv --blackboxed-module dp_skew --blackboxed-module dp_iq --blackboxed-module lms_est --blackboxed-module coef_log --blackboxed-module adc_capture --blackboxed-module xchg --blackboxed-module out_stage --blackboxed-module corr_engine dfe_pkg.sv lane_pkg.sv clock_buf.sv clock_mux.sv clock_gate.sv sync_bit.sv log_ram.sv acc_ram.sv fakeram_256x64.sv fakeregfile_128x64.sv lane_reset.sv lane_in.sv row_valid.sv dp_offset_gain.sv dp_deriv.sv dp_skew.sv dp_iq.sv lane_regs.sv lms_est.sv coef_log.sv sat_monitor.sv dfe_lane.sv clk_rst.sv adc_capture.sv xchg.sv out_stage.sv corr_engine.sv cfg_bridge.sv reg_hub.sv panaca_dfe.sv count_seen_top.sv --top count_seen_top
hierarchy -top count_seen_top
cutpoint -blackbox
prep -flatten -top count_seen_top

[files]
kit_cells.sv
count_seen_check.sv
count_seen_clocks.sv
count_seen_top.sv
rtl/common/dfe_pkg.sv
rtl/lane/lane_pkg.sv
rtl/common/clock_buf.sv
rtl/common/clock_mux.sv
rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/log_ram.sv
rtl/common/acc_ram.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/lane/lane_reset.sv
rtl/lane/lane_in.sv
rtl/lane/row_valid.sv
rtl/lane/dp_offset_gain.sv
rtl/lane/dp_deriv.sv
rtl/lane/dp_skew.sv
rtl/lane/dp_iq.sv
rtl/lane/lane_regs.sv
rtl/lane/lms_est.sv
rtl/lane/coef_log.sv
rtl/lane/sat_monitor.sv
rtl/lane/dfe_lane.sv
rtl/top/clk_rst.sv
rtl/top/adc_capture.sv
rtl/top/xchg.sv
rtl/top/out_stage.sv
rtl/top/corr_engine.sv
rtl/top/cfg_bridge.sv
rtl/top/reg_hub.sv
proof: rtl/top/panaca_dfe.sv
bad: panaca_dfe.sv fault/panaca_dfe.sv
