// Derivative of the full-rate stream at this lane's sample, for both converters.
module dp_deriv
  import dfe_pkg::*;
  import lane_pkg::*;
(
  input  logic                      clk_smp,
  input  logic [2:0]                lane_id,
  input  logic [24*XI_SLOTS-1:0]    xi_data,    // C5, from the exchange registers
  output logic signed [DERIV_W-1:0] deriv_i,    // C9
  output logic signed [DERIV_W-1:0] deriv_q
);

  localparam int HALF = DERIV_HALF;
  localparam int AFTER = XI_SLOTS - DERIV_HALF;   // slots with a positive offset

  // C6 EXCHANGE INPUT
  logic [2*SMP_W-1:0] neighbor [XI_SLOTS];
  logic [2*SMP_W-1:0] neighbor_prior [HALF];      // slots with a negative offset, row n-1

  always_ff @(posedge clk_smp) begin
    for (int s = 0; s < XI_SLOTS; s++) begin
      neighbor[s] <= xi_data[24*s +: 24];
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int s = 0; s < HALF; s++) begin
      neighbor_prior[s] <= neighbor[s];
    end
  end

  // C7 ALIGNMENT
  // Sample m-j sits in row n-1 when it wraps below lane 0. Sample m+j sits in
  // row n+1 when it wraps above lane 7, and that row reaches the exchange input
  // one edge later, so its choice is made at C8. From 9 taps on, the far samples
  // above share the slot of the same source lane below.
  logic [2*SMP_W-1:0] minus [HALF];
  logic [2*SMP_W-1:0] plus [HALF];
  logic [2*SMP_W-1:0] plus_next [HALF];

  for (genvar j = 1; j <= HALF; j++) begin : g_align
    localparam int MINUS_SLOT = HALF - j;
    localparam int PLUS_SLOT = (j <= AFTER) ? HALF + j - 1 : HALF + j - 8;

    logic wraps_below;
    logic wraps_above;

    assign wraps_below = (lane_id < j);
    assign wraps_above = ({1'b0, lane_id} + 4'(j) > 4'd7);

    always_ff @(posedge clk_smp) begin
      minus[j-1] <= wraps_below ? neighbor_prior[MINUS_SLOT] : neighbor[MINUS_SLOT];
      plus[j-1] <= neighbor[PLUS_SLOT];
    end

    assign plus_next[j-1] = wraps_above ? neighbor[PLUS_SLOT] : plus[j-1];
  end

  // C8 DIFFERENCES AND C9 WEIGHTED SUM
  for (genvar c = 0; c < 2; c++) begin : g_conv
    logic signed [SMP_W:0]     difference [HALF];
    logic signed [DERIV_W-1:0] total;
    logic signed [DERIV_W-1:0] deriv;

    always_ff @(posedge clk_smp) begin
      for (int j = 0; j < HALF; j++) begin
        difference[j] <= $signed({plus_next[j][12*c+11], plus_next[j][12*c +: 12]})
                       - $signed({minus[j][12*c+11], minus[j][12*c +: 12]});
      end
    end

    always_comb begin
      total = '0;
      for (int j = 0; j < HALF; j++) begin
        total = total + DERIV_W'(deriv_weight(j + 1)) * DERIV_W'(difference[j]);
      end
    end

    always_ff @(posedge clk_smp) begin
      deriv <= total;
    end

    if (c == 0) begin : g_i
      assign deriv_i = deriv;
    end else begin : g_q
      assign deriv_q = deriv;
    end
  end

endmodule
