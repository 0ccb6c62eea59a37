// Formal top: the full chip between free clock pins and the strobe check, with the datapath cut.
module count_seen_top (
  input  logic         cfg_step,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_wr,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         adc_valid,
  input  logic [191:0] adc_data
);

  // CLOCK PINS
  logic clk_smp;
  logic clk_cfg;

  count_seen_clocks u_clocks (
    .cfg_step (cfg_step),
    .clk_smp  (clk_smp),
    .clk_cfg  (clk_cfg)
  );

  // DESIGN IN FUNC MODE
  logic         out_valid;
  logic [223:0] out_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  panaca_dfe u_dut (
    .clk_smp   (clk_smp),
    .rst_n     (rst_n),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_wr    (cfg_wr),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // CHECK
  count_seen_check u_check (
    .clk_smp      (clk_smp),
    .clk_cfg      (clk_cfg),
    .rst_n        (rst_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_smp_leaf ({u_dut.u_lane7.rst_smp_leaf,
                    u_dut.u_lane6.rst_smp_leaf,
                    u_dut.u_lane5.rst_smp_leaf,
                    u_dut.u_lane4.rst_smp_leaf,
                    u_dut.u_lane3.rst_smp_leaf,
                    u_dut.u_lane2.rst_smp_leaf,
                    u_dut.u_lane1.rst_smp_leaf,
                    u_dut.u_lane0.rst_smp_leaf}),
    .count_strobe ({u_dut.u_lane7.u_monitor.count_strobe,
                    u_dut.u_lane6.u_monitor.count_strobe,
                    u_dut.u_lane5.u_monitor.count_strobe,
                    u_dut.u_lane4.u_monitor.count_strobe,
                    u_dut.u_lane3.u_monitor.count_strobe,
                    u_dut.u_lane2.u_monitor.count_strobe,
                    u_dut.u_lane1.u_monitor.count_strobe,
                    u_dut.u_lane0.u_monitor.count_strobe})
  );

endmodule
