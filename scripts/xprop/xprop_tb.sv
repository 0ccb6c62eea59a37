// Four-state reset testbench of the top: control outputs and register reads after reset from an unknown state.
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SMP_PERIOD = 1.0;
  localparam realtime CFG_PERIOD = 5.0;
  localparam int      RST_MIN = 72;         // the specification's minimum rst_n length, clk_smp cycles
  localparam int      RST_CFG_MIN = 4;      // the same for rst_cfg_n, clk_cfg cycles
  localparam int      RELEASE_LIMIT = 400;  // clk_smp cycles from rst_n high to reset_done high
  localparam int      ACK_LIMIT = 400;      // clk_cfg cycles from cfg_req to cfg_ack

  // DUT PORTS
  logic         clk_smp;
  logic         rst_n;
  logic         adc_valid;
  logic [191:0] adc_data;
  logic         out_valid;
  logic [223:0] out_data;
  logic         clk_cfg;
  logic         rst_cfg_n;
  logic         cfg_req;
  logic         cfg_wr;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  panaca_dfe dut (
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
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PROBES
  logic       smp_root;
  logic       h_root;
  logic       q_root;
  logic       cfg_root;
  logic       reset_done;
  logic [7:0] dout_valid;
  logic [7:0] reg_ack;

`ifdef NETLIST
  assign smp_root = dut.\u_clk_rst.u_smp_mux.u_cell .Y;
  assign h_root = dut.\u_clk_rst.u_h_mux.u_cell .Y;
  assign q_root = dut.\u_clk_rst.u_q_mux.u_cell .Y;
  assign cfg_root = dut.\u_clk_rst.u_cfg_mux.u_cell .Y;
  assign reset_done = !dut.\u_clk_rst.reset_done$_DFFE_PP_ .QN;
`else
  assign smp_root = dut.u_clk_rst.u_smp_mux.u_cell.Y;
  assign h_root = dut.u_clk_rst.u_h_mux.u_cell.Y;
  assign q_root = dut.u_clk_rst.u_q_mux.u_cell.Y;
  assign cfg_root = dut.u_clk_rst.u_cfg_mux.u_cell.Y;
  assign reset_done = dut.u_clk_rst.reset_done;
`endif

  assign dout_valid = {dut.u_lane7.dout_valid, dut.u_lane6.dout_valid, dut.u_lane5.dout_valid,
                       dut.u_lane4.dout_valid, dut.u_lane3.dout_valid, dut.u_lane2.dout_valid,
                       dut.u_lane1.dout_valid, dut.u_lane0.dout_valid};
  assign reg_ack = {dut.u_lane7.reg_ack, dut.u_lane6.reg_ack, dut.u_lane5.reg_ack,
                    dut.u_lane4.reg_ack, dut.u_lane3.reg_ack, dut.u_lane2.reg_ack,
                    dut.u_lane1.reg_ack, dut.u_lane0.reg_ack};

`ifdef XPROP_FAULT
  xprop_fault u_fault ();
`endif

  // CLOCKS
  initial begin
    clk_smp = 1'b0;
    forever #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    clk_cfg = 1'b0;
    #0.8;
    forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  end

  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // UNKNOWN CHECKS
  // Each group is checked on every edge of its clock once it is armed, and
  // stays armed to the end of the run.
  int  errors;
  int  by_rule[string];
  int  checks;
  bit  port_armed;       // out_valid and cfg_ack, from the end of the first minimum pulse
  bit  lane_armed;       // lane outputs and clock roots, from the first release

  function automatic void fail(string rule, string text);
    errors++;
    by_rule[rule]++;
    if (errors <= 30) begin
      $display("FAIL xprop at %.3f ns: %s", $realtime, text);
    end
  endfunction

  always @(posedge clk_smp) begin
    #(SMP_PERIOD / 4.0);
    if (port_armed) begin
      checks++;
      if ($isunknown(out_valid)) fail("out_valid", "out_valid is unknown");
    end
    if (lane_armed) begin
      checks++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(dout_valid[lane])) fail("dout_valid", $sformatf("dout_valid of lane %0d is unknown", lane));
      end
      if ($isunknown({smp_root, h_root, q_root, cfg_root})) begin
        fail("clock roots", $sformatf("clock roots unknown (clk_smp %b, clk_h %b, clk_q %b, clk_cfg %b)",
                       smp_root, h_root, q_root, cfg_root));
      end
      if ($isunknown(reset_done)) fail("reset_done", "reset_done is unknown");
    end
  end

  always @(posedge clk_smp) begin
    #(SMP_PERIOD * 3.0 / 4.0);
    if (lane_armed && $isunknown({h_root, q_root})) begin
      fail("clock roots", $sformatf("divided clock roots unknown while clk_smp is low (clk_h %b, clk_q %b)", h_root, q_root));
    end
  end

  always @(posedge clk_cfg) begin
    #(CFG_PERIOD / 4.0);
    if (port_armed) begin
      checks++;
      if ($isunknown(cfg_ack)) fail("cfg_ack", "cfg_ack is unknown");
    end
    if (lane_armed) begin
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(reg_ack[lane])) fail("reg_ack", $sformatf("reg_ack of lane %0d is unknown", lane));
      end
    end
  end

  // REGISTER ACCESS
  int accesses;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_wr <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > ACK_LIMIT) begin
        fail("no cfg_ack", $sformatf("no cfg_ack for %0d clk_cfg cycles, address 0x%04h", ACK_LIMIT, address));
        cfg_req <= 1'b0;
        return;
      end
    end
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) @(negedge clk_cfg);
    accesses++;
  endtask

  task automatic read_known(input logic [15:0] address, input string name);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if ($isunknown(value)) fail("unknown read", $sformatf("%s reads %h", name, value));
  endtask

  task automatic read_expect(input logic [15:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected) fail("wrong read", $sformatf("%s reads %h, not %h", name, value, expected));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  // Every gated branch must be disabled by reset and every register behind
  // it readable without unknown bits: estimator coefficients, log status and
  // the correlation engine's sweep count.
  task automatic read_back(input string when);
    logic [15:0] base;
    read_expect(16'h0000, {"ID ", when}, 32'h5044_4645);
    read_expect(16'h0002, {"CORR_CTRL ", when}, 32'h0);
    read_known(16'h0003, {"CORR_SWEEPS ", when});
    read_known(16'h0004, {"SCRATCH ", when});
    for (int lane = 0; lane < 8; lane++) begin
      base = 16'h8000 + 16'h0400 * lane;
      read_expect(base + 16'h001, $sformatf("EST_FREEZE of lane %0d %s", lane, when), 32'hFF);
      read_expect(base + 16'h005, $sformatf("LOG_CTRL of lane %0d %s", lane, when), 32'h1);
      read_known(base + 16'h006, $sformatf("LOG_STATUS of lane %0d %s", lane, when));
      for (int coef = 0; coef < 8; coef++) begin
        read_known(base + 16'h010 + coef, $sformatf("COEF_%0d of lane %0d %s", coef, lane, when));
      end
    end
  endtask

  // SEQUENCE
  task automatic smp_cycles(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  task automatic await_release(input string what);
    int waited;
    waited = 0;
    while (reset_done !== 1'b1) begin
      @(negedge clk_smp);
      if (++waited > RELEASE_LIMIT) begin
        fail("no release", $sformatf("reset_done is %b %0d cycles after %s", reset_done, RELEASE_LIMIT, what));
        return;
      end
    end
    lane_armed = 1'b1;
  endtask

  initial begin
    int power_up;
    logic [15:0] base;
    string rules;

    if (!$value$plusargs("power_up=%d", power_up)) power_up = RST_MIN;
    errors = 0;
    checks = 0;
    accesses = 0;
    port_armed = 1'b0;
    lane_armed = 1'b0;
    cfg_req = 1'b0;
    cfg_wr = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    adc_valid = 1'b0;
    adc_data = '0;

    // Power-up from an unknown state, each reset at its minimum length
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        smp_cycles(power_up);
        rst_n <= 1'b1;
      end
      begin
        repeat (RST_CFG_MIN) @(negedge clk_cfg);
        rst_cfg_n <= 1'b1;
      end
    join
    port_armed = 1'b1;
    await_release($sformatf("a power-up pulse of %0d cycles", power_up));
    smp_cycles(40);
    read_back("after power-up");

    // Every gated branch running, then rst_n in the middle of samples
    for (int lane = 0; lane < 8; lane++) begin
      base = 16'h8000 + 16'h0400 * lane;
      write(base + 16'h001, 32'h0);
      write(base + 16'h005, 32'h0);
    end
    write(16'h0002, 32'h1);
    fork
      begin : samples
        forever begin
          @(negedge clk_smp);
          adc_valid <= 1'b1;
          for (int word = 0; word < 6; word++) adc_data[32*word +: 32] <= $urandom;
        end
      end
      begin
        smp_cycles(300);
        rst_n <= 1'b0;
        smp_cycles(RST_MIN);
        rst_n <= 1'b1;
        await_release("a pulse in traffic");
        smp_cycles(40);
        disable samples;
      end
    join
    adc_valid <= 1'b0;
    read_back("after a pulse in traffic");

    // rst_cfg_n alone
    @(negedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (RST_CFG_MIN) @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
    read_expect(16'h0000, "ID after rst_cfg_n", 32'h5044_4645);

    rules = "";
    foreach (by_rule[rule]) begin
      rules = {rules, $sformatf("%s%s %0d", rules == "" ? " (" : ", ", rule, by_rule[rule])};
    end
    if (rules != "") rules = {rules, ")"};
    $display("xprop: %0d edge checks, %0d register accesses, %0d errors%s", checks, accesses, errors, rules);
    if (errors == 0 && checks > 1000 && accesses >= 180) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
