{
  "top": "panaca_dfe",
  "files": [
    "rtl/common/dfe_pkg.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/common/clock_buf.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/log_ram.sv",
    "rtl/common/acc_ram.sv",
    "rtl/lane/lane_reset.sv",
    "rtl/lane/lane_in.sv",
    "rtl/lane/row_valid.sv",
    "rtl/lane/dp_offset_gain.sv",
    "rtl/lane/dp_deriv.sv",
    "rtl/lane/dp_skew.sv",
    "rtl/lane/dp_iq.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lms_est.sv",
    "rtl/lane/coef_log.sv",
    "rtl/lane/dfe_lane.sv",
    "rtl/top/clk_rst.sv",
    "rtl/top/adc_capture.sv",
    "rtl/top/xchg.sv",
    "rtl/top/out_stage.sv",
    "rtl/top/corr_engine.sv",
    "rtl/top/cfg_bridge.sv",
    "rtl/top/reg_hub.sv",
    "rtl/top/panaca_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "panaca_dfe_tb",
    "files": [
      "model/dfe_model.sv",
      "tb/dfe_scoreboard.sv",
      "tb/panaca_dfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=log +cfg_period_ns=4.95", "+test=overwrite", "+test=corr", "+test=gaps", "+test=reset_smp", "+test=reset_cfg", "+test=reset_both", "+test=skew", "+test=mixed"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "dfe_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/panaca_dfe.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
