// Lane input register for the sample pair and its validity.
module lane_in
  import dfe_pkg::*;
(
  input  logic                    clk_smp,
  input  logic                    rst_smp,
  input  logic                    smp_valid,
  input  logic [SMP_W-1:0]        smp_i,
  input  logic [SMP_W-1:0]        smp_q,
  output logic                    in_valid,
  output logic signed [SMP_W-1:0] in_i,
  output logic signed [SMP_W-1:0] in_q
);

  always_ff @(posedge clk_smp) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid;
  end

endmodule
