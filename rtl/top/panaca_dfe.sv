// Eight-lane time-interleave and I/Q correction front end.
module panaca_dfe
  import dfe_pkg::*;
(
  // SAMPLE CLOCK AND ADC BUS
  input  logic          clk_smp,
  input  logic          rst_n,
  input  logic          adc_valid,
  input  logic [191:0]  adc_data,

  // CHANNELIZER OUTPUT
  output logic          out_valid,
  output logic [223:0]  out_data,

  // REGISTER PORT
  input  logic          clk_cfg,
  input  logic          rst_cfg_n,
  input  logic          cfg_req,
  input  logic          cfg_wr,
  input  logic [15:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // SCAN
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
