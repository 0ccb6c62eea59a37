// Skew correction, which takes the derivative scaled by the skew coefficient from the delayed sample.
module dp_skew
  import dfe_pkg::*;
  import lane_pkg::*;
(
  input  logic                      clk_smp,
  input  logic [2*SMP_W-1:0]        xo_data,    // C4, {b_q, b_i}
  input  logic signed [DERIV_W-1:0] deriv_i,    // C9
  input  logic signed [DERIV_W-1:0] deriv_q,
  input  logic [COEF_W-1:0]         skew_i,
  input  logic [COEF_W-1:0]         skew_q,
  output logic signed [OUT_W-1:0]   s_i,        // C12
  output logic signed [OUT_W-1:0]   s_q
);

  localparam int PRODUCT_W = DERIV_W + COEF_W;
  localparam int SHIFT = DERIV_K - 2;
  localparam int CORR_W = PRODUCT_W - SHIFT;
  localparam int DIFF_W = ((CORR_W > OUT_W) ? CORR_W : OUT_W) + 1;
  localparam logic signed [PRODUCT_W-1:0] ROUND = PRODUCT_W'(1) << (DERIV_K - 3);

  // SAMPLE DELAY
  // Holds the gained sample from C4 to C11 to meet its own derivative.
  logic [2*SMP_W-1:0] delayed [5:11];

  always_ff @(posedge clk_smp) begin
    delayed[5] <= xo_data;
    for (int k = 6; k <= 11; k++) begin
      delayed[k] <= delayed[k-1];
    end
  end

  logic signed [DERIV_W-1:0] deriv [2];
  logic [COEF_W-1:0]         skew [2];

  assign deriv[0] = deriv_i;
  assign deriv[1] = deriv_q;
  assign skew[0] = skew_i;
  assign skew[1] = skew_q;

  for (genvar c = 0; c < 2; c++) begin : g_conv

    // C10 PARTIAL PRODUCTS
    logic signed [DERIV_W+8:0] product_low;
    logic signed [DERIV_W+7:0] product_high;

    always_ff @(posedge clk_smp) begin
      product_low <= deriv[c] * $signed({1'b0, skew[c][7:0]});
      product_high <= deriv[c] * $signed(skew[c][15:8]);
    end

    // C11 SUM AND ROUND
    logic signed [CORR_W-1:0] correction;

    always_ff @(posedge clk_smp) begin
      correction <= CORR_W'(($signed({product_high, 8'h00}) + PRODUCT_W'(product_low) + ROUND) >>> SHIFT);
    end

    // C12 SUBTRACT AND SATURATE
    logic signed [SMP_W-1:0]  sample;
    logic signed [DIFF_W-1:0] corrected;
    logic signed [OUT_W-1:0]  result;

    assign sample = delayed[11][12*c +: 12];
    assign corrected = DIFF_W'($signed({sample, 2'b00})) - DIFF_W'(correction);

    always_ff @(posedge clk_smp) begin
      if (corrected[DIFF_W-1:OUT_W-1] != {(DIFF_W - OUT_W + 1){corrected[DIFF_W-1]}})
        result <= {corrected[DIFF_W-1], {(OUT_W - 1){!corrected[DIFF_W-1]}}};
      else
        result <= corrected[OUT_W-1:0];
    end

    if (c == 0) begin : g_i
      assign s_i = result;
    end else begin : g_q
      assign s_q = result;
    end
  end

endmodule
