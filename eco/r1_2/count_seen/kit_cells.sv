// Behaviour of the four kit cells that the clock modules instantiate, for the formal model only.
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

// The enable latch is open while CLK is low, as in the cell's
// latch_posedge_precontrol gating function.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA || SE;
  end

  assign GCLK = CLK && enable_latch;

endmodule
