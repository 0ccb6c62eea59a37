// Reset trees of the lane's three clock domains, each a fixed number of register stages deep.
module lane_reset
  import dfe_pkg::*;
(
  input  logic clk_smp,
  input  logic clk_h,
  input  logic clk_q,
  input  logic rst_smp,
  input  logic rst_h,
  input  logic rst_q,
  output logic rst_smp_leaf,
  output logic rst_h_leaf,
  output logic rst_q_leaf
);

  logic [RST_DEPTH_LANE:0] smp_stage;
  logic [RST_DEPTH_LANE:0] h_stage;
  logic [RST_DEPTH_LANE:0] q_stage;

  assign smp_stage[0] = rst_smp;
  assign h_stage[0] = rst_h;
  assign q_stage[0] = rst_q;

  always_ff @(posedge clk_smp) begin
    smp_stage[RST_DEPTH_LANE:1] <= smp_stage[RST_DEPTH_LANE-1:0];
  end

  always_ff @(posedge clk_h) begin
    h_stage[RST_DEPTH_LANE:1] <= h_stage[RST_DEPTH_LANE-1:0];
  end

  always_ff @(posedge clk_q) begin
    q_stage[RST_DEPTH_LANE:1] <= q_stage[RST_DEPTH_LANE-1:0];
  end

  assign rst_smp_leaf = smp_stage[RST_DEPTH_LANE];
  assign rst_h_leaf = h_stage[RST_DEPTH_LANE];
  assign rst_q_leaf = q_stage[RST_DEPTH_LANE];

endmodule
