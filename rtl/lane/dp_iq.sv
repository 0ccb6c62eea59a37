// I/Q gain and phase correction and the result register.
module dp_iq
  import dfe_pkg::*;
(
  input  logic                    clk_smp,
  input  logic signed [OUT_W-1:0] s_i,          // C12
  input  logic signed [OUT_W-1:0] s_q,
  input  logic [COEF_W-1:0]       iq_gain,
  input  logic [COEF_W-1:0]       iq_phase,
  output logic [OUT_W-1:0]        dout_i,       // C15
  output logic [OUT_W-1:0]        dout_q,
  output logic [OUT_W-1:0]        dout_sq       // s_q of the same row, for the estimators
);

  // C13 PARTIAL PRODUCTS
  // Both coefficients are split into a signed upper byte and an unsigned lower byte.
  logic signed [22:0]      gain_low;
  logic signed [21:0]      gain_high;
  logic signed [22:0]      phase_low;
  logic signed [21:0]      phase_high;
  logic signed [OUT_W-1:0] i_c13;
  logic signed [OUT_W-1:0] q_c13;

  always_ff @(posedge clk_smp) begin
    gain_low <= s_q * $signed({1'b0, iq_gain[7:0]});
    gain_high <= s_q * $signed(iq_gain[15:8]);
    phase_low <= s_i * $signed({1'b0, iq_phase[7:0]});
    phase_high <= s_i * $signed(iq_phase[15:8]);
    i_c13 <= s_i;
    q_c13 <= s_q;
  end

  // C14 SUM AND ROUND
  logic signed [30:0]      gain_sum;
  logic signed [30:0]      phase_sum;
  logic signed [16:0]      scaled;
  logic [OUT_W-1:0]        i_c14;
  logic [OUT_W-1:0]        q_c14;

  assign gain_sum = $signed({gain_high, 8'h00}) + 31'(gain_low);
  assign phase_sum = $signed({phase_high, 8'h00}) + 31'(phase_low);

  always_ff @(posedge clk_smp) begin
    scaled <= 17'((gain_sum + phase_sum + 31'sd8192) >>> 14);
    i_c14 <= i_c13;
    q_c14 <= q_c13;
  end

  // C15 SATURATE
  always_ff @(posedge clk_smp) begin
    if (scaled[16:13] != {4{scaled[16]}})
      dout_q <= {scaled[16], {13{!scaled[16]}}};
    else
      dout_q <= scaled[13:0];
    dout_i <= i_c14;
    dout_sq <= q_c14;
  end

endmodule
