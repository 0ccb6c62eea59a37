// Input register of the ADC bus, one segment per lane.
module adc_capture
  import dfe_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        reset_done,
  input  logic                        adc_valid,
  input  logic [LANES*2*SMP_W-1:0]    adc_data,
  output logic [LANES-1:0]            smp_valid,
  output logic [LANES-1:0][SMP_W-1:0] smp_i,
  output logic [LANES-1:0][SMP_W-1:0] smp_q
);

  logic [LANES-1:0][2*SMP_W-1:0] row_data;

  // SEGMENTS
  // The pins go straight into the registers, and the zeroing of an invalid
  // row follows them, to keep the 450 ps input budget free of the adc_valid
  // fan-out.
  for (genvar k = 0; k < LANES; k++) begin : g_segment
    always_ff @(posedge clk_smp) begin
      row_data[k] <= adc_data[2*SMP_W*k +: 2*SMP_W];
      smp_valid[k] <= adc_valid && reset_done;
    end

    assign smp_i[k] = smp_valid[k] ? row_data[k][SMP_W-1:0] : '0;
    assign smp_q[k] = smp_valid[k] ? row_data[k][2*SMP_W-1:SMP_W] : '0;
  end

endmodule
