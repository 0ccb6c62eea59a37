diff -ruN a/tb/dfe_scoreboard.sv b/tb/dfe_scoreboard.sv
--- a/tb/dfe_scoreboard.sv
+++ b/tb/dfe_scoreboard.sv
@@ -5,7 +5,7 @@
 
   localparam int  HYP_LIMIT = 400;
   localparam int  RELEASE_WINDOW = 400;     // clk_smp cycles allowed from rst_n rising to reset_done
-  localparam real GRACE_NS = 40.0;          // clk_q half may still finish an access cut by rst_cfg_n
+  localparam int  GRACE_Q = 10;             // clk_q cycles in which the clk_q half may still finish an access cut by rst_cfg_n
 
   class dfe_scoreboard;
 
@@ -14,6 +14,8 @@
     // contradicts it removes it. An empty set is a mismatch.
     dfe_model  hyp [$];
     real       period;
+    real       cfg_period;
+    real       grace;
     longint    t_now;
     bit        failed;
     int        fail_count;
@@ -48,9 +50,11 @@
     bit [127:0] hist_vec [LANES][$];
     bit [127:0] last_set [LANES][$];
 
-    function new(real clock_period, bit corr);
+    function new(real clock_period, real cfg_clock_period, bit corr);
       dfe_model first;
       period = clock_period;
+      cfg_period = cfg_clock_period;
+      grace = GRACE_Q * 4.0 * period;
       track_corr = corr;
       first = new();
       first.track_corr = corr;
@@ -120,7 +124,7 @@
       end
 
       if (acc_open) fork_access(t);
-      if (acc_cut && edge_time(t) > acc_cut_time + GRACE_NS) access_close();
+      if (acc_cut && edge_time(t) > acc_cut_time + grace) access_close();
 
       if (judge) compare(out_valid, out_data);
       if (hyp.size() > 1 && (t % 8 == 0 || hyp.size() > 24)) merge();
@@ -201,7 +205,7 @@
       acc_addr = addr;
       acc_wdata = wdata;
       acc_sampled = sampled_time;
-      acc_min_time = sampled_time + 4.0;
+      acc_min_time = sampled_time + 4.0 * period;
       foreach (hyp[h]) hyp[h].access_start(wr, addr, wdata);
     endfunction
 
@@ -214,7 +218,7 @@
       dfe_model added [$];
       bit edge_ok;
       if (edge_time(t) < acc_min_time) return;
-      if (acc_cut && edge_time(t) > acc_cut_time + GRACE_NS) return;
+      if (acc_cut && edge_time(t) > acc_cut_time + grace) return;
       foreach (hyp[h]) begin
         if (hyp[h].access != ACCESS_PENDING || hyp[h].in_reset || t <= hyp[h].r_edge) continue;
         edge_ok = config_write() ? hyp[h].h_edge(t) : hyp[h].q_edge(t);
@@ -236,7 +240,7 @@
       found = 0;
       foreach (hyp[h]) begin
         if (hyp[h].access != ACCESS_DONE) continue;
-        if (edge_time(hyp[h].cfg_edge) > ack_time - 5.0) continue;
+        if (edge_time(hyp[h].cfg_edge) > ack_time - cfg_period) continue;
         found = 1;
         if (!acc_wr && hyp[h].cfg_rknown && rdata !== hyp[h].cfg_rdata) continue;
         if (!hyp[h].cfg_rknown) known = 0;
@@ -253,15 +257,15 @@
       end
       if (verbose && keep.size() > 0) begin
         $write("cfg_ack of %s 0x%04h 0x%08h: possible at", acc_wr ? "write" : "read", acc_addr, rdata);
-        foreach (keep[h]) $write(" %0.1f-%0.1f", edge_time(keep[h].cfg_edge) - acc_min_time + 4.0,
-                                 edge_time(keep[h].cfg_edge_last) - acc_min_time + 4.0);
+        foreach (keep[h]) $write(" %0.1f-%0.1f", edge_time(keep[h].cfg_edge) - acc_sampled,
+                                 edge_time(keep[h].cfg_edge_last) - acc_sampled);
         $display(" ns after the request");
       end
       if (keep.size() > 0) hyp = keep;
       read_waited();
       if (keep.size() == 1 && !acc_cut && keep[0].cfg_edge == keep[0].cfg_edge_last) begin
-        if (edge_time(keep[0].cfg_edge) - acc_min_time + 4.0 < apply_min) apply_min = edge_time(keep[0].cfg_edge) - acc_min_time + 4.0;
-        if (edge_time(keep[0].cfg_edge) - acc_min_time + 4.0 > apply_max) apply_max = edge_time(keep[0].cfg_edge) - acc_min_time + 4.0;
+        if (edge_time(keep[0].cfg_edge) - acc_sampled < apply_min) apply_min = edge_time(keep[0].cfg_edge) - acc_sampled;
+        if (edge_time(keep[0].cfg_edge) - acc_sampled > apply_max) apply_max = edge_time(keep[0].cfg_edge) - acc_sampled;
         if (ack_time - edge_time(keep[0].cfg_edge) < apply_to_ack_min) apply_to_ack_min = ack_time - edge_time(keep[0].cfg_edge);
       end
       acc_open = 0;
diff -ruN a/tb/panaca_dfe_tb.sv b/tb/panaca_dfe_tb.sv
--- a/tb/panaca_dfe_tb.sv
+++ b/tb/panaca_dfe_tb.sv
@@ -16,6 +16,7 @@
   int      seed;
   real     period;
   real     cfg_period;
+  real     q_period;
   real     watchdog_ns;
 
   // DUT PORTS
@@ -57,6 +58,7 @@
   longint       row_driven;
   longint       row_of_edge [64];      // generator row sampled on each edge
   longint       edge_count;
+  bit           smp_started = 0;    // first rising edge of clk_smp seen
   bit           s_rst_low;
   bit           s_valid;
   logic [191:0] s_data;
@@ -124,13 +126,15 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
     if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 5.0;
+    q_period = 4.0 * period;
+    derive_bounds();
     case (test_name)
-      "monitor": watchdog_ns = 150000.0;
-      "gaps": watchdog_ns = 100000.0;
-      default: watchdog_ns = 60000.0;
+      "monitor": watchdog_ns = run_limit(150000, 30000);
+      "gaps": watchdog_ns = run_limit(100000, 20000);
+      default: watchdog_ns = run_limit(60000, 12000);
     endcase
     if ($value$plusargs("skew_cycles=%d", skew_cycles)) watchdog_ns += skew_cycles * period;
-    sb = new(period, test_name == "corr" || test_name == "registers");
+    sb = new(period, cfg_period, test_name == "corr" || test_name == "registers");
     verbose = $test$plusargs("verbose");
     sb.verbose = verbose;
     clk_smp = 0;
@@ -149,6 +153,32 @@
     forever #5.0 scan_clk = ~scan_clk;
   end
 
+  // CLOCK EDGES AGAINST THE SCOREBOARD
+  // The scoreboard and the response checks compute edge times from the periods, while the
+  // simulator rounds each half period to 1 ps. A period whose half is not a whole picosecond
+  // drifts from those times by 1 ps an edge, so the run stops at the first edge that is off.
+  localparam real EDGE_TOLERANCE = 0.00025;
+  longint cfg_rises = 0;
+
+  always @(posedge clk_smp) begin
+    if ($realtime - sb.edge_time(edge_count) > EDGE_TOLERANCE
+        || sb.edge_time(edge_count) - $realtime > EDGE_TOLERANCE) begin
+      sb.fail($sformatf("clk_smp edge %0d at %0.4f ns, the scoreboard places it at %0.4f ns: half of %0.4f ns is not a whole picosecond",
+                        edge_count, $realtime, sb.edge_time(edge_count), period));
+      finish_run();
+    end
+  end
+
+  always @(posedge clk_cfg) begin
+    if ($realtime - cfg_edge_time(cfg_rises) > EDGE_TOLERANCE
+        || cfg_edge_time(cfg_rises) - $realtime > EDGE_TOLERANCE) begin
+      sb.fail($sformatf("clk_cfg edge %0d at %0.4f ns, the bench places it at %0.4f ns: half of %0.4f ns is not a whole picosecond",
+                        cfg_rises, $realtime, cfg_edge_time(cfg_rises), cfg_period));
+      finish_run();
+    end
+    cfg_rises++;
+  end
+
   assign scan_mode = 1'b0;
   assign scan_en = 1'b0;
   assign scan_in = 16'h0000;
@@ -218,6 +248,7 @@
 
 
   always @(posedge clk_smp) begin
+    smp_started = 1;
     s_rst_low = !rst_n;
     s_valid = adc_valid;
     s_data = adc_data;
@@ -260,7 +291,9 @@
     return (own - reference) / tone_freq[0];
   endfunction
 
-  always @(negedge clk_smp) begin
+  // The step of clk_smp to 0 at time 0 is a falling edge to a four-state simulator, and to any
+  // simulator that starts the bench from ones, so edges count from the first rising edge.
+  always @(negedge clk_smp) if (smp_started) begin
     if (edge_count >= 24) judge = 1;
     sb.clock_edge(edge_count, s_rst_low, s_valid, s_data, out_valid, out_data, judge);
     if (judge && out_valid === 1'b1) valid_rows++;
@@ -327,24 +360,69 @@
   // RESPONSE TIMES
   // Counted as the interface notes define them, in clk_cfg periods from the edge that takes the
   // request to the edge that raises cfg_ack. An accumulator read that waits for the engine's
-  // write, and a log read while the lane logs, may take one edge more than their class. After a
-  // reset the request is taken at the latest on the edge given for that reset.
+  // write, and a log read while the lane logs, may take one clk_q cycle more than their class.
+  // After a reset the request is taken at the latest on the edge given for that reset.
   localparam int TOP_ACCESS = 0;
   localparam int ACC_LOW = 1;
   localparam int LANE_ACCESS = 2;
   localparam int LOG_LOW = 3;
   string class_name [4] = '{"top", "accumulator low-half", "lane", "log low-half"};
-  int    class_bound [4] = '{6, 7, 7, 9};
-  int    release_bound = 4;
+  int    class_q [4] = '{4, 6, 6, 8};   // clk_q edge that raises the acknowledge level
+  int    class_bound [4];
+  int    class_late [4];
+  int    release_bound;
   int    idle_wait = 8;                 // earliest edge that takes a request after rst_cfg_n
-  int    shortest_access = 5;
-  int    taken_after_cfg = 14;          // request present when rst_cfg_n rises
+  int    shortest_access;
+  int    taken_after_cfg;               // request present when rst_cfg_n rises
   int    taken_after_done = 4;          // request held across rst_n, from reset_done rising
   int    taken_after_both = 11;         // the same after both resets
+  int    write_sweep;                   // clk_smp cycles from the request of a write to its release
+  int    log_sweep;
+  int    monitor_sweep;
   int    worst_after_cfg;
   int    worst_after_done;
   int    held_accesses;
 
+  // Last clk_cfg edge that can raise cfg_ack when the acknowledge level rises on clk_q edge k
+  // after the edge that takes the request: the level comes at most k clk_q periods later, and
+  // cfg_ack follows on the third clk_cfg edge after it.
+  function automatic int ack_edge(int k);
+    return int'($ceil(k * q_period / cfg_period)) + 2;
+  endfunction
+
+  // clk_smp cycles that cover the given number of clk_cfg periods
+  function automatic int smp_span(int cfg_edges);
+    return int'($ceil(cfg_edges * cfg_period / period - 1.0e-6));
+  endfunction
+
+  function automatic void derive_bounds();
+    foreach (class_q[c]) begin
+      class_bound[c] = ack_edge(class_q[c]);
+      class_late[c] = ack_edge(class_q[c] + 1);
+    end
+
+    // The acknowledge level falls on the third clk_q edge after the edge that raised cfg_ack, one
+    // edge before the first that samples cfg_req low.
+    release_bound = ack_edge(3) - 1;
+
+    // A top access whose first clk_q edge follows the taking edge at once
+    shortest_access = int'($floor((class_q[TOP_ACCESS] - 1) * q_period / cfg_period)) + 3;
+
+    // An access cut by rst_cfg_n drops its acknowledge level by clk_q edge 10 after it was taken,
+    // at least five edges before the first that samples rst_cfg_n high. The bridge then counts
+    // its idle wait from the edge that sees the level low.
+    taken_after_cfg = int'($floor(10.0 * q_period / cfg_period)) + idle_wait - 2;
+
+    write_sweep = smp_span(class_bound[LANE_ACCESS] + release_bound + 1);
+    log_sweep = smp_span(class_late[LOG_LOW]);
+    monitor_sweep = smp_span(class_bound[LANE_ACCESS] + release_bound) + 1;
+  endfunction
+
+  // The watchdog allows a run its clk_smp cycles or its clk_cfg cycles, whichever take longer.
+  function automatic real run_limit(int smp_cycles, int cfg_cycles);
+    return (smp_cycles * period > cfg_cycles * cfg_period) ? smp_cycles * period : cfg_cycles * cfg_period;
+  endfunction
+
   function automatic int response_class(bit wr, bit [15:0] addr);
     if (addr[15:13] == 3'b100) return (!wr && addr[9] && !addr[0]) ? LOG_LOW : LANE_ACCESS;
     if (addr[15:10] == 6'b010000 && !wr && !addr[0]) return ACC_LOW;
@@ -355,10 +433,15 @@
     return int'((to - from) / cfg_period);
   endfunction
 
+  // rising edge n of clk_cfg, counted from 0
+  function automatic real cfg_edge_time(longint n);
+    return cfg_offset + cfg_period / 2.0 + cfg_period * n;
+  endfunction
+
   // first rising edge of clk_cfg after time t
   function automatic real next_cfg_edge(real t);
     real first;
-    first = cfg_offset + cfg_period / 2.0;
+    first = cfg_edge_time(0);
     if (t < first) return first;
     return first + cfg_period * ($floor((t - first) / cfg_period + 1.0e-6) + 1.0);
   endfunction
@@ -379,8 +462,8 @@
     bit held;
     kind = response_class(wr, addr);
     bound = class_bound[kind];
-    if (kind == ACC_LOW && sb.acc_waited) bound++;
-    if (kind == LOG_LOW && !log_frozen[addr[12:10]]) bound++;
+    if (kind == ACC_LOW && sb.acc_waited) bound = class_late[kind];
+    if (kind == LOG_LOW && !log_frozen[addr[12:10]]) bound = class_late[kind];
     cycles = cfg_periods(from, ack_time);
     limit = from + bound * cfg_period;
     held = 0;
@@ -671,7 +754,7 @@
              accesses, cfg_worst, cfg_fall_worst, release_bound);
     foreach (class_worst[c])
       $display("longest cfg_ack of a %s access %0d clk_cfg edges, bound %0d%s", class_name[c], class_worst[c],
-               class_bound[c], (c == ACC_LOW || c == LOG_LOW) ? " or one more" : "");
+               class_bound[c], (c == ACC_LOW || c == LOG_LOW) ? $sformatf(" or %0d", class_late[c]) : "");
     $display("%0d accesses met a reset, longest %0d clk_cfg edges after rst_cfg_n rose, %0d after reset_done rose",
              held_accesses, worst_after_cfg, worst_after_done);
     $display("timing hypotheses at most %0d, reset_done %0d cycles after rst_n rose", sb.max_hyps, sb.release_delay);
@@ -700,7 +783,10 @@
   initial begin
     #(0.1);
     void'($urandom(seed));
-    $display("test %s seed %0d clk_smp %0.3f ns", test_name, seed, period);
+    $display("test %s seed %0d clk_smp %0.3f ns clk_cfg %0.3f ns", test_name, seed, period, cfg_period);
+    $display("bounds in clk_cfg edges: top %0d, accumulator %0d or %0d, lane %0d, log %0d or %0d, release %0d, shortest %0d, after rst_cfg_n %0d",
+             class_bound[TOP_ACCESS], class_bound[ACC_LOW], class_late[ACC_LOW], class_bound[LANE_ACCESS],
+             class_bound[LOG_LOW], class_late[LOG_LOW], release_bound, shortest_access, taken_after_cfg);
     case (test_name)
       "workload": test_workload();
       "registers": test_registers();
@@ -754,7 +840,8 @@
     gsps = 8.0 * (valid_rows - start_rows) / ((edge_count - start_edge) * period);
     $display("FIGURE throughput_gsps %0.3f", gsps);
     $display("FIGURE cycles %0d", edge_count);
-    if (gsps < 8.0) sb.fail($sformatf("throughput %0.3f complex samples per ns, goal 8.0", gsps));
+    if (valid_rows - start_rows < edge_count - start_edge)
+      sb.fail($sformatf("throughput %0.3f complex samples per ns, goal %0.3f (8 a clk_smp cycle)", gsps, 8.0 / period));
     for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l));
 
     // full-scale rows on the adapted coefficients, then the monitor of every lane
@@ -1018,7 +1105,7 @@
     for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0001);
     for (int l = 0; l < LANES; l++)
       for (int w = 0; w < 4; w++) log_word(l, (l * 29 + w * 67) % 256, 0);
-    $display("longest log-window read %0d clk_cfg edges, bound %0d", log_worst, class_bound[LOG_LOW] + 1);
+    $display("longest log-window read %0d clk_cfg edges, bound %0d", log_worst, class_late[LOG_LOW]);
   endtask
 
   // both words of one snapshot come from one coefficient set
@@ -1306,7 +1393,7 @@
     writes = 0;
 
     // rst_n falls in each clk_smp cycle from the request of a write to its release
-    for (int d = 0; d < 60; d++) begin
+    for (int d = 0; d < write_sweep; d++) begin
       target = (d % 2 == 0) ? 16'h0004 : lane_reg(d % 8, 4);
       reset_value = (d % 2 == 0) ? 32'h0 : 32'h0040_0000;
       if (d % 4 == 3) begin
@@ -1348,7 +1435,7 @@
     $display("%0d of %0d writes met rst_n before their cfg_ack", after_reset, writes);
 
     // a low-half log read meets the reset in each clk_q cycle of its transfer
-    for (int d = 0; d < 48; d += 2) begin
+    for (int d = 0; d < log_sweep; d += 2) begin
       fork
         cfg_read(lane_reg((d / 2) % 8, 16'h200 + 2 * d), rdata, known);
         begin
@@ -1368,6 +1455,27 @@
 
   bit [3:0] cut_mask [LANES] = '{4'h0, 4'h1, 4'h2, 4'h9, 4'h4, 4'h8, 4'h6, 4'hc};   // lane 3 counts offset clips
 
+  // A cut MU_A or PREF write, or a cut COEF write, to a lane that adapts leaves timings that differ
+  // only in the low accumulator bits of GAIN_I and GAIN_Q, or of the written coefficient. No port
+  // shows those bits and no later row removes them, so they would multiply with every later cut
+  // past the scoreboard's limit. In a quiet stretch the lane is frozen, each such coefficient is
+  // written back with the value that it reads, which gives every timing the same accumulator, and
+  // the lane adapts again.
+  task automatic settle_lane(int l, bit [7:0] coefs);
+    logic [31:0] rdata;
+    bit known;
+    quiet_on();
+    cfg_write(lane_reg(l, 1), 32'hff);
+    for (int j = 0; j < COEFS; j++) begin
+      if (!coefs[j]) continue;
+      cfg_read(lane_reg(l, 16 + j), rdata, known);
+      if (!known) fail_now($sformatf("COEF_%0d of lane %0d not predicted", j, l));
+      cfg_write(lane_reg(l, 16 + j), rdata);
+    end
+    cfg_write(lane_reg(l, 1), 32'h03);
+    quiet_off();
+  endtask
+
   // RST_CFG_N IN EVERY CYCLE OF A TRANSFER
   // Every other cut keeps the request up across the reset, so that the bridge meets it on the
   // first edge that samples rst_cfg_n high. After the other cuts a new request starts on that edge.
@@ -1414,8 +1522,12 @@
       cfg_check(16'h0004);
       cfg_check(lane_reg((d + 3) % 8, 2));
       cfg_check(lane_reg((d + 5) % 8, 4));
+      if (d % 4 == 1 || d % 4 == 2) settle_lane(d % 8, 8'h0c);
+      if (d % 4 == 3) settle_lane(d % 8, 8'h40);
     end
 
+    if (!sb.settled()) fail_now($sformatf("%0d timings left after the cuts of adapting lanes", sb.hyp.size()));
+
     // log reads, which can wait for the SRAM port, cut in each cycle while every lane logs
     log_since = sb.latest_release();
     for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0000);
@@ -1678,7 +1790,7 @@
     bit [31:0] after;
     int late;
     late = 0;
-    for (int d = 0; d < 56; d++) begin
+    for (int d = 0; d < monitor_sweep; d++) begin
       target = (d / 2) % LANES;
       load = (d % 2 == 0);
       value = load ? 32'hc000_0000 + 32'(d) : ((d % 4 == 1) ? 32'h0000_0001 : 32'hffff_ffff);
@@ -1698,7 +1810,7 @@
         cfg_check_value(lane_reg(0, SAT_FLAGS), 32'h0);
       end
     end
-    $display("%0d of 56 monitor writes met rst_n before their cfg_ack", late);
+    $display("%0d of %0d monitor writes met rst_n before their cfg_ack", late, monitor_sweep);
 
     // SAT_COUNT loads requested during the drain, the hold and the release are performed once
     // reset_done has risen, so the first clk_smp edges after the lane's reset see the load
@@ -1736,7 +1848,7 @@
     int early;
     bit known;
     early = 0;
-    for (int d = 0; d < 56; d++) begin
+    for (int d = 0; d < monitor_sweep; d++) begin
       target = (d % 3 == 0) ? 0 : d % LANES;
       flags = (d % 2 == 1);
       monitor_clip_on(target);
@@ -1751,7 +1863,7 @@
                            target, rdata));
       wait_released();
     end
-    $display("%0d of 56 monitor reads were acknowledged before the drain ended", early);
+    $display("%0d of %0d monitor reads were acknowledged before the drain ended", early, monitor_sweep);
 
     // reads requested during the drain, the hold and the release wait for reset_done
     for (int k = 0; k < 12; k++) begin
@@ -2242,7 +2354,7 @@
     bit [3:0] after;
     int late;
     late = 0;
-    for (int d = 0; d < 56; d++) begin
+    for (int d = 0; d < monitor_sweep; d++) begin
       target = (d * 3) % LANES;
       value = 32'hffff_fff0 | 32'(d % 15);
       monitor_meets_reset(1, target, SAT_MASK, value, d + 1, rdata, fall_time, ack_time);
@@ -2258,7 +2370,7 @@
         monitor_check(target);
       end
     end
-    $display("%0d of 56 mask writes met rst_n before their cfg_ack", late);
+    $display("%0d of %0d mask writes met rst_n before their cfg_ack", late, monitor_sweep);
 
     // mask writes requested during the drain, the hold and the release load once reset_done rises
     for (int k = 0; k < 6; k++) begin
@@ -2299,6 +2411,8 @@
     bit [3:0] after;
     bit [CLIPPING_CYCLES-1:0] cycles_hit;
     int cycle;
+    int phase;
+    real fall_target;
     int late;
     int loaded;
     longint mark;
@@ -2314,7 +2428,14 @@
       cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h1);
       @(negedge clk_cfg);
       request_time = $realtime + 1.5 * cfg_period;
-      monitor_meets_reset(1, target, SAT_MASK, value, 5 * c + 2 + c % 4, rdata, fall_time, ack_time);
+
+      // rst_n is first sampled low (1 + c % 4) / 6 of the way into cycle c, or within one clk_smp
+      // period after that. The phase counts falling clk_smp edges after the falling clk_cfg edge
+      // that raises cfg_req.
+      fall_target = request_time + (c + (1 + c % 4) / 6.0) * cfg_period;
+      phase = int'($ceil((fall_target - 1.5 * period) / period - 1.0e-6))
+              - int'($floor((request_time - 0.5 * cfg_period) / period + 1.0e-6));
+      monitor_meets_reset(1, target, SAT_MASK, value, phase, rdata, fall_time, ack_time);
       wait_released();
       if (ack_time > fall_time) late++;
       cycle = int'($floor((fall_time - request_time) / cfg_period));
@@ -2373,7 +2494,7 @@
     real ack_time;
     int early;
     early = 0;
-    for (int d = 0; d < 28; d++) begin
+    for (int d = 0; d < monitor_sweep / 2; d++) begin
       target = (d * 5) % LANES;
       quiet_write(lane_reg(target, SAT_MASK), 32'h6);
       monitor_meets_reset(0, target, SAT_MASK, 32'h0, 2 * d + 1, rdata, fall_time, ack_time);
@@ -2386,7 +2507,7 @@
         fail_now($sformatf("SAT_MASK of lane %0d acknowledged after the drain reads 0x%08h", target, rdata));
       wait_released();
     end
-    $display("%0d of 28 mask reads were acknowledged before the drain ended", early);
+    $display("%0d of %0d mask reads were acknowledged before the drain ended", early, monitor_sweep / 2);
   endtask
 
 endmodule
