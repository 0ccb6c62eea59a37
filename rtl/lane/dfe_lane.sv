// One lane: offset, gain, skew and I/Q correction of sub-ADC lane_id, with its estimators.
module dfe_lane
  import dfe_pkg::*;
(
  // CLOCKS
  input  logic                   clk_smp,
  input  logic                   clk_h,
  input  logic                   clk_q,

  // RESETS
  input  logic                   rst_smp,
  input  logic                   rst_h,
  input  logic                   rst_q,

  // STRAP
  input  logic [2:0]             lane_id,

  // SAMPLE IN
  input  logic                   smp_valid,
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,

  // EXCHANGE
  output logic [23:0]            xo_data,
  input  logic [24*XI_SLOTS-1:0] xi_data,

  // NEIGHBOR RESULTS
  input  logic                   nb_valid,
  input  logic [55:0]            nb_data,

  // RESULT
  output logic                   dout_valid,
  output logic [13:0]            dout_i,
  output logic [13:0]            dout_q,

  // REGISTER BUS
  input  logic                   reg_sel,
  input  logic                   reg_wr,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // SCAN
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

endmodule
