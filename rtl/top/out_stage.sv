// Output register of the corrected rows, also returned to the lanes.
module out_stage
  import dfe_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        reset_done,
  input  logic [LANES-1:0]            dout_valid,
  input  logic [LANES-1:0][OUT_W-1:0] dout_i,
  input  logic [LANES-1:0][OUT_W-1:0] dout_q,
  output logic                        out_valid,
  output logic [LANES*2*OUT_W-1:0]    out_data,
  output logic [LANES-1:0]            nb_valid,
  output logic [LANES-1:0][4*OUT_W-1:0] nb_data
);

  // OUTPUT REGISTERS
  // Gating with reset_done marks the rows that leave during the drain
  // invalid and holds out_valid low through the reset, so the register
  // needs no reset of its own.
  always_ff @(posedge clk_smp) begin
    out_valid <= reset_done && (&dout_valid);
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk_smp) begin
      out_data[2*OUT_W*k +: 2*OUT_W] <= {dout_q[k], dout_i[k]};
    end
  end

  // NEIGHBOR RESULTS
  for (genvar k = 0; k < LANES; k++) begin : g_return
    localparam int UPPER = (k + 1) % LANES;
    localparam int LOWER = (k + LANES - 1) % LANES;

    assign nb_valid[k] = out_valid;
    assign nb_data[k] = {out_data[2*OUT_W*UPPER +: 2*OUT_W], out_data[2*OUT_W*LOWER +: 2*OUT_W]};
  end

endmodule
