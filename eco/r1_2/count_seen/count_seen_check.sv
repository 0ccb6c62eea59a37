// Power-up assumptions and the SAT_COUNT strobe check at the end of each lane's rst_smp.
module count_seen_check #(
  parameter int LANES = 8,
  parameter int CHECKED_EDGES = 2
) (
  input  logic             clk_smp,
  input  logic             clk_cfg,
  input  logic             rst_n,
  input  logic             rst_cfg_n,
  input  logic [LANES-1:0] rst_smp_leaf,
  input  logic [LANES-1:0] count_strobe
);

  localparam int POWER_UP_SMP = 72;       // rst_n minimum at power-up, clk_smp edges
  localparam int POWER_UP_CFG = 4;        // rst_cfg_n minimum, clk_cfg edges
  localparam int SINCE_W = $clog2(CHECKED_EDGES + 1);

  // POWER-UP PULSES
  logic [6:0] smp_edges = '0;
  logic [2:0] cfg_edges = '0;
  logic       powered_up;

  always_ff @(posedge clk_smp) begin
    if (smp_edges != 7'(POWER_UP_SMP))
      smp_edges <= smp_edges + 7'd1;
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_edges != 3'(POWER_UP_CFG))
      cfg_edges <= cfg_edges + 3'd1;
  end

  always_comb begin
    if (smp_edges != 7'(POWER_UP_SMP))
      assume (!rst_n);
    if (cfg_edges != 3'(POWER_UP_CFG))
      assume (!rst_cfg_n);
  end

  assign powered_up = smp_edges == 7'(POWER_UP_SMP) && cfg_edges == 3'(POWER_UP_CFG);

  // EDGES AFTER RELEASE
  // since counts the clk_smp edges that have sampled rst_smp low after the
  // last edge that sampled it high, so the next edge is number since + 1.
  // Edges before both power-up pulses are over start no count, because the
  // logic is still in its unknown power-up state then.
  logic [LANES-1:0] early_strobe;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SINCE_W-1:0] since = SINCE_W'(CHECKED_EDGES);

    always_ff @(posedge clk_smp) begin
      if (rst_smp_leaf[lane] && powered_up)
        since <= '0;
      else if (since != SINCE_W'(CHECKED_EDGES))
        since <= since + 1'b1;
    end

    assign early_strobe[lane] = count_strobe[lane] && !rst_smp_leaf[lane]
                                && since != SINCE_W'(CHECKED_EDGES);
  end

  // One assertion for all lanes keeps the proof to a single target.
  always_comb begin
    assert (early_strobe == '0);
  end

endmodule
