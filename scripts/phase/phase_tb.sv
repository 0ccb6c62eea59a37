// Clock phase testbench of the top: divided clocks after every kind of rst_n and rst_cfg_n pulse, in traffic.
module phase_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SMP_PERIOD = 1.0;
  localparam realtime CFG_PERIOD = 5.0;
  localparam int      RST_MIN = 72;         // the specification's minimum rst_n length, clk_smp cycles
  localparam int      RST_CFG_MIN = 4;      // the same for rst_cfg_n, clk_cfg cycles
  localparam int      DRAIN = 64;           // clk_smp cycles that clocks run on after rst_n falls
  localparam int      RELEASE_LIMIT = 400;  // clk_smp cycles from rst_n high to reset_done high
  localparam int      ACK_LIMIT = 2000;     // clk_cfg cycles from cfg_req to cfg_ack

  // Clock gates pass single clk_smp pulses, so each divided clock is high
  // for half a clk_smp cycle.
  localparam real     H_HIGH = 0.5;
  localparam real     Q_HIGH = 0.5;

  // With the layout's delays a rise may stand up to a fifth of a cycle from
  // the clk_smp edge at the same point, which still names that edge alone,
  // and a high time may be 0.1 ns off.
`ifdef TIMED
  localparam realtime EDGE_WINDOW = 0.2;
  localparam realtime DUTY_WINDOW = 0.1;
`else
  localparam realtime EDGE_WINDOW = 0.0;
  localparam realtime DUTY_WINDOW = 0.0;
`endif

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
  // The netlist keeps the RTL instance names of the clock cells and
  // registers, and the register of reset_done has only an inverted output
  // there. The flops are the last stages of the lane's reset trees, one leaf
  // of each clock tree.
  logic smp_root;
  logic h_root;
  logic q_root;
  logic h_buffer;
  logic q_buffer;
  logic reset_done;
  logic lane0_smp_flop;
  logic lane0_h_flop;
  logic lane0_q_flop;
  logic lane7_smp_flop;
  logic lane7_h_flop;
  logic lane7_q_flop;
  bit   powered_up;                     // the power-up pulse has reached the sequencer

`ifdef NETLIST
  assign smp_root = dut.\u_clk_rst.u_smp_mux.u_cell .Y;
  assign h_root = dut.\u_clk_rst.u_h_mux.u_cell .Y;
  assign q_root = dut.\u_clk_rst.u_q_mux.u_cell .Y;
  assign h_buffer = dut.\u_clk_rst.u_h_buf.u_cell .Y;
  assign q_buffer = dut.\u_clk_rst.u_q_buf.u_cell .Y;
  assign reset_done = !dut.\u_clk_rst.reset_done$_DFFE_PP_ .QN;
  assign lane0_smp_flop = dut.u_lane0.\u_reset.smp_stage[2]$_DFF_P_ .CLK;
  assign lane0_h_flop = dut.u_lane0.\u_reset.h_stage[2]$_DFF_P_ .CLK;
  assign lane0_q_flop = dut.u_lane0.\u_reset.q_stage[2]$_DFF_P_ .CLK;
  assign lane7_smp_flop = dut.u_lane7.\u_reset.smp_stage[2]$_DFF_P_ .CLK;
  assign lane7_h_flop = dut.u_lane7.\u_reset.h_stage[2]$_DFF_P_ .CLK;
  assign lane7_q_flop = dut.u_lane7.\u_reset.q_stage[2]$_DFF_P_ .CLK;
`else
  assign smp_root = dut.u_clk_rst.u_smp_mux.u_cell.Y;
  assign h_root = dut.u_clk_rst.u_h_mux.u_cell.Y;
  assign q_root = dut.u_clk_rst.u_q_mux.u_cell.Y;
  assign h_buffer = dut.u_clk_rst.u_h_buf.u_cell.Y;
  assign q_buffer = dut.u_clk_rst.u_q_buf.u_cell.Y;
  assign reset_done = dut.u_clk_rst.reset_done;
  assign lane0_smp_flop = dut.u_lane0.u_reset.clk_smp;
  assign lane0_h_flop = dut.u_lane0.u_reset.clk_h;
  assign lane0_q_flop = dut.u_lane0.u_reset.clk_q;
  assign lane7_smp_flop = dut.u_lane7.u_reset.clk_smp;
  assign lane7_h_flop = dut.u_lane7.u_reset.clk_h;
  assign lane7_q_flop = dut.u_lane7.u_reset.clk_q;
`endif

`ifdef PHASE_FAULT
  phase_fault u_fault ();
`endif

  // MONITORS
  phase_monitor #(.PLACE("divider buffers"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_buffers (
    .pin (clk_smp), .smp (smp_root), .h (h_buffer), .q (q_buffer), .reset_done (reset_done),
    .power_up_done (powered_up)
  );

  phase_monitor #(.PLACE("clock roots"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_roots (
    .pin (clk_smp), .smp (smp_root), .h (h_root), .q (q_root), .reset_done (reset_done),
    .power_up_done (powered_up)
  );

  phase_monitor #(.PLACE("lane 0 pins"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_lane0 (
    .pin (clk_smp), .smp (dut.u_lane0.clk_smp), .h (dut.u_lane0.clk_h), .q (dut.u_lane0.clk_q),
    .reset_done (reset_done), .power_up_done (powered_up)
  );

  phase_monitor #(.PLACE("lane 7 pins"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_lane7 (
    .pin (clk_smp), .smp (dut.u_lane7.clk_smp), .h (dut.u_lane7.clk_h), .q (dut.u_lane7.clk_q),
    .reset_done (reset_done), .power_up_done (powered_up)
  );

  phase_monitor #(.PLACE("lane 0 flops"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_flops0 (
    .pin (clk_smp), .smp (lane0_smp_flop), .h (lane0_h_flop), .q (lane0_q_flop), .reset_done (reset_done),
    .power_up_done (powered_up)
  );

  phase_monitor #(.PLACE("lane 7 flops"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_flops7 (
    .pin (clk_smp), .smp (lane7_smp_flop), .h (lane7_h_flop), .q (lane7_q_flop), .reset_done (reset_done),
    .power_up_done (powered_up)
  );

  // DESIGN ASSERTIONS
  // The design's assertions stay off until 200 clk_smp cycles after the
  // power-up pulse, because they hold only once reset has acted and a random
  // start state breaks them on the first edge.
  localparam int ASSERT_DELAY = 200;

  initial $assertoff(0, dut);

  // CLOCKS
  // clk_cfg is offset so that none of its edges meets a clk_smp edge.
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

  // SAMPLE TRAFFIC
  always @(negedge clk_smp) begin
    adc_valid <= ($urandom_range(9) != 0);
    for (int word = 0; word < 6; word++) begin
      adc_data[32*word +: 32] <= $urandom;
    end
  end

  // REGISTER TRAFFIC
  // Accesses open and close the gated branches and read their state, so
  // resets land in the middle of transfers between clk_cfg and clk_q.
  int accesses;
  int traffic_errors;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_wr <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > ACK_LIMIT) begin
        traffic_errors++;
        $display("FAIL phase traffic at %.3f ns: no cfg_ack for %0d clk_cfg cycles", $realtime, ACK_LIMIT);
        cfg_req <= 1'b0;
        return;
      end
    end
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) @(negedge clk_cfg);
    accesses++;
  endtask

  bit traffic_on;

  initial begin
    logic [15:0] lane_base;
    cfg_req = 1'b0;
    cfg_wr = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    accesses = 0;
    traffic_errors = 0;
    wait (traffic_on);
    forever begin
      repeat ($urandom_range(6)) @(negedge clk_cfg);
      lane_base = 16'h8000 + 16'h0400 * $urandom_range(7);
      case ($urandom_range(7))
        0: cfg_access(1'b1, 16'h0004, $urandom);
        1: cfg_access(1'b1, 16'h0002, 32'h1);
        2: cfg_access(1'b1, lane_base + 16'h001, $urandom_range(255));
        3: cfg_access(1'b1, lane_base + 16'h005, 32'h0000_0000);
        4: cfg_access(1'b0, 16'h0000, '0);
        5: cfg_access(1'b0, 16'h0003, '0);
        6: cfg_access(1'b0, lane_base + 16'h010 + $urandom_range(7), '0);
        default: cfg_access(1'b0, lane_base + 16'h006, '0);
      endcase
    end
  end

  // RESET SCENARIOS
  int  releases_seen;
  int  resets;
  int  hold_errors;

  // Releases counted here from the power-up pulse on must match those that
  // every monitor checked.
  always @(posedge reset_done) begin
    if (powered_up) releases_seen++;
  end

  // Resets that met a register access
  int cut_by_rst_n;
  int cut_by_rst_cfg_n;

  always @(negedge rst_n) begin
    if (traffic_on && cfg_req === 1'b1) cut_by_rst_n++;
  end

  always @(negedge rst_cfg_n) begin
    if (traffic_on && cfg_req === 1'b1) cut_by_rst_cfg_n++;
  end

  task automatic smp_cycles(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  // rst_n is driven on falling edges of clk_smp, phase edges after a rising
  // edge of the clk_q root.
  task automatic pulse(input int phase, input int length);
    @(posedge q_root);
    @(negedge clk_smp);
    smp_cycles(phase);
    rst_n <= 1'b0;
    smp_cycles(length);
    // Past the drain the divider must already be held, both clocks low.
    if (length > DRAIN + 16 && !(u_roots.clocks_low() && u_roots.edges_since_clk_h_rise() > 8)) begin
      hold_errors++;
      $display("FAIL phase hold at %.3f ns: clocks still running after %0d cycles of rst_n low",
               $realtime, length);
    end
    rst_n <= 1'b1;
  endtask

  // rst_cfg_n is driven on falling edges of clk_cfg, the first one at least
  // delay clk_smp edges after a rising edge of the clk_q root.
  task automatic cfg_pulse(input int delay, input int length);
    @(posedge q_root);
    smp_cycles(delay);
    @(negedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (length) @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
  endtask

  // Both resets, rst_n at its minimum length and rst_cfg_n starting offset
  // clk_cfg cycles after it (before it when negative).
  task automatic both_pulse(input int phase, input int offset, input int cfg_length);
    @(posedge q_root);
    @(negedge clk_smp);
    smp_cycles(phase);
    fork
      begin
        if (offset < 0) repeat (-offset) @(negedge clk_cfg);
        @(negedge clk_smp);
        rst_n <= 1'b0;
        smp_cycles(RST_MIN);
        rst_n <= 1'b1;
      end
      begin
        if (offset > 0) repeat (offset) @(negedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n <= 1'b0;
        repeat (cfg_length) @(negedge clk_cfg);
        rst_cfg_n <= 1'b1;
      end
    join
  endtask

  task automatic await_release(input string what);
    int waited;
    waited = 0;
    while (reset_done !== 1'b1) begin
      @(negedge clk_smp);
      if (++waited > RELEASE_LIMIT) begin
        hold_errors++;
        $display("FAIL phase release: reset_done low %0d cycles after %s", RELEASE_LIMIT, what);
        return;
      end
    end
    resets++;
    smp_cycles(4 * $urandom_range(8, 24) + $urandom_range(3));
  endtask

  // rst_cfg_n alone resets the clk_cfg half of the bridge only, so
  // reset_done stays high and the monitors see the clocks run on.
  bit cfg_alone;
  int cfg_alone_errors;

  always @(negedge clk_smp) begin
    if (cfg_alone && reset_done !== 1'b1) begin
      cfg_alone_errors++;
      if (cfg_alone_errors <= 5) $display("FAIL phase at %.3f ns: reset_done low under rst_cfg_n alone", $realtime);
    end
  end

  task automatic cfg_alone_pulse(input int delay, input int length);
    cfg_alone = 1'b1;
    cfg_pulse(delay, length);
    smp_cycles(4 * $urandom_range(8, 24) + $urandom_range(3));
    cfg_alone = 1'b0;
  endtask

  initial begin
    // A pulse shorter than the minimum is stretched by the sequencer, so it
    // is tried as well.
    static int lengths[] = '{1, 8, 9, 40, 64, 67, 70, RST_MIN, RST_MIN + 1, 90, 300};
    static int gaps[] = '{1, 2, 3, 20, 50, 62, 64, 66, 68, 70, 72, 74, 76, 80, 85, 90, 95, 100};
    static int cfg_lengths[] = '{RST_CFG_MIN, RST_CFG_MIN + 1, 12, 40};
    // rst_n is low for about 15 clk_cfg cycles and reset_done rises about 6
    // later, so these offsets place rst_cfg_n before rst_n, with it, in the
    // drain, in the hold, across the rise of rst_n and in the release.
    static int offsets[] = '{-3, -1, 0, 1, 6, 12, 15, 19};
    static int together[] = '{RST_CFG_MIN, 30};
    int random_pulses;
    int mixed_pulses;
    int random_only;
    int rst_n_pulses;
    int cfg_pulses;
    int both_pulses;
    int error_count;
    int release_count;
    longint h_rises;
    longint q_rises;
    int total_errors;
    int power_up;

    if (!$value$plusargs("random_pulses=%d", random_pulses)) random_pulses = 20;
    if (!$value$plusargs("mixed_pulses=%d", mixed_pulses)) mixed_pulses = 12;
    if (!$value$plusargs("power_up=%d", power_up)) power_up = RST_MIN;
    if (!$value$plusargs("random_only=%d", random_only)) random_only = 0;
    releases_seen = 0;
    resets = 0;
    hold_errors = 0;
    rst_n_pulses = 0;
    cfg_pulses = 0;
    both_pulses = 0;
    cfg_alone = 1'b0;
    cfg_alone_errors = 0;
    cut_by_rst_n = 0;
    cut_by_rst_cfg_n = 0;
    powered_up = 1'b0;
    traffic_on = 1'b0;

    // Power-up, both resets at their minimum lengths
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;
    fork
      begin
        smp_cycles(power_up);
        rst_n <= 1'b1;
        powered_up = 1'b1;
        fork
          begin
            smp_cycles(ASSERT_DELAY);
            $asserton(0, dut);
          end
        join_none
      end
      begin
        repeat (RST_CFG_MIN) @(negedge clk_cfg);
        rst_cfg_n <= 1'b1;
      end
    join
    await_release("power-up");
    traffic_on = 1'b1;

    // The fixed lists can be left out for a short run.
    if (!random_only) begin
      // rst_n alone, every length at every divider phase
      foreach (lengths[i]) begin
        for (int phase = 0; phase < 4; phase++) begin
          pulse(phase, lengths[i]);
          await_release($sformatf("a pulse of %0d cycles at phase %0d", lengths[i], phase));
          rst_n_pulses++;
        end
      end

      // A second pulse in the drain, hold and release of the first
      foreach (gaps[i]) begin
        pulse(i % 4, RST_MIN);
        smp_cycles(gaps[i]);
        @(negedge clk_smp);
        rst_n <= 1'b0;
        smp_cycles(RST_MIN + i % 3);
        rst_n <= 1'b1;
        await_release($sformatf("two pulses %0d cycles apart", gaps[i]));
        rst_n_pulses += 2;
      end

      // rst_cfg_n alone, starting 0 to 7 clk_smp edges after a clk_q edge
      foreach (cfg_lengths[i]) begin
        for (int delay = 0; delay < 8; delay++) begin
          cfg_alone_pulse(delay, cfg_lengths[i]);
          cfg_pulses++;
        end
      end

      // Both resets
      foreach (offsets[i]) begin
        foreach (together[j]) begin
          both_pulse((i + j) % 4, offsets[i], together[j]);
          await_release($sformatf("both resets, rst_cfg_n %0d clk_cfg cycles from rst_n for %0d", offsets[i],
                                  together[j]));
          both_pulses++;
        end
      end
    end

    // Random lengths, phases and gaps of rst_n
    repeat (random_pulses) begin
      pulse($urandom_range(3), $urandom_range(RST_MIN, 3 * RST_MIN));
      rst_n_pulses++;
      if ($urandom_range(1)) begin
        smp_cycles($urandom_range(1, 110));
        rst_n <= 1'b0;
        smp_cycles($urandom_range(RST_MIN, 2 * RST_MIN));
        rst_n <= 1'b1;
        rst_n_pulses++;
      end
      await_release("random pulses");
    end

    // Random kinds of reset
    repeat (mixed_pulses) begin
      case ($urandom_range(2))
        0: begin
          pulse($urandom_range(3), $urandom_range(RST_MIN, 2 * RST_MIN));
          await_release("a random rst_n pulse");
          rst_n_pulses++;
        end
        1: begin
          cfg_alone_pulse($urandom_range(7), $urandom_range(RST_CFG_MIN, 4 * RST_CFG_MIN));
          cfg_pulses++;
        end
        default: begin
          both_pulse($urandom_range(3), int'($urandom_range(26)) - 4, $urandom_range(RST_CFG_MIN, 30));
          await_release("random resets together");
          both_pulses++;
        end
      endcase
    end

    // Summary
    total_errors = hold_errors + traffic_errors + cfg_alone_errors;
    u_buffers.summary(error_count, release_count, h_rises, q_rises);
    total_errors += error_count;
    u_roots.summary(error_count, release_count, h_rises, q_rises);
    total_errors += error_count;
    if (release_count != releases_seen || h_rises < 16 * releases_seen || q_rises < 8 * releases_seen) begin
      total_errors++;
      $display("FAIL phase: the roots saw %0d of %0d releases and %0d clk_q rising edges",
               release_count, releases_seen, q_rises);
    end
    u_lane0.summary(error_count, release_count, h_rises, q_rises);
    total_errors += error_count;
    u_lane7.summary(error_count, release_count, h_rises, q_rises);
    total_errors += error_count;
    u_flops0.summary(error_count, release_count, h_rises, q_rises);
    total_errors += error_count;
    u_flops7.summary(error_count, release_count, h_rises, q_rises);
    total_errors += error_count;
`ifdef TIMED
    if (u_flops0.pin_latency() < 0.05 || u_flops7.pin_latency() < 0.05) begin
      total_errors++;
      $display("FAIL phase: clk_smp reaches the lane flops with no delay, so the layout's delays are missing");
    end
`endif
    $display("phase: %0d releases, %0d rst_n pulses, %0d rst_cfg_n pulses alone and %0d with rst_n",
             releases_seen, rst_n_pulses, cfg_pulses, both_pulses);
    $display("phase: %0d register accesses in traffic, %0d under way when rst_n fell, %0d when rst_cfg_n fell",
             accesses, cut_by_rst_n, cut_by_rst_cfg_n);
    if (resets == 0 || (!random_only && (cfg_pulses == 0 || both_pulses == 0))) begin
      total_errors++;
    end
    if (total_errors == 0) begin
      $display("PHASE PASS");
    end else begin
      $display("PHASE FAIL: %0d errors", total_errors);
    end
    $finish;
  end

endmodule
