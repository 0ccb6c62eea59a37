// Clock multiplexer on kit cells, selecting the scan clock in scan mode.
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // The LVT libraries have no multiplexer cell. An AO22 is one non-inverting
  // cell with both arms positive unate, so each clock keeps its sense and the
  // case analysis on scan_mode removes the other arm.
  INVx2_ASAP7_75t_L u_select (
    .A  (scan_mode),
    .Y  (func_select)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
