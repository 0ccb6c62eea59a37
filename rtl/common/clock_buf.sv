// Clock buffer on a kit cell, the point where a generated clock is declared.
module clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
