# CLOCK TREES
# Mean register latency, latency range and skew of each functional clock at every corner.
foreach scene $func_scenes {
  set_mode $scene
  foreach clock {clk_smp clk_h clk_q} {
    puts [format "tree %-8s %-7s mean latency %6.1f ps" $scene $clock [mean_clock_arrival $clock $scene]]
    report_clock_latency -clocks $clock -scenes $scene
    report_clock_skew -clocks $clock -scenes $scene
  }
}
