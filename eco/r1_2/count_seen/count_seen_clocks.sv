// Clock pins of the formal model, stepped by the solver's global clock.
module count_seen_clocks (
  input  logic cfg_step,
  output logic clk_smp,
  output logic clk_cfg
);

  // Each step is half a clk_smp period. clk_cfg toggles only on the steps
  // that the free input cfg_step picks, so its period and its phase against
  // clk_smp are free, which covers any asynchronous clk_cfg.
  (* gclk *) logic global_clock;

  always_ff @(posedge global_clock) begin
    clk_smp <= !clk_smp;
    clk_cfg <= clk_cfg ^ cfg_step;
  end

endmodule
