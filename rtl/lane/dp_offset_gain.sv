// Offset removal and gain of both converters, up to the exchange register.
module dp_offset_gain
  import dfe_pkg::*;
(
  input  logic                    clk_smp,
  input  logic signed [SMP_W-1:0] in_i,       // C0
  input  logic signed [SMP_W-1:0] in_q,
  input  logic [COEF_W-1:0]       off_i,
  input  logic [COEF_W-1:0]       off_q,
  input  logic [COEF_W-1:0]       gain_i,
  input  logic [COEF_W-1:0]       gain_q,
  output logic [2*SMP_W-1:0]      xo_data     // C4, {b_q, b_i}
);

  logic signed [SMP_W-1:0] sample [2];
  logic [COEF_W-1:0]       offset [2];
  logic [COEF_W-1:0]       gain [2];

  assign sample[0] = in_i;
  assign sample[1] = in_q;
  assign offset[0] = off_i;
  assign offset[1] = off_q;
  assign gain[0] = gain_i;
  assign gain[1] = gain_q;

  for (genvar c = 0; c < 2; c++) begin : g_conv

    // C1 OFFSET
    logic signed [12:0] centered;
    logic signed [11:0] level;

    assign centered = $signed({sample[c][11], sample[c]}) - $signed({offset[c][15], offset[c][15:4]});

    always_ff @(posedge clk_smp) begin
      if (centered[12] != centered[11])
        level <= {centered[12], {11{!centered[12]}}};
      else
        level <= centered[11:0];
    end

    // C2 PARTIAL PRODUCTS
    // The gain is split into a signed upper byte and an unsigned lower byte.
    logic signed [20:0] product_low;
    logic signed [19:0] product_high;

    always_ff @(posedge clk_smp) begin
      product_low <= level * $signed({1'b0, gain[c][7:0]});
      product_high <= level * $signed(gain[c][15:8]);
    end

    // C3 SUM AND ROUND
    logic signed [13:0] scaled;

    always_ff @(posedge clk_smp) begin
      scaled <= 14'(($signed({product_high, 8'h00}) + 28'(product_low) + 28'sd8192) >>> 14);
    end

    // C4 SATURATE
    always_ff @(posedge clk_smp) begin
      if (scaled[13:11] != {3{scaled[13]}})
        xo_data[12*c +: 12] <= {scaled[13], {11{!scaled[13]}}};
      else
        xo_data[12*c +: 12] <= scaled[11:0];
    end

  end

endmodule
