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

  // CLOCKS AND RESETS
  logic                                   clk_smp_root;
  logic                                   clk_h;
  logic                                   clk_q;
  logic                                   clk_cfg_root;
  logic [LANES-1:0]                       lane_rst_smp;
  logic [LANES-1:0]                       lane_rst_h;
  logic [LANES-1:0]                       lane_rst_q;
  logic                                   top_rst_q;
  logic                                   reset_done;
  logic                                   reset_done_q;
  logic                                   q_phase;

  // LANE SIGNALS
  logic [LANES-1:0]                       smp_valid;
  logic [LANES-1:0][SMP_W-1:0]            smp_i;
  logic [LANES-1:0][SMP_W-1:0]            smp_q;
  logic [LANES-1:0][2*SMP_W-1:0]          xo_data;
  logic [LANES-1:0][XI_SLOTS*2*SMP_W-1:0] xi_data;
  logic [LANES-1:0]                       nb_valid;
  logic [LANES-1:0][4*OUT_W-1:0]          nb_data;
  logic [LANES-1:0]                       dout_valid;
  logic [LANES-1:0][OUT_W-1:0]            dout_i;
  logic [LANES-1:0][OUT_W-1:0]            dout_q;
  logic [LANES-1:0]                       reg_sel;
  logic                                   reg_wr;
  logic [9:0]                             reg_addr;
  logic [31:0]                            reg_wdata;
  logic [LANES-1:0]                       reg_ack;
  logic [LANES-1:0][31:0]                 reg_rdata;
  logic [LANES-1:0][3:0]                  lane_scan_in;
  logic [LANES-1:0][3:0]                  lane_scan_out;

  // REGISTER PATH
  logic                                   host_req;
  logic                                   host_wr;
  logic [15:0]                            host_addr;
  logic [31:0]                            host_wdata;
  logic                                   host_ack;
  logic [31:0]                            host_rdata;
  logic                                   corr_enable;
  logic                                   corr_clear;
  logic                                   corr_clearing;
  logic [31:0]                            corr_sweeps;
  logic                                   acc_rd_req;
  logic [8:0]                             acc_rd_index;
  logic                                   acc_rd_grant;
  logic                                   acc_rd_valid;
  logic [63:0]                            acc_rd_data;

  // CLOCKS AND RESETS
  clk_rst u_clk_rst (
    .clk_smp_pin  (clk_smp),
    .clk_cfg_pin  (clk_cfg),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_n        (rst_n),
    .clk_smp      (clk_smp_root),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .clk_cfg      (clk_cfg_root),
    .lane_rst_smp (lane_rst_smp),
    .lane_rst_h   (lane_rst_h),
    .lane_rst_q   (lane_rst_q),
    .top_rst_q    (top_rst_q),
    .reset_done   (reset_done),
    .reset_done_q (reset_done_q),
    .q_phase      (q_phase)
  );

  // SAMPLE PATH
  adc_capture u_adc_capture (
    .clk_smp    (clk_smp_root),
    .reset_done (reset_done),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q)
  );

  xchg u_xchg (
    .clk_smp (clk_smp_root),
    .xo_data (xo_data),
    .xi_data (xi_data)
  );

  out_stage u_out_stage (
    .clk_smp    (clk_smp_root),
    .reset_done (reset_done),
    .dout_valid (dout_valid),
    .dout_i     (dout_i),
    .dout_q     (dout_q),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .nb_valid   (nb_valid),
    .nb_data    (nb_data)
  );

  // LANES
  dfe_lane u_lane0 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[0]),
    .rst_h      (lane_rst_h[0]),
    .rst_q      (lane_rst_q[0]),
    .lane_id    (3'd0),
    .smp_valid  (smp_valid[0]),
    .smp_i      (smp_i[0]),
    .smp_q      (smp_q[0]),
    .xo_data    (xo_data[0]),
    .xi_data    (xi_data[0]),
    .nb_valid   (nb_valid[0]),
    .nb_data    (nb_data[0]),
    .dout_valid (dout_valid[0]),
    .dout_i     (dout_i[0]),
    .dout_q     (dout_q[0]),
    .reg_sel    (reg_sel[0]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_rdata  (reg_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[0]),
    .scan_out   (lane_scan_out[0])
  );

  dfe_lane u_lane1 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[1]),
    .rst_h      (lane_rst_h[1]),
    .rst_q      (lane_rst_q[1]),
    .lane_id    (3'd1),
    .smp_valid  (smp_valid[1]),
    .smp_i      (smp_i[1]),
    .smp_q      (smp_q[1]),
    .xo_data    (xo_data[1]),
    .xi_data    (xi_data[1]),
    .nb_valid   (nb_valid[1]),
    .nb_data    (nb_data[1]),
    .dout_valid (dout_valid[1]),
    .dout_i     (dout_i[1]),
    .dout_q     (dout_q[1]),
    .reg_sel    (reg_sel[1]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_rdata  (reg_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[1]),
    .scan_out   (lane_scan_out[1])
  );

  dfe_lane u_lane2 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[2]),
    .rst_h      (lane_rst_h[2]),
    .rst_q      (lane_rst_q[2]),
    .lane_id    (3'd2),
    .smp_valid  (smp_valid[2]),
    .smp_i      (smp_i[2]),
    .smp_q      (smp_q[2]),
    .xo_data    (xo_data[2]),
    .xi_data    (xi_data[2]),
    .nb_valid   (nb_valid[2]),
    .nb_data    (nb_data[2]),
    .dout_valid (dout_valid[2]),
    .dout_i     (dout_i[2]),
    .dout_q     (dout_q[2]),
    .reg_sel    (reg_sel[2]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_rdata  (reg_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[2]),
    .scan_out   (lane_scan_out[2])
  );

  dfe_lane u_lane3 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[3]),
    .rst_h      (lane_rst_h[3]),
    .rst_q      (lane_rst_q[3]),
    .lane_id    (3'd3),
    .smp_valid  (smp_valid[3]),
    .smp_i      (smp_i[3]),
    .smp_q      (smp_q[3]),
    .xo_data    (xo_data[3]),
    .xi_data    (xi_data[3]),
    .nb_valid   (nb_valid[3]),
    .nb_data    (nb_data[3]),
    .dout_valid (dout_valid[3]),
    .dout_i     (dout_i[3]),
    .dout_q     (dout_q[3]),
    .reg_sel    (reg_sel[3]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_rdata  (reg_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[3]),
    .scan_out   (lane_scan_out[3])
  );

  dfe_lane u_lane4 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[4]),
    .rst_h      (lane_rst_h[4]),
    .rst_q      (lane_rst_q[4]),
    .lane_id    (3'd4),
    .smp_valid  (smp_valid[4]),
    .smp_i      (smp_i[4]),
    .smp_q      (smp_q[4]),
    .xo_data    (xo_data[4]),
    .xi_data    (xi_data[4]),
    .nb_valid   (nb_valid[4]),
    .nb_data    (nb_data[4]),
    .dout_valid (dout_valid[4]),
    .dout_i     (dout_i[4]),
    .dout_q     (dout_q[4]),
    .reg_sel    (reg_sel[4]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[4]),
    .reg_rdata  (reg_rdata[4]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[4]),
    .scan_out   (lane_scan_out[4])
  );

  dfe_lane u_lane5 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[5]),
    .rst_h      (lane_rst_h[5]),
    .rst_q      (lane_rst_q[5]),
    .lane_id    (3'd5),
    .smp_valid  (smp_valid[5]),
    .smp_i      (smp_i[5]),
    .smp_q      (smp_q[5]),
    .xo_data    (xo_data[5]),
    .xi_data    (xi_data[5]),
    .nb_valid   (nb_valid[5]),
    .nb_data    (nb_data[5]),
    .dout_valid (dout_valid[5]),
    .dout_i     (dout_i[5]),
    .dout_q     (dout_q[5]),
    .reg_sel    (reg_sel[5]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[5]),
    .reg_rdata  (reg_rdata[5]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[5]),
    .scan_out   (lane_scan_out[5])
  );

  dfe_lane u_lane6 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[6]),
    .rst_h      (lane_rst_h[6]),
    .rst_q      (lane_rst_q[6]),
    .lane_id    (3'd6),
    .smp_valid  (smp_valid[6]),
    .smp_i      (smp_i[6]),
    .smp_q      (smp_q[6]),
    .xo_data    (xo_data[6]),
    .xi_data    (xi_data[6]),
    .nb_valid   (nb_valid[6]),
    .nb_data    (nb_data[6]),
    .dout_valid (dout_valid[6]),
    .dout_i     (dout_i[6]),
    .dout_q     (dout_q[6]),
    .reg_sel    (reg_sel[6]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[6]),
    .reg_rdata  (reg_rdata[6]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[6]),
    .scan_out   (lane_scan_out[6])
  );

  dfe_lane u_lane7 (
    .clk_smp    (clk_smp_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .rst_smp    (lane_rst_smp[7]),
    .rst_h      (lane_rst_h[7]),
    .rst_q      (lane_rst_q[7]),
    .lane_id    (3'd7),
    .smp_valid  (smp_valid[7]),
    .smp_i      (smp_i[7]),
    .smp_q      (smp_q[7]),
    .xo_data    (xo_data[7]),
    .xi_data    (xi_data[7]),
    .nb_valid   (nb_valid[7]),
    .nb_data    (nb_data[7]),
    .dout_valid (dout_valid[7]),
    .dout_i     (dout_i[7]),
    .dout_q     (dout_q[7]),
    .reg_sel    (reg_sel[7]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[7]),
    .reg_rdata  (reg_rdata[7]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[7]),
    .scan_out   (lane_scan_out[7])
  );

  // SCAN CHAINS
  // Top chain j runs through chains 2(j mod 2) and 2(j mod 2)+1 of lane j/2.
  // The segment of top flops is stitched in by placement.
  for (genvar k = 0; k < LANES; k++) begin : g_scan
    assign lane_scan_in[k][0] = scan_in[2*k];
    assign lane_scan_in[k][1] = lane_scan_out[k][0];
    assign lane_scan_in[k][2] = scan_in[2*k+1];
    assign lane_scan_in[k][3] = lane_scan_out[k][2];
    assign scan_out[2*k] = lane_scan_out[k][1];
    assign scan_out[2*k+1] = lane_scan_out[k][3];
  end

  // CORRELATION ENGINE
  corr_engine u_corr_engine (
    .clk_smp       (clk_smp_root),
    .clk_q         (clk_q),
    .rst_q         (top_rst_q),
    .scan_en       (scan_en),
    .q_phase       (q_phase),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .corr_enable   (corr_enable),
    .corr_clear    (corr_clear),
    .corr_clearing (corr_clearing),
    .corr_sweeps   (corr_sweeps),
    .acc_rd_req    (acc_rd_req),
    .acc_rd_index  (acc_rd_index),
    .acc_rd_grant  (acc_rd_grant),
    .acc_rd_valid  (acc_rd_valid),
    .acc_rd_data   (acc_rd_data)
  );

  // REGISTER PORT
  cfg_bridge u_cfg_bridge (
    .clk_cfg    (clk_cfg_root),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_wr     (cfg_wr),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk_q      (clk_q),
    .rst_q      (top_rst_q),
    .reset_done (reset_done),
    .host_req   (host_req),
    .host_wr    (host_wr),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  reg_hub u_reg_hub (
    .clk_q         (clk_q),
    .rst_q         (top_rst_q),
    .reset_done    (reset_done_q),
    .host_req      (host_req),
    .host_wr       (host_wr),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .corr_enable   (corr_enable),
    .corr_clear    (corr_clear),
    .corr_clearing (corr_clearing),
    .corr_sweeps   (corr_sweeps),
    .acc_rd_req    (acc_rd_req),
    .acc_rd_index  (acc_rd_index),
    .acc_rd_grant  (acc_rd_grant),
    .acc_rd_valid  (acc_rd_valid),
    .acc_rd_data   (acc_rd_data),
    .reg_sel       (reg_sel),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

endmodule
