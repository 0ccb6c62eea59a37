// Self-checking top-level testbench of Panaca-DFE against the reference model.
module panaca_dfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dfe_pkg::*;
  import dfe_model_pkg::*;
  import dfe_bench_pkg::*;

  // RUN SETTINGS
  bit      verbose;
  int      skew_cycles = 2000;
  real     skew_tolerance = 0.02;
  bit [7:0] skew_mu = 8'h02;
  string   test_name;
  int      seed;
  real     period;
  real     cfg_period;
  real     watchdog_ns;

  // DUT PORTS
  logic          clk_smp;
  logic          rst_n;
  logic          adc_valid;
  logic [191:0]  adc_data;
  logic          out_valid;
  logic [223:0]  out_data;
  logic          clk_cfg;
  logic          rst_cfg_n;
  logic          cfg_req;
  logic          cfg_wr;
  logic [15:0]   cfg_addr;
  logic [31:0]   cfg_wdata;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          scan_clk;
  logic          scan_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  // SAMPLE STREAM STATE
  int           gen_mode;
  int           gen_amp;
  bit           gen_valid;
  int           gap_left;
  real          tone_freq [2];
  real          tone_amp [2];
  real          skew_i [LANES];
  real          skew_q [LANES];
  int           block_rows;
  int           block_sign;
  bit           burst;                 // random rows inside the block pattern
  shortint      block_i [LANES];
  shortint      block_q [LANES];
  longint       row_count;
  longint       row_driven;
  longint       row_of_edge [64];      // generator row sampled on each edge
  longint       edge_count;
  bit           s_rst_low;
  bit           s_valid;
  logic [191:0] s_data;
  bit           judge;
  longint       valid_rows;
  int           quiet_depth;
  bit           phase_on;
  real          phase_sin [2][LANES];
  real          phase_cos [2][LANES];

  // REGISTER PORT STATE
  int           accesses;
  int           cfg_worst;
  int           log_worst;
  int           cfg_fall_worst;
  int           class_worst [4];       // longest cfg_ack of each response class
  bit           keep_request;
  bit           back_to_back;          // raise cfg_req on the edge that finds cfg_ack low
  bit           request_now;
  bit           log_frozen [LANES];
  real          cfg_offset = 0.8;
  real          ack_low_time;
  logic         prev_ack;
  logic [31:0]  rdata_held;
  bit           s_req;
  bit           s_rst_cfg_low;
  real          cfg_rise_time;
  real          rst_fall_time;
  int           cfg_edges;
  real          last_ack_time;
  longint       log_since;
  bit [15:0]    unmapped_top [5] = '{16'h0005, 16'h00ff, 16'h3fff, 16'h4400, 16'h7fff};
  int           unmapped_lane [4] = '{16'h007, 16'h00f, 16'h018, 16'h1ff};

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

  dfe_scoreboard sb;

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 5.0;
    watchdog_ns = 60000.0;
    if ($value$plusargs("skew_cycles=%d", skew_cycles)) watchdog_ns += skew_cycles * period;
    sb = new(period, test_name == "corr" || test_name == "registers");
    verbose = $test$plusargs("verbose");
    sb.verbose = verbose;
    clk_smp = 0;
    forever #(period / 2.0) clk_smp = ~clk_smp;
  end

  // clk_cfg is offset so that none of its edges meets a rising edge of clk_smp
  initial begin
    clk_cfg = 0;
    #(cfg_offset);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  initial begin
    scan_clk = 0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // SAMPLE STREAM
  localparam int GEN_RANDOM = 0;
  localparam int GEN_TONE = 1;
  localparam int GEN_BLOCKS = 2;


  // The design's assertions hold only once reset has acted, and a netlist
  // run starts from a random state, so they stay off until the power-up
  // sequence has released every domain.
  initial $assertoff;

  initial begin
    gen_mode = GEN_RANDOM;
    gen_amp = 600;
    gen_valid = 1;
    gap_left = 0;
    row_count = 0;
    row_driven = 0;
    phase_on = 0;
    edge_count = 0;
    valid_rows = 0;
    judge = 0;
    block_rows = 256;
    block_sign = 1;
    burst = 0;
    rst_n = 0;
    adc_valid = 1;
    adc_data = '0;
  end

  function automatic logic [191:0] next_row();
    logic [191:0] row;
    real phase;
    real value;
    for (int l = 0; l < LANES; l++) begin
      case (gen_mode)
        GEN_TONE: begin
          value = 0.0;
          for (int k = 0; k < 2; k++) value += tone_amp[k] * $sin(tone_freq[k] * (8.0 * row_count + l + skew_i[l]));
          row[24*l +: 12] = 12'($rtoi(value));
          value = 0.0;
          for (int k = 0; k < 2; k++) value += tone_amp[k] * $cos(tone_freq[k] * (8.0 * row_count + l + skew_q[l]));
          row[24*l+12 +: 12] = 12'($rtoi(value));
        end
        GEN_BLOCKS: begin
          row[24*l +: 12] = burst ? 12'(int'($urandom_range(2000)) - 1000) : 12'(block_i[l]);
          row[24*l+12 +: 12] = burst ? 12'(int'($urandom_range(2000)) - 1000) : 12'(block_q[l] * block_sign);
        end
        default: begin
          row[24*l +: 12] = 12'(int'($urandom_range(2 * gen_amp)) - gen_amp);
          row[24*l+12 +: 12] = 12'(int'($urandom_range(2 * gen_amp)) - gen_amp);
        end
      endcase
    end
    return row;
  endfunction


  always @(posedge clk_smp) begin
    s_rst_low = !rst_n;
    s_valid = adc_valid;
    s_data = adc_data;
    row_of_edge[edge_count % 64] = row_driven;
  end

  // TIMING OF THE CORRECTED OUTPUT
  // Each lane's output is correlated with the first tone, which gives its sampling time.

  task automatic phase_clear();
    for (int c = 0; c < 2; c++)
      for (int l = 0; l < LANES; l++) begin
        phase_sin[c][l] = 0.0;
        phase_cos[c][l] = 0.0;
      end
  endtask

  function automatic void phase_add(longint row);
    real angle;
    for (int l = 0; l < LANES; l++) begin
      angle = tone_freq[0] * (8.0 * row + l);
      phase_sin[0][l] += $itor($signed(out_data[28*l +: 14])) * $sin(angle);
      phase_cos[0][l] += $itor($signed(out_data[28*l +: 14])) * $cos(angle);
      phase_sin[1][l] += $itor($signed(out_data[28*l+14 +: 14])) * $sin(angle);
      phase_cos[1][l] += $itor($signed(out_data[28*l+14 +: 14])) * $cos(angle);
    end
  endfunction

  // sampling time of lane l of converter c against lane 0, in sample periods
  function automatic real phase_offset(int c, int l);
    real own;
    real reference;
    if (c == 0) begin
      own = $atan2(phase_cos[0][l], phase_sin[0][l]);
      reference = $atan2(phase_cos[0][0], phase_sin[0][0]);
    end else begin
      own = $atan2(-phase_sin[1][l], phase_cos[1][l]);
      reference = $atan2(-phase_sin[1][0], phase_cos[1][0]);
    end
    return (own - reference) / tone_freq[0];
  endfunction

  always @(negedge clk_smp) begin
    if (edge_count >= 24) judge = 1;
    sb.clock_edge(edge_count, s_rst_low, s_valid, s_data, out_valid, out_data, judge);
    if (judge && out_valid === 1'b1) valid_rows++;
    if (phase_on && out_valid === 1'b1) phase_add(row_of_edge[(edge_count - 17) % 64]);
    edge_count++;
    row_count++;
    if (gen_mode == GEN_BLOCKS && row_count % block_rows == 0) block_sign = -block_sign;
    adc_data <= next_row();
    row_driven = row_count;
    if (gap_left > 0) begin
      adc_valid <= 1'b0;
      gap_left--;
    end else begin
      adc_valid <= gen_valid;
    end
  end

  // REGISTER PORT

  initial begin
    rst_cfg_n = 0;
    cfg_req = 0;
    cfg_wr = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_worst = 0;
    log_worst = 0;
    cfg_fall_worst = 0;
    keep_request = 0;
    back_to_back = 0;
    request_now = 0;
    foreach (log_frozen[l]) log_frozen[l] = 1;
    ack_low_time = -1.0;
    accesses = 0;
  end

  // cfg_ack may only follow cfg_req, and cfg_rdata holds while cfg_ack is high
  // Inputs are taken at the rising edge, as the bridge takes them, and outputs half a cycle later.
  initial begin
    prev_ack = 0;
    cfg_edges = 0;
    cfg_rise_time = -1000.0;
    rst_fall_time = 0.0;
  end
  always @(posedge clk_cfg) begin
    if (rst_cfg_n && s_rst_cfg_low) cfg_rise_time = $realtime;
    s_req = cfg_req;
    s_rst_cfg_low = !rst_cfg_n;
  end
  always @(negedge clk_cfg) begin
    cfg_edges++;
    if (cfg_edges > 3) begin
      if ($isunknown(cfg_ack)) fail_now("cfg_ack unknown after reset");
      if (s_rst_cfg_low && cfg_ack === 1'b1) fail_now("cfg_ack high while rst_cfg_n is low");
      if (cfg_ack === 1'b1 && !prev_ack && !s_req) fail_now("cfg_ack rose without cfg_req");
      if (cfg_ack === 1'b0 && prev_ack === 1'b1 && s_req && !s_rst_cfg_low) fail_now("cfg_ack fell while cfg_req was high");
      if (cfg_ack === 1'b1 && prev_ack === 1'b1 && !cfg_wr && cfg_rdata !== rdata_held)
        fail_now("cfg_rdata changed while cfg_ack was high");
    end
    prev_ack = cfg_ack;
    rdata_held = cfg_rdata;
  end

  // RESPONSE TIMES
  // Counted as the interface notes define them, in clk_cfg periods from the edge that takes the
  // request to the edge that raises cfg_ack. An accumulator read that waits for the engine's
  // write, and a log read while the lane logs, may take one edge more than their class. After a
  // reset the request is taken at the latest on the edge given for that reset.
  localparam int TOP_ACCESS = 0;
  localparam int ACC_LOW = 1;
  localparam int LANE_ACCESS = 2;
  localparam int LOG_LOW = 3;
  string class_name [4] = '{"top", "accumulator low-half", "lane", "log low-half"};
  int    class_bound [4] = '{6, 7, 7, 9};
  int    release_bound = 4;
  int    idle_wait = 8;                 // earliest edge that takes a request after rst_cfg_n
  int    shortest_access = 5;
  int    taken_after_cfg = 14;          // request present when rst_cfg_n rises
  int    taken_after_done = 4;          // request held across rst_n, from reset_done rising
  int    taken_after_both = 11;         // the same after both resets
  int    worst_after_cfg;
  int    worst_after_done;
  int    held_accesses;

  function automatic int response_class(bit wr, bit [15:0] addr);
    if (addr[15:13] == 3'b100) return (!wr && addr[9] && !addr[0]) ? LOG_LOW : LANE_ACCESS;
    if (addr[15:10] == 6'b010000 && !wr && !addr[0]) return ACC_LOW;
    return TOP_ACCESS;
  endfunction

  function automatic int cfg_periods(real from, real to);
    return int'((to - from) / cfg_period);
  endfunction

  // first rising edge of clk_cfg after time t
  function automatic real next_cfg_edge(real t);
    real first;
    first = cfg_offset + cfg_period / 2.0;
    if (t < first) return first;
    return first + cfg_period * ($floor((t - first) / cfg_period + 1.0e-6) + 1.0);
  endfunction

  task automatic fail_now(string text);
    sb.fail(text);
  endtask

  // Each access is held to its class's time, from the edge that samples its request or, where it
  // met a reset, from the latest edge on which the bridge takes it after that reset.
  task automatic check_response(bit wr, bit [15:0] addr, real from, real ack_time);
    int kind;
    int bound;
    int cycles;
    int taken;
    real limit;
    real release_time;
    bit held;
    kind = response_class(wr, addr);
    bound = class_bound[kind];
    if (kind == ACC_LOW && sb.acc_waited) bound++;
    if (kind == LOG_LOW && !log_frozen[addr[12:10]]) bound++;
    cycles = cfg_periods(from, ack_time);
    limit = from + bound * cfg_period;
    held = 0;

    // rst_n, or both resets, from reset_done rising
    release_time = sb.edge_time(sb.latest_release());
    taken = (cfg_rise_time > rst_fall_time) ? taken_after_both : taken_after_done;
    if (from < release_time + taken * cfg_period) begin
      held = 1;
      limit = max_time(limit, release_time + (taken + bound) * cfg_period);
      if (from < release_time && cfg_periods(release_time, ack_time + cfg_period / 2.0) > worst_after_done)
        worst_after_done = cfg_periods(release_time, ack_time + cfg_period / 2.0);
    end

    // rst_cfg_n, from the first edge that samples it high
    if (from < cfg_rise_time + taken_after_cfg * cfg_period) begin
      held = 1;
      limit = max_time(limit, cfg_rise_time + (taken_after_cfg + bound) * cfg_period);
      if (from < cfg_rise_time + 0.01 && release_time < cfg_rise_time
          && cfg_periods(cfg_rise_time, ack_time) > worst_after_cfg)
        worst_after_cfg = cfg_periods(cfg_rise_time, ack_time);
      if (from < cfg_rise_time + 0.01 && cfg_periods(cfg_rise_time, ack_time) < idle_wait + shortest_access)
        fail_now($sformatf("cfg_ack %0d clk_cfg edges after rst_cfg_n, before the idle wait and a whole access",
                           cfg_periods(cfg_rise_time, ack_time)));
    end

    if (ack_time > limit + 0.01) begin
      if (held)
        fail_now($sformatf("cfg_ack of a %s access to 0x%04h %0d clk_cfg edges after the request, %0d after rst_cfg_n rose, past the bound after the reset",
                           class_name[kind], addr, cycles, cfg_periods(cfg_rise_time, ack_time)));
      else
        fail_now($sformatf("cfg_ack of a %s access to 0x%04h after %0d clk_cfg edges, bound %0d",
                           class_name[kind], addr, cycles, bound));
    end
    if (held) begin
      held_accesses++;
    end else begin
      if (cycles > class_worst[kind]) class_worst[kind] = cycles;
      if (cycles > cfg_worst) cfg_worst = cycles;
      if (kind == LOG_LOW && cycles > log_worst) log_worst = cycles;
    end
  endtask

  function automatic real max_time(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // one handshake; returns the read data and whether the model checked it
  // A clk_cfg reset during the handshake drops the request, unless keep_request is set, in
  // which case the request stays up and the bridge performs it once it is ready again.
  // request_now raises cfg_req at once, on the edge that ends a reset, instead of at the next
  // falling edge of clk_cfg.
  task automatic cfg_access(input bit wr, input bit [15:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata, output bit known);
    int cycles;
    real from;
    real ack_time;
    bit cut;
    bit rearmed;
    if (!request_now) begin
      if (!back_to_back || $realtime != ack_low_time) @(negedge clk_cfg);
      while (!rst_cfg_n) @(negedge clk_cfg);
    end
    request_now = 0;
    cfg_wr <= wr;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
    from = next_cfg_edge($realtime);
    sb.access_begin(wr, addr, wdata, from);
    cut = 0;
    rearmed = 0;
    cycles = 0;
    known = 0;
    rdata = 'x;
    do begin
      @(negedge clk_cfg);
      cycles++;
      if (!rst_cfg_n && !cut) begin
        cut = 1;
        sb.access_cut($realtime);
        if (wr && is_log_ctrl(addr) && !wdata[0]) log_frozen[addr[12:10]] = 0;
        if (!keep_request) begin
          cfg_req <= 1'b0;
          return;
        end
      end
      if (cut && rst_cfg_n && !rearmed) begin
        rearmed = 1;
        sb.access_begin(wr, addr, wdata, $realtime + cfg_period / 2.0);
      end
      if (cycles > 2000) begin
        fail_now($sformatf("no cfg_ack for 0x%04h after 2000 clk_cfg cycles", addr));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    ack_time = $realtime - cfg_period / 2.0;
    last_ack_time = ack_time;
    known = sb.access_ack(ack_time, cfg_rdata);
    check_response(wr, addr, from, ack_time);
    if (wr && is_log_ctrl(addr)) log_frozen[addr[12:10]] = wdata[0];

    // release, counted from the first edge that samples cfg_req low
    cfg_req <= 1'b0;
    from = $realtime + cfg_period / 2.0;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
      if (cycles > 200) begin
        fail_now("cfg_ack stays high after cfg_req fell");
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
    ack_low_time = $realtime;
    cycles = cfg_periods(from, $realtime - cfg_period / 2.0);
    if (cycles > release_bound)
      fail_now($sformatf("cfg_ack fell %0d clk_cfg edges after cfg_req, bound %0d", cycles, release_bound));
    if (cycles > cfg_fall_worst) cfg_fall_worst = cycles;
    accesses++;
  endtask

  function automatic bit is_log_ctrl(bit [15:0] addr);
    return addr[15:13] == 3'b100 && addr[9:0] == 10'h005;
  endfunction

  task automatic cfg_write(input bit [15:0] addr, input bit [31:0] wdata);
    logic [31:0] rdata;
    bit known;
    cfg_access(1, addr, wdata, rdata, known);
  endtask

  task automatic cfg_read(input bit [15:0] addr, output logic [31:0] rdata, output bit known);
    cfg_access(0, addr, 32'h0, rdata, known);
  endtask

  // read that the model must know
  task automatic cfg_check(input bit [15:0] addr);
    logic [31:0] rdata;
    bit known;
    cfg_access(0, addr, 32'h0, rdata, known);
    if (!known) fail_now($sformatf("read of 0x%04h not predicted", addr));
  endtask

  // read with a value that the test knows
  task automatic cfg_expect(input bit [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit known;
    cfg_access(0, addr, 32'h0, rdata, known);
    if (rdata !== value) fail_now($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, value));
  endtask

  function automatic bit [15:0] lane_reg(int l, int offset);
    return 16'h8000 + 16'(l) * 16'h0400 + 16'(offset);
  endfunction

  // RESETS
  task automatic wait_smp(int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  // The logs run on until the drain ends and are frozen by the register reset after it.
  task automatic pulse_rst_n(int cycles);
    @(negedge clk_smp);
    rst_n <= 1'b0;
    rst_fall_time = $realtime;
    fork
      begin
        wait_smp(70);
        foreach (log_frozen[l]) log_frozen[l] = 1;
      end
    join_none
    wait_smp(cycles);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_rst_cfg_n(int cycles);
    @(negedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
  endtask

  // first reset from whatever state the DUT starts in
  task automatic power_up(int smp_cycles, int cfg_cycles);
    fork
      begin
        wait_smp(smp_cycles);
        rst_n <= 1'b1;
        fork
          begin
            wait_smp(200);
            $asserton;
          end
        join_none
      end
      begin
        repeat (cfg_cycles) @(negedge clk_cfg);
        rst_cfg_n <= 1'b1;
      end
    join
  endtask

  task automatic wait_released();
    int cycles;
    cycles = 0;
    while (!(sb.released() && sb.settled())) begin
      @(negedge clk_smp);
      cycles++;
      if (cycles > 2000) begin
        fail_now("reset_done not found 2000 cycles after reset");
        finish_run();
      end
    end
  endtask

  // QUIET STRETCHES
  // Writes that change the estimators or the engine go into a stretch of invalid rows, so that
  // the clk_q cycle of each write, which the ports cannot show, changes no later result.
  initial quiet_depth = 0;

  task automatic quiet_on();
    quiet_depth++;
    if (quiet_depth == 1) begin
      @(negedge clk_smp);
      gen_valid = 0;
      wait_smp(26);
    end
  endtask

  task automatic quiet_off();
    quiet_depth--;
    if (quiet_depth == 0) begin
      wait_smp(2);
      gen_valid = 1;
    end
  endtask

  task automatic quiet_write(input bit [15:0] addr, input bit [31:0] wdata);
    quiet_on();
    cfg_write(addr, wdata);
    quiet_off();
  endtask

  // ESTIMATOR SET-UP
  task automatic program_lane(int l, bit [31:0] mu_a, bit [31:0] mu_b, bit [7:0] freeze);
    quiet_on();
    cfg_write(lane_reg(l, 2), mu_a);
    cfg_write(lane_reg(l, 3), mu_b);
    cfg_write(lane_reg(l, 1), {24'd0, freeze});
    quiet_off();
  endtask

  // END OF RUN
  task automatic finish_run();
    $display("LMS loop %0d clk_smp cycles from lane input to coefficient register, bound 24", sb.loop_cycles());
    $display("register accesses %0d, longest cfg_ack %0d clk_cfg edges, longest release %0d (bound %0d)",
             accesses, cfg_worst, cfg_fall_worst, release_bound);
    foreach (class_worst[c])
      $display("longest cfg_ack of a %s access %0d clk_cfg edges, bound %0d%s", class_name[c], class_worst[c],
               class_bound[c], (c == ACC_LOW || c == LOG_LOW) ? " or one more" : "");
    $display("%0d accesses met a reset, longest %0d clk_cfg edges after rst_cfg_n rose, %0d after reset_done rose",
             held_accesses, worst_after_cfg, worst_after_done);
    $display("timing hypotheses at most %0d, reset_done %0d cycles after rst_n rose", sb.max_hyps, sb.release_delay);
    if (sb.apply_max >= 0.0)
      $display("resolved accesses took effect %0.1f to %0.1f ns after the request, at least %0.1f ns before cfg_ack",
               sb.apply_min, sb.apply_max, sb.apply_to_ack_min);
    $display("run ends at %0.1f us, watchdog at %0.1f us", $realtime / 1000.0, watchdog_ns / 1000.0);
    if (sb.loop_cycles() == 0) sb.fail("no estimator update in this run, LMS loop unchecked");
    if (sb.failed) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", sb.fail_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #(1.0);
    #(watchdog_ns);
    sb.fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // TESTS
  initial begin
    #(0.1);
    void'($urandom(seed));
    $display("test %s seed %0d clk_smp %0.3f ns", test_name, seed, period);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "log": test_log();
      "overwrite": test_overwrite();
      "corr": test_corr();
      "gaps": test_gaps();
      "reset_smp": test_reset_smp();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "skew": test_skew();
      "mixed": test_mixed();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // estimators of every lane adapting fast enough to move in a short run
  task automatic adapt_all(bit [7:0] freeze);
    quiet_on();
    for (int l = 0; l < LANES; l++) program_lane(l, 32'h0608_0a0a, 32'h0808_0707, freeze);
    quiet_off();
  endtask

  task automatic freeze_all();
    quiet_on();
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 1), 32'hff);
    quiet_off();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint start_edge;
    longint start_rows;
    real gsps;
    power_up(80, 6);
    wait_released();
    quiet_on();
    adapt_all(8'h00);
    cfg_write(16'h0002, 32'h3);
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0300);
    quiet_off();
    wait_smp(40);
    start_edge = edge_count;
    start_rows = valid_rows;
    wait_smp(2000);
    gsps = 8.0 * (valid_rows - start_rows) / ((edge_count - start_edge) * period);
    $display("FIGURE throughput_gsps %0.3f", gsps);
    $display("FIGURE cycles %0d", edge_count);
    if (gsps < 8.0) sb.fail($sformatf("throughput %0.3f complex samples per ns, goal 8.0", gsps));
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l));
  endtask

  // EVERY REGISTER CLASS
  task automatic test_registers();
    logic [31:0] value;
    bit known;
    bit [31:0] pattern [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h0000_0001};
    power_up(72, 4);
    wait_released();

    // top registers at reset, then requests that follow the release at once
    for (int a = 0; a < 5; a++) cfg_check(16'(a));
    back_to_back = 1;
    foreach (pattern[p]) begin
      cfg_write(16'h0004, pattern[p]);
      cfg_expect(16'h0004, pattern[p]);
    end

    // read-only and unmapped top addresses
    cfg_write(16'h0000, 32'h0);
    cfg_write(16'h0001, 32'hffff_ffff);
    cfg_write(16'h0003, 32'hffff_ffff);
    cfg_write(16'h0005, 32'hffff_ffff);
    cfg_write(16'h4400, 32'hffff_ffff);
    cfg_expect(16'h0000, TOP_ID);
    cfg_expect(16'h0001, DERIV_TAPS);
    cfg_expect(16'h0003, 32'h0);
    foreach (unmapped_top[a]) cfg_expect(unmapped_top[a], 32'h0);
    cfg_expect(16'h0004, 32'h0000_0001);

    // clear, then the accumulator window reads zero
    cfg_write(16'h0002, 32'h2);
    poll_clear();
    cfg_expect(16'h0002, 32'h0);
    for (int i = 0; i < 4; i++) begin
      cfg_expect(16'h4000 + 16'(i * 258), 32'h0);
      cfg_expect(16'h4001 + 16'(i * 258), 32'h0);
    end

    // lane registers at reset and their field masks
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 6; r++) cfg_check(lane_reg(l, r));
      cfg_expect(lane_reg(l, 6), 32'h0);
      for (int j = 0; j < COEFS; j++) cfg_check(lane_reg(l, 16 + j));
      if (l == 0 || l == LANES - 1) begin
        for (int r = 1; r < 6; r++) begin
          cfg_write(lane_reg(l, r), 32'hffff_ffff);
          cfg_check(lane_reg(l, r));
        end
        cfg_write(lane_reg(l, 0), 32'hffff_ffff);
        cfg_write(lane_reg(l, 6), 32'hffff_ffff);
        foreach (unmapped_lane[a]) cfg_write(lane_reg(l, unmapped_lane[a]), 32'hffff_ffff);
        cfg_expect(lane_reg(l, 0), {20'd0, 4'(DERIV_TAPS), 5'd0, 3'(l)});
        cfg_expect(lane_reg(l, 6), 32'h0);
        foreach (unmapped_lane[a]) cfg_expect(lane_reg(l, unmapped_lane[a]), 32'h0);
        cfg_write(lane_reg(l, 5), 32'h1);
      end
    end

    // each lane answers only at its own addresses
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 4), 32'h0010_0000 + 32'(l * 4099));
    for (int l = 0; l < LANES; l++) cfg_expect(lane_reg(l, 4), 32'h0010_0000 + 32'(l * 4099));
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 2), {4{3'b000, 5'(l + 3)}});
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 2));
    cfg_write(16'ha000, 32'hffff_ffff);
    cfg_write(16'hfc04, 32'hffff_ffff);
    cfg_expect(16'ha000, 32'h0);
    cfg_expect(16'hbc04, 32'h0);
    cfg_expect(16'hffff, 32'h0);
    cfg_check(lane_reg(7, 4));
    cfg_check(lane_reg(3, 4));
    back_to_back = 0;

    // coefficients load while frozen and read back sign-extended
    for (int j = 0; j < COEFS; j++) begin
      cfg_write(lane_reg(j, 16 + j), 32'h0000_8000 + 32'(j * 257));
      cfg_expect(lane_reg(j, 16 + j), 32'hffff_8000 + 32'(j * 257));
    end

    // estimators run briefly, then their coefficients read back
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 1), 32'h0000_00f0);
    wait_smp(300);
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + 2 + l % 2));
  endtask


  task automatic poll_clear();
    logic [31:0] value;
    bit known;
    int polls;
    polls = 0;
    do begin
      wait_smp(40);
      cfg_read(16'h0002, value, known);
      polls++;
      if (polls > 100) begin
        fail_now("CORR_CTRL.clear does not end");
        finish_run();
      end
    end while (value[1] !== 1'b0);
  endtask

  // COEFFICIENT LOG

  task automatic log_status(int l, output int pointer, output bit wrapped);
    logic [31:0] value;
    bit known;
    cfg_read(lane_reg(l, 6), value, known);
    pointer = value[7:0];
    wrapped = value[8];
    if (value[31:9] !== 0) fail_now($sformatf("LOG_STATUS of lane %0d reads 0x%08h", l, value));
  endtask

  task automatic log_word(int l, int word, bit whole_check);
    logic [31:0] low;
    logic [31:0] high;
    bit known;
    cfg_read(lane_reg(l, 16'h200 + 2 * word), low, known);
    cfg_read(lane_reg(l, 16'h201 + 2 * ((word + 37) % 256)), high, known);
    if (!sb.log_word_known(l, word, {high, low}, log_since))
      fail_now($sformatf("lane %0d log word %0d reads 0x%08h_%08h, no such coefficient set", l, word, high, low));
  endtask

  // LOG WORDS BY ADDRESS
  // Lane 0 keeps its estimators frozen and logs at the smallest decimation between two freezes,
  // with new OFF_I and IQ_PHASE values before each pass, so every word holds a value known from
  // LOG_STATUS alone. Passes are shorter than 64 words, so a word and the word 64 away differ.
  task automatic log_fill(int l, int words, output bit [63:0] written [256], output int filled);
    bit [15:0] coef [COEFS];
    int start_word;
    int end_word;
    bit wrapped;
    for (int j = 0; j < COEFS; j++) begin
      coef[j] = 16'h3c00 + 16'(l * 16 + j);
      cfg_write(lane_reg(l, 16 + j), 32'(coef[j]));
    end
    log_status(l, start_word, wrapped);
    if (start_word != 0 || wrapped) fail_now($sformatf("LOG_STATUS of lane %0d reads %0d after reset", l, start_word));
    filled = start_word;
    for (int pass = 0; pass < 64 && filled < words; pass++) begin
      coef[C_OFF_I] = 16'h0100 + 16'(pass * 37);
      coef[C_IQ_PHASE] = 16'hf800 + 16'(pass * 53);
      cfg_write(lane_reg(l, 16 + C_OFF_I), 32'(coef[C_OFF_I]));
      cfg_write(lane_reg(l, 16 + C_IQ_PHASE), 32'(coef[C_IQ_PHASE]));
      cfg_write(lane_reg(l, 5), 32'h0000_0000);
      cfg_write(lane_reg(l, 5), 32'h0000_0001);
      log_status(l, end_word, wrapped);
      if (end_word - filled < 2 || end_word - filled > 40 || end_word % 2 != 0)
        fail_now($sformatf("log pass %0d of lane %0d wrote words %0d to %0d", pass, l, filled, end_word - 1));
      for (int w = filled; w < end_word; w++)
        written[w] = (w % 2 == 0) ? {coef[3], coef[2], coef[1], coef[0]} : {coef[7], coef[6], coef[5], coef[4]};
      filled = end_word;
    end
  endtask

  task automatic test_log();
    bit [63:0] written [256];
    int filled;
    logic [31:0] low;
    logic [31:0] high;
    bit known;
    int pointer [LANES];
    real read_time [LANES];
    int again;
    bit wrapped;
    real t0;
    real t1;
    int moved;
    int expected;
    power_up(72, 4);
    wait_released();
    log_since = sb.latest_release();

    // every word read against the value of its own pass
    log_fill(0, 144, written, filled);
    for (int w = 0; w < filled; w += 3) begin
      cfg_read(lane_reg(0, 16'h200 + 2 * w), low, known);
      cfg_read(lane_reg(0, 16'h201 + 2 * ((w + 91) % 256)), high, known);
      if ({high, low} !== written[w])
        fail_now($sformatf("lane 0 log word %0d reads 0x%08h_%08h, written 0x%016h", w, high, low, written[w]));
    end

    // distinct coefficient sets, lanes 2 and 5 adapting
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < COEFS; j++) cfg_write(lane_reg(l, 16 + j), 32'h0000_3c00 + 32'(l * 16 + j));
    program_lane(2, 32'h0404_0606, 32'h0606_0606, 8'h00);
    program_lane(5, 32'h0404_0606, 32'h0606_0606, 8'h00);

    // smallest decimation in every lane
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0000);
    wait_smp(2200);
    for (int l = 0; l < LANES; l++) begin
      log_status(l, pointer[l], wrapped);
      if (!wrapped) fail_now($sformatf("LOG_STATUS.wrapped of lane %0d not set after more than one pass", l));
      read_time[l] = $realtime;
    end
    wait_smp(300);
    for (int l = 0; l < LANES; l++) begin
      log_status(l, again, wrapped);
      moved = (again - pointer[l] + 256) % 256;
      expected = int'(($realtime - read_time[l]) / (16.0 * period) * 2.0);
      if (moved < expected - 10 || moved > expected + 10)
        fail_now($sformatf("log pointer of lane %0d moved %0d words, about %0d expected", l, moved, expected));
    end
    log_status(2, again, wrapped);

    // back-to-back log reads while logging runs
    for (int w = 0; w < 24; w++) log_word(2, (again + 40 + 9 * w) % 256, 0);
    for (int w = 0; w < 24; w++) log_word(5, (7 * w + 3) % 256, 0);
    for (int w = 0; w < 32; w++) log_word(0, (5 * w + 11) % 256, 0);

    // coefficient writes that meet snapshots, each logged with the old or the new set
    for (int j = 0; j < COEFS; j++) begin
      cfg_write(lane_reg(0, 16 + j), 32'h0000_2c00 + 32'(j * 3));
      log_word(0, (pointer[0] + 3 * j) % 256, 0);
    end
    for (int l = 0; l < LANES; l++) log_word(l, l * 31, 0);

    // a frozen log holds whole snapshots
    cfg_write(lane_reg(2, 5), 32'h0000_0001);
    log_status(2, pointer[2], wrapped);
    if (pointer[2] % 2 != 0) fail_now($sformatf("frozen log of lane 2 stops inside a snapshot at %0d", pointer[2]));
    for (int s = 0; s < 6; s++) snapshot_check(2, (pointer[2] / 2 + 127 - s) % 128);
    log_status(2, again, wrapped);
    if (again != pointer[2]) fail_now("log pointer moves while LOG_CTRL.freeze is set");

    // wider spacing
    cfg_write(lane_reg(5, 5), 32'h0000_0500);
    log_status(5, pointer[5], wrapped);
    t0 = $realtime;
    wait_smp(1200);
    log_status(5, again, wrapped);
    t1 = $realtime;
    moved = (again - pointer[5] + 256) % 256;
    expected = int'((t1 - t0) / (96.0 * period) * 2.0);
    if (moved < expected - 4 || moved > expected + 4)
      fail_now($sformatf("log pointer moved %0d words at decim 5, about %0d expected", moved, expected));
    // every log frozen, so that no read waits for the SRAM port
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0001);
    for (int l = 0; l < LANES; l++)
      for (int w = 0; w < 4; w++) log_word(l, (l * 29 + w * 67) % 256, 0);
    $display("longest log-window read %0d clk_cfg edges, bound %0d", log_worst, class_bound[LOG_LOW] + 1);
  endtask

  // both words of one snapshot come from one coefficient set
  task automatic snapshot_check(int l, int snapshot);
    logic [31:0] half [4];
    bit known;
    cfg_read(lane_reg(l, 16'h200 + 4 * snapshot), half[0], known);
    cfg_read(lane_reg(l, 16'h201 + 4 * snapshot), half[1], known);
    cfg_read(lane_reg(l, 16'h202 + 4 * snapshot), half[2], known);
    cfg_read(lane_reg(l, 16'h203 + 4 * snapshot), half[3], known);
    if (!sb.log_set_known(l, {half[3], half[2], half[1], half[0]}, log_since))
      fail_now($sformatf("lane %0d snapshot %0d reads 0x%08h%08h%08h%08h, no such coefficient set", l, snapshot,
                         half[3], half[2], half[1], half[0]));
  endtask

  // FREEZE, OVERWRITE, READ BACK
  task automatic test_overwrite();
    logic [31:0] value;
    bit known;
    bit [15:0] written;
    int target;
    shortint meeting_value [COEFS] = '{16'h0040, -16'sh0040, 16'h4200, 16'h3e00, 16'h0010, -16'sh0010, 16'h3f00, 16'h0100};
    power_up(72, 4);
    wait_released();
    adapt_all(8'h00);
    wait_smp(600);
    freeze_all();
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < COEFS; j++) begin
        written = 16'h5000 ^ 16'(l * 1031 + j * 4099);
        if (j == C_GAIN_I || j == C_GAIN_Q || j == C_IQ_GAIN) written = 16'h3800 + 16'(l * 64 + j);
        if (j == C_SKEW_I || j == C_SKEW_Q) written = 16'(l * 96) - 16'd300;
        cfg_write(lane_reg(l, 16 + j), {16'hdead, written});
        cfg_read(lane_reg(l, 16 + j), value, known);
        if (value !== 32'($signed(written)))
          fail_now($sformatf("lane %0d COEF_%0d reads 0x%08h after writing 0x%04h", l, j, value, written));
      end
    end
    wait_smp(200);
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + C_GAIN_I));

    // written values are the start of adaptation
    program_lane(3, 32'h0404_0606, 32'h0606_0606, 8'h00);
    quiet_write(lane_reg(6, 1), 32'h0000_0033);
    wait_smp(400);
    quiet_write(lane_reg(3, 16 + C_GAIN_Q), 32'h0000_4000);
    wait_smp(200);
    for (int j = 0; j < COEFS; j++) cfg_check(lane_reg(3, 16 + j));

    // writes that meet updates of the same coefficient, with valid rows flowing
    program_lane(1, 32'h0608_0a0a, 32'h0808_0707, 8'h00);
    program_lane(6, 32'h0608_0a0a, 32'h0808_0707, 8'h00);
    wait_smp(300);
    for (int k = 0; k < 2 * COEFS; k++) begin
      target = (k % 2 == 0) ? 1 : 6;
      cfg_write(lane_reg(target, 16 + k / 2), 32'(meeting_value[k / 2]) + 32'(k));
      cfg_check(lane_reg(target, 16 + k / 2));
    end
    wait_smp(100);
    for (int j = 0; j < COEFS; j++) cfg_check(lane_reg(6, 16 + j));

    // I/Q estimators at the largest steps, where the low gradient bits reach the accumulators
    freeze_all();
    quiet_on();
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < COEFS; j++) cfg_write(lane_reg(l, 16 + j), 32'(coef_reset(j)));
      cfg_write(lane_reg(l, 3), {3'd0, 5'(l % 4), 3'd0, 5'(l % 4), 16'h1010});
      cfg_write(lane_reg(l, 1), 32'h0000_003f);
    end
    quiet_off();
    wait_smp(1000);
    freeze_all();
    for (int l = 0; l < LANES; l++) begin
      cfg_check(lane_reg(l, 16 + C_IQ_GAIN));
      cfg_check(lane_reg(l, 16 + C_IQ_PHASE));
    end
  endtask

  // CORRELATION ENGINE
  // Samples stay constant between block edges, so the exact cycle of a register access within
  // a quiet stretch changes no sum. Accesses wait for such a stretch.
  task automatic corr_quiet();
    while (row_count % block_rows < 40 || row_count % block_rows > block_rows - 110) @(negedge clk_smp);
  endtask

  task automatic corr_read(int index, bit quiet);
    logic [31:0] low;
    logic [31:0] high;
    bit known;
    if (quiet) corr_quiet();
    cfg_read(16'h4000 + 16'(2 * index), low, known);
    if (quiet) corr_quiet();
    cfg_read(16'h4001 + 16'(2 * ((index + 5) % 512)), high, known);
  endtask

  task automatic corr_value(int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    bit known;
    cfg_read(16'h4000 + 16'(2 * index), low, known);
    cfg_read(16'h4001 + 16'(2 * index), high, known);
    value = {high, low};
  endtask

  task automatic corr_burst(int rows);
    corr_quiet();
    wait_smp(40);
    burst = 1;
    wait_smp(rows);
    burst = 0;
    wait_smp(40);
    corr_quiet();
  endtask

  task automatic test_corr();
    int index;
    logic [63:0] old_value [4];
    logic [63:0] value;
    gen_mode = GEN_BLOCKS;
    block_rows = 512;
    for (int l = 0; l < LANES; l++) begin
      block_i[l] = 16'(200 + 150 * l);
      block_q[l] = (l % 2 == 0) ? 16'(-700 + 40 * l) : 16'(500 - 30 * l);
    end
    power_up(72, 4);
    wait_released();

    // clear and enable with no valid snapshot, so the sweep starts on a known cycle
    quiet_on();
    cfg_write(16'h0002, 32'h3);
    poll_clear();
    cfg_check(16'h0003);
    quiet_off();
    wait_smp(700);

    // low and high halves while the sweep runs, IQ and QI sums crossing zero
    for (int k = 0; k < 24; k++) begin
      index = (k % 2 == 0) ? 256 + (k * 37) % 256 : (k * 53) % 512;
      corr_read(index, 1);
    end
    corr_quiet();
    cfg_check(16'h0003);

    // back-to-back reads delay the sweep
    for (int k = 0; k < 8; k++) corr_read(300 + k, 1);

    // reads aimed at the address that the engine writes in their read cycle
    for (int k = 0; k < 16; k++) begin
      corr_quiet();
      corr_read(128 * (k % 4) + (sb.sweep_position() + 2 + k % 4) % 128, 0);
    end
    $display("%0d accumulator reads waited for the engine's write", sb.waited_reads);
    if (sb.waited_reads == 0) fail_now("no accumulator read met the engine's write");

    // random rows for two sweeps with no access, so that lag 1 sums differ from lag 0
    corr_burst(1024);

    // every accumulator has the same number of updates, give or take the open sweep
    quiet_write(16'h0002, 32'h0);
    cfg_check(16'h0003);
    for (int k = 0; k < 48; k++) corr_read((k * 11 + k / 8) % 512, 0);

    // the sweep goes on from where it stopped
    quiet_write(16'h0002, 32'h1);
    wait_smp(200);
    corr_burst(600);
    for (int k = 0; k < 8; k++) corr_read(k * 64 + 7, 1);

    // stop while the snapshots are valid, start again while they are not
    corr_quiet();
    cfg_write(16'h0002, 32'h0);
    wait_smp(300);
    quiet_write(16'h0002, 32'h1);
    wait_smp(400);
    for (int k = 0; k < 12; k++) corr_read(k * 40 + 64, 1);
    quiet_on();
    cfg_write(16'h0002, 32'h3);
    poll_clear();
    quiet_off();
    wait_smp(600);
    for (int k = 0; k < 6; k++) corr_read(k * 85 + 2, 1);

    // a clear meets reads and a second clear, with the engine stopped
    quiet_write(16'h0002, 32'h0);
    wait_smp(40);
    for (int k = 0; k < 4; k++) corr_value(k * 129 + 5, old_value[k]);
    cfg_write(16'h0002, 32'h2);
    for (int k = 0; k < 4; k++) begin
      corr_value(k * 129 + 5, value);
      if (value !== 64'h0 && value !== old_value[k])
        fail_now($sformatf("accumulator %0d reads 0x%016h during the clear, neither 0 nor 0x%016h", k * 129 + 5,
                           value, old_value[k]));
    end
    cfg_write(16'h0002, 32'h2);
    poll_clear();
    for (int k = 0; k < 4; k++) corr_read(k * 129 + 5, 0);

    // rst_n stops a clear, which leaves the addresses that it has not reached. The clear's
    // exact start is not known, so the reads keep away from where it stopped.
    quiet_write(16'h0002, 32'h1);
    wait_smp(100);
    corr_burst(700);
    quiet_write(16'h0002, 32'h0);
    cfg_write(16'h0002, 32'h2);
    wait_smp(160);
    pulse_rst_n(72);
    wait_smp(150);
    cfg_check(16'h0002);
    for (int k = 0; k < 8; k++) begin
      index = (k / 2) * 128 + ((k % 2 == 0) ? 3 + k : 120 + k);
      cfg_check(16'h4000 + 16'(2 * index));
      cfg_check(16'h4001 + 16'(2 * index));
    end
    quiet_write(16'h0002, 32'h2);
    poll_clear();
    wait_released();

    // one estimator, so that the loop bound is checked in this run too
    quiet_write(16'h0002, 32'h0);
    program_lane(4, 32'h0c0c_0a0a, 32'h0a0a_0a0a, 8'hfe);
    wait_smp(200);
    cfg_check(lane_reg(4, 16));
  endtask

  // GAPS IN ADC_VALID
  task automatic gap(int rows);
    @(negedge clk_smp);
    gap_left = rows;
    wait_smp(rows + 40);
  endtask

  task automatic test_gaps();
    power_up(72, 4);
    wait_released();
    adapt_all(8'h00);
    for (int k = 0; k < 8; k++) begin
      wait_smp(k);
      gap(1);
    end
    gap(2);
    gap(3);
    gap(5);
    gap(17);
    for (int k = 0; k < 12; k++) begin
      wait_smp(k % 3);
      gap(1 + k % 2);
    end
    for (int k = 0; k < 6; k++) cfg_check(lane_reg(k, 16 + k));

    // the first rows after a reset, with adc_valid low across the release
    @(negedge clk_smp);
    gen_valid = 0;
    pulse_rst_n(8);
    wait_smp(150);
    gen_valid = 1;
    wait_smp(3);
    gap(1);
    adapt_all(8'h00);
    wait_smp(300);
    for (int k = 0; k < 8; k++) cfg_check(lane_reg(k, 16 + 7 - k));
  endtask

  // RST_N IN EVERY PHASE OF A TRANSFER
  // A write acknowledged before the drain ends took place before the register reset and reads
  // back as the reset value. One acknowledged later took place after the reset.
  task automatic test_reset_smp();
    bit [15:0] target;
    bit [31:0] value;
    bit [31:0] reset_value;
    logic [31:0] rdata;
    bit known;
    real fall_time;
    real write_ack;
    int after_reset;
    int writes;
    power_up(72, 4);
    wait_released();
    adapt_all(8'h00);
    after_reset = 0;
    writes = 0;

    // rst_n falls in each clk_smp cycle from the request of a write to its release
    for (int d = 0; d < 60; d++) begin
      target = (d % 2 == 0) ? 16'h0004 : lane_reg(d % 8, 4);
      reset_value = (d % 2 == 0) ? 32'h0 : 32'h0040_0000;
      value = 32'h0123_4567 + 32'(d);
      fork
        cfg_write(target, value);
        begin
          @(negedge clk_cfg);
          wait_smp(d + 1);
          fall_time = $realtime + 1.5 * period;
          pulse_rst_n((d % 6 == 0) ? 72 : 8 + d % 5);
        end
      join
      writes++;
      write_ack = last_ack_time;
      wait_released();
      cfg_read(target, rdata, known);
      if (!known) fail_now($sformatf("read of 0x%04h not predicted", target));
      if (write_ack < fall_time + 60.0 * period && rdata !== reset_value)
        fail_now($sformatf("write to 0x%04h acknowledged before the drain ended reads 0x%08h after reset", target,
                           rdata));
      if (write_ack > fall_time + 72.0 * period && rdata !== value)
        fail_now($sformatf("write to 0x%04h acknowledged %0.0f cycles after rst_n fell reads 0x%08h after reset",
                           target, (write_ack - fall_time) / period, rdata));
      if (write_ack > fall_time) after_reset++;
      if (d % 12 == 5) adapt_all(8'h0f);

      // an access in the first cycle after rst_n rises, after a pulse of the minimum length or shorter
      if (d % 9 == 0) begin
        pulse_rst_n((d % 18 == 0) ? 72 : 8);
        request_now = 1;
        cfg_check(lane_reg(d % 8, 16 + C_GAIN_I));
        wait_released();
      end
    end
    $display("%0d of %0d writes met rst_n before their cfg_ack", after_reset, writes);

    // a low-half log read meets the reset in each clk_q cycle of its transfer
    for (int d = 0; d < 48; d += 2) begin
      fork
        cfg_read(lane_reg((d / 2) % 8, 16'h200 + 2 * d), rdata, known);
        begin
          @(negedge clk_cfg);
          wait_smp(d + 1);
          pulse_rst_n(8 + d % 5);
        end
      join
      wait_released();
      cfg_expect(lane_reg((d / 2) % 8, 6), 32'h0);
      cfg_check(lane_reg((d / 2) % 8, 0));
    end
    adapt_all(8'h00);
    wait_smp(200);
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l));
  endtask

  // RST_CFG_N IN EVERY CYCLE OF A TRANSFER
  // Every other cut keeps the request up across the reset, so that the bridge meets it on the
  // first edge that samples rst_cfg_n high. After the other cuts a new request starts on that edge.
  task automatic test_reset_cfg();
    bit [15:0] target;
    bit [31:0] value;
    logic [31:0] rdata;
    bit known;
    power_up(72, 4);
    wait_released();
    adapt_all(8'h03);
    cfg_write(16'h0004, 32'h5a5a_5a5a);
    for (int d = 0; d < 16; d++) begin
      case (d % 4)
        0: target = 16'h0004;
        1: target = lane_reg(d % 8, 2);
        2: target = lane_reg(d % 8, 4);
        default: target = lane_reg(d % 8, 16 + C_IQ_GAIN);
      endcase
      value = (d % 2 == 0) ? 32'ha5a5_a5a5 ^ 32'(d) : 32'h1a5a_5a5a ^ 32'(d << 8);
      keep_request = d % 2;
      fork
        cfg_write(target, value);
        begin
          @(negedge clk_cfg);
          repeat (d) @(negedge clk_cfg);
          pulse_rst_cfg_n(4);
          if (!keep_request) begin
            request_now = 1;
            cfg_check(lane_reg((d + 1) % 8, 4));
          end
        end
      join
      keep_request = 0;
      cfg_check(target);
      cfg_check(16'h0004);
      cfg_check(lane_reg((d + 3) % 8, 2));
      cfg_check(lane_reg((d + 5) % 8, 4));
    end

    // log reads, which can wait for the SRAM port, cut in each cycle while every lane logs
    log_since = sb.latest_release();
    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0000);
    for (int d = 0; d < 16; d++) begin
      keep_request = d % 2;
      fork
        cfg_read(lane_reg(d % 8, 16'h200 + 2 * (d * 13 % 256)), rdata, known);
        begin
          @(negedge clk_cfg);
          repeat (d) @(negedge clk_cfg);
          pulse_rst_cfg_n(4);
        end
      join
      keep_request = 0;
      log_word(d % 8, (d * 13 + 5) % 256, 0);
    end
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l % 2));
  endtask

  // BOTH RESETS
  // Both fall in each clk_cfg cycle of a write, at the minimum lengths or with a shorter rst_n,
  // and a request starts on the edge that ends the later one.
  task automatic test_reset_both();
    power_up(72, 4);
    wait_released();
    adapt_all(8'h00);
    for (int d = 0; d < 16; d++) begin
      fork
        cfg_write(lane_reg(d % 8, 3), 32'h0909_0909);
        begin
          @(negedge clk_cfg);
          repeat (d) @(negedge clk_cfg);
          fork
            pulse_rst_n((d % 4 == 3) ? 72 : 8);
            pulse_rst_cfg_n(4);
          join
          request_now = 1;
          cfg_check(lane_reg(d % 8, 3));
        end
      join
      wait_released();
      cfg_check(lane_reg((d + 1) % 8, 16 + C_GAIN_Q));
      if (d % 4 == 0) adapt_all(8'h00);
      wait_smp(100 + 10 * (d % 8));
    end
    fork
      pulse_rst_n(72);
      pulse_rst_cfg_n(4);
    join
    request_now = 1;
    cfg_check(16'h0000);
    wait_released();
    adapt_all(8'h00);
    wait_smp(200);
    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + C_OFF_I));
  endtask

  // SKEW ESTIMATORS SETTLE ON LANE 0
  task automatic test_skew();
    int setting;
    logic [31:0] value;
    bit known;
    real spread;
    real worst;
    real uncorrected;
    gen_mode = GEN_TONE;
    tone_freq[0] = 2.0 * 3.14159265 * 0.0721;
    tone_freq[1] = 2.0 * 3.14159265 * 0.2313;
    tone_amp[0] = 900.0;
    tone_amp[1] = 600.0;
    for (int l = 0; l < LANES; l++) begin
      skew_i[l] = 0.02 * ((l * 5) % 7 - 3);
      skew_q[l] = 0.015 * ((l * 3) % 5 - 2);
    end
    if ($value$plusargs("skew_mu=%d", setting)) skew_mu = 8'(setting);
    power_up(72, 4);
    wait_released();

    // sampling times before correction
    phase_clear();
    phase_on = 1;
    wait_smp(2048);
    phase_on = 0;
    worst = 0.0;
    for (int c = 0; c < 2; c++)
      for (int l = 1; l < LANES; l++) begin
        spread = phase_offset(c, l) - ((c == 0) ? skew_i[l] - skew_i[0] : skew_q[l] - skew_q[0]);
        if (verbose) $display("lane %0d %s sampling time %0.4f against lane 0, %0.4f injected", l, c ? "Q" : "I",
                              phase_offset(c, l), (c == 0) ? skew_i[l] - skew_i[0] : skew_q[l] - skew_q[0]);
        if (spread < 0.0) spread = -spread;
        if (spread > worst) worst = spread;
      end
    $display("uncorrected sampling times within %0.4f sample periods of the injected skew", worst);
    if (worst > 0.01) fail_now("the output timing does not show the injected skew");
    uncorrected = 0.0;
    for (int l = 1; l < LANES; l++) begin
      if (skew_i[l] - skew_i[0] > uncorrected) uncorrected = skew_i[l] - skew_i[0];
      if (skew_i[0] - skew_i[l] > uncorrected) uncorrected = skew_i[0] - skew_i[l];
    end

    for (int l = 0; l < LANES; l++) program_lane(l, 32'h1010_1010, {16'h1010, skew_mu, skew_mu}, 8'hcf);
    wait_smp(skew_cycles);
    phase_clear();
    phase_on = 1;
    wait_smp(2048);
    phase_on = 0;
    worst = 0.0;
    for (int c = 0; c < 2; c++)
      for (int l = 0; l < LANES; l++) begin
        cfg_read(lane_reg(l, 16 + C_SKEW_I + c), value, known);
        spread = phase_offset(c, l);
        $display("lane %0d SKEW_%s %0d, sampling time %0.4f against lane 0", l, c ? "Q" : "I", $signed(value), spread);
        if (l == 0 && value != 0) fail_now("lane 0 skew estimator adapted");
        if (spread < 0.0) spread = -spread;
        if (spread > worst) worst = spread;
      end
    $display("corrected sampling times within %0.4f sample periods of lane 0", worst);
    if (worst > 0.75 * uncorrected)
      fail_now($sformatf("skew estimators moved the sampling times only to %0.4f from %0.4f", worst, uncorrected));
    if (skew_cycles >= 50000 && worst > skew_tolerance)
      fail_now($sformatf("skew estimators leave %0.4f sample periods, limit %0.4f", worst, skew_tolerance));
  endtask

  // RANDOM MIX
  task automatic test_mixed();
    int action;
    int l;
    gen_amp = 1500;
    power_up(72, 4);
    wait_released();
    for (int k = 0; k < 60; k++) begin
      action = $urandom_range(9);
      l = $urandom_range(LANES - 1);
      case (action)
        0: quiet_write(lane_reg(l, 1), $urandom_range(255));
        1: quiet_write(lane_reg(l, 2 + $urandom_range(1)), $urandom() & 32'h0f0f_0f0f | 32'h0202_0202);
        2: quiet_write(lane_reg(l, 4), $urandom());
        3: quiet_write(lane_reg(l, 16 + $urandom_range(7)), $urandom());
        4: cfg_check(lane_reg(l, 16 + $urandom_range(7)));
        5: gap($urandom_range(4));
        6: begin
          gen_amp = 200 + $urandom_range(1800);
          wait_smp($urandom_range(200));
        end
        7: cfg_check(lane_reg(l, $urandom_range(5)));
        8: if (k % 20 == 8) begin
          pulse_rst_n(8 + $urandom_range(30));
          wait_released();
        end
        default: begin
          cfg_write(16'h0004, $urandom());
          cfg_check(16'h0004);
        end
      endcase
    end
    adapt_all(8'h00);
    wait_smp(300);
    for (int k = 0; k < LANES; k++) cfg_check(lane_reg(k, 16 + k));
  endtask

endmodule
