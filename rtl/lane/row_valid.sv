// Validity of each row's result, from the rows before and after it.
module row_valid (
  input  logic clk_smp,
  input  logic rst_smp,
  input  logic in_valid,      // C0
  output logic out_valid      // C15
);

  // ROW WINDOW
  // At the C2 edge of row n the input register already holds row n+1.
  logic        valid_c1;
  logic        valid_c2;
  logic [15:2] window;

  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      window <= '0;
    end else begin
      valid_c1 <= in_valid;
      valid_c2 <= valid_c1;
      window <= {window[14:2], in_valid && valid_c1 && valid_c2};
    end
  end

  assign out_valid = window[15];

endmodule
