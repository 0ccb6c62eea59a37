diff -ruN a/tb/dfe_scoreboard.sv b/tb/dfe_scoreboard.sv
--- a/tb/dfe_scoreboard.sv
+++ b/tb/dfe_scoreboard.sv
@@ -75,10 +75,11 @@
       return period / 2.0 + period * t;
     endfunction
 
-    function void fail(string text);
+    // A test's own verdict is printed even after ten mismatches.
+    function void fail(string text, bit verdict = 0);
       failed = 1;
       fail_count++;
-      if (fail_count <= 10) $display("MISMATCH t=%0t edge %0d: %s", $realtime, t_now, text);
+      if (fail_count <= 10 || verdict) $display("MISMATCH t=%0t edge %0d: %s", $realtime, t_now, text);
     endfunction
 
     // ONE CLK_SMP EDGE
@@ -231,16 +232,30 @@
       foreach (added[h]) hyp.push_back(added[h]);
     endfunction
 
+    // A top register, an unmapped top address, or the ACC window but for a low-half read
+    function bit top_access();
+      return !acc_addr[15] && !(acc_addr[15:10] == 6'b010000 && !acc_wr && !acc_addr[0]);
+    endfunction
+
     // Returns 1 when the model knows the read value; unknown reads are left to the test.
+    // Every access takes effect at least one clk_cfg period before cfg_ack. A top access starts
+    // on a clk_q edge no later than the one on which the acknowledge level rises, and cfg_ack
+    // rises on the third clk_cfg edge after that level (interface notes, Response times), so
+    // the access starts more than two clk_cfg periods before cfg_ack. A hypothesis applies an
+    // access after the model's step of an edge, so that it reads the values held before the
+    // next clk_q edge, the one that starts the access. For a top access the hypothesis's edge
+    // therefore lies more than one clk_q and two clk_cfg periods before cfg_ack.
     function bit access_ack(real ack_time, logic [31:0] rdata);
       dfe_model keep [$];
       bit known;
       bit found;
+      real latest;
       known = 1;
       found = 0;
+      latest = top_access() ? ack_time - 2.0 * cfg_period - 4.0 * period : ack_time - cfg_period;
       foreach (hyp[h]) begin
         if (hyp[h].access != ACCESS_DONE) continue;
-        if (edge_time(hyp[h].cfg_edge) > ack_time - cfg_period) continue;
+        if (edge_time(hyp[h].cfg_edge) > latest + 0.001) continue;
         found = 1;
         if (!acc_wr && hyp[h].cfg_rknown && rdata !== hyp[h].cfg_rdata) continue;
         if (!hyp[h].cfg_rknown) known = 0;
@@ -383,6 +398,20 @@
       return hyp[0].pos;
     endfunction
 
+    // clk_smp edge on which the sweep under way ends, while the engine issues an address on each
+    // clk_q edge
+    function longint sweep_end_edge();
+      longint e;
+      e = t_now + 1;
+      while (!hyp[0].q_edge(e)) e++;
+      return e + 4 * (127 - hyp[0].pos);
+    endfunction
+
+    // CORR_SWEEPS as the engine holds it now
+    function bit [31:0] sweeps_now();
+      return hyp[0].sweeps;
+    endfunction
+
     function bit settled();
       return hyp.size() == 1;
     endfunction
diff -ruN a/tb/panaca_dfe_tb.sv b/tb/panaca_dfe_tb.sv
--- a/tb/panaca_dfe_tb.sv
+++ b/tb/panaca_dfe_tb.sv
@@ -71,6 +71,35 @@
   shortint      mon_q [LANES];
   real          phase_sin [2][LANES];
   real          phase_cos [2][LANES];
+  int           scene_tones;
+  real          scene_freq [3];        // cycles per full-rate sample
+  real          scene_phase [3];
+  real          scene_amp [3];
+  real          iq_gain_error;
+  real          iq_phase_error;        // radians
+  real          adc_offset_i [LANES];
+  real          adc_offset_q [LANES];
+  real          adc_gain_i [LANES];
+  real          adc_gain_q [LANES];
+  bit           fit_on;
+  real          fit_re;                // sum of z times the conjugate of the ideal sample
+  real          fit_im;
+  real          fit_power;             // sum of |z|^2
+  real          fit_ideal;             // sum of |s|^2
+  bit           lane_fit_on;
+  real          lane_dc [2][LANES];
+  real          lane_re [2][LANES][3];  // each lane's output against each tone
+  real          lane_im [2][LANES][3];
+  longint       lane_count;
+  longint       fit_count;
+  bit           rst_low_seen;
+  longint       rst_low_edge;          // first edge that sampled rst_n low
+  longint       rst_high_edge;         // first edge that sampled it high again
+  longint       pulse_edge = -1;       // edge that samples a one-edge rst_n pulse
+  bit           watch_rows;
+  longint       first_row_edge;        // edge after which out_valid first rose
+  longint       rows_lost;
+  longint       first_lost_edge;
 
   // REGISTER PORT STATE
   int           accesses;
@@ -131,6 +160,7 @@
     case (test_name)
       "monitor": watchdog_ns = run_limit(150000, 30000);
       "gaps": watchdog_ns = run_limit(100000, 20000);
+      "settle": watchdog_ns = run_limit(400000, 80000);
       default: watchdog_ns = run_limit(60000, 12000);
     endcase
     if ($value$plusargs("skew_cycles=%d", skew_cycles)) watchdog_ns += skew_cycles * period;
@@ -188,6 +218,7 @@
   localparam int GEN_TONE = 1;
   localparam int GEN_BLOCKS = 2;
   localparam int GEN_FIXED = 3;
+  localparam int GEN_SCENE = 4;
 
 
   // The design's assertions hold only once reset has acted, and a netlist
@@ -210,6 +241,13 @@
     block_sign = 1;
     burst = 0;
     valid_every = 0;
+    rst_low_seen = 1;
+    rst_low_edge = 0;
+    rst_high_edge = 0;
+    watch_rows = 0;
+    fit_on = 0;
+    lane_fit_on = 0;
+    scene_tones = 0;
     rst_n = 0;
     adc_valid = 1;
     adc_data = '0;
@@ -233,6 +271,10 @@
           row[24*l +: 12] = burst ? 12'(int'($urandom_range(2000)) - 1000) : 12'(block_i[l]);
           row[24*l+12 +: 12] = burst ? 12'(int'($urandom_range(2000)) - 1000) : 12'(block_q[l] * block_sign);
         end
+        GEN_SCENE: begin
+          row[24*l +: 12] = scene_sample(l, 0);
+          row[24*l+12 +: 12] = scene_sample(l, 1);
+        end
         GEN_FIXED: begin
           row[24*l +: 12] = 12'(mon_i[l]);
           row[24*l+12 +: 12] = 12'(mon_q[l]);
@@ -247,6 +289,24 @@
   endfunction
 
 
+  // One complex tone through sub-ADCs with their own offset, gain and sampling time, and the
+  // I/Q imbalance of the converter pair.
+  function automatic logic [11:0] scene_sample(int l, bit q);
+    real angle;
+    real value;
+    value = q ? adc_offset_q[l] : adc_offset_i[l];
+    for (int k = 0; k < scene_tones; k++) begin
+      angle = scene_angle(k, 8.0 * row_count + l + (q ? skew_q[l] : skew_i[l]));
+      if (q) value += adc_gain_q[l] * iq_gain_error * scene_amp[k] * $sin(angle + iq_phase_error);
+      else value += adc_gain_i[l] * scene_amp[k] * $cos(angle);
+    end
+    return 12'($rtoi($floor(value + 0.5)));
+  endfunction
+
+  function automatic real scene_angle(int k, real m);
+    return 2.0 * 3.14159265358979 * scene_freq[k] * m + scene_phase[k];
+  endfunction
+
   always @(posedge clk_smp) begin
     smp_started = 1;
     s_rst_low = !rst_n;
@@ -277,6 +337,137 @@
     end
   endfunction
 
+  // OUTPUT AGAINST THE IDEAL SIGNAL
+  // The best complex gain g over all lanes is sum(z s*) / sum |s|^2 for output z and ideal s,
+  // and the error power left is sum |z|^2 - |sum(z s*)|^2 / sum |s|^2.
+  task automatic fit_clear();
+    fit_re = 0.0;
+    fit_im = 0.0;
+    fit_power = 0.0;
+    fit_ideal = 0.0;
+  endtask
+
+  function automatic void fit_add(longint row);
+    real angle;
+    real si;
+    real sq;
+    real zi;
+    real zq;
+    for (int l = 0; l < LANES; l++) begin
+      si = 0.0;
+      sq = 0.0;
+      for (int k = 0; k < scene_tones; k++) begin
+        angle = scene_angle(k, 8.0 * row + l);
+        si += scene_amp[k] * $cos(angle);
+        sq += scene_amp[k] * $sin(angle);
+      end
+      zi = $itor($signed(out_data[28*l +: 14]));
+      zq = $itor($signed(out_data[28*l+14 +: 14]));
+      fit_re += zi * si + zq * sq;
+      fit_im += zq * si - zi * sq;
+      fit_power += zi * zi + zq * zq;
+      fit_ideal += si * si + sq * sq;
+    end
+  endfunction
+
+  // signal to error ratio of the fit in dB
+  function automatic real fit_ratio();
+    real signal;
+    signal = (fit_re * fit_re + fit_im * fit_im) / fit_ideal;
+    return 10.0 * $log10(signal / (fit_power - signal));
+  endfunction
+
+  // EACH LANE AGAINST EACH TONE
+  // Sums of each converter's output and of its product with every tone's e^-j(angle), from which
+  // the residual offset, gain, sampling time and I/Q imbalance of each lane follow.
+  task automatic lane_fit_clear();
+    for (int c = 0; c < 2; c++)
+      for (int l = 0; l < LANES; l++) begin
+        lane_dc[c][l] = 0.0;
+        for (int k = 0; k < 3; k++) begin
+          lane_re[c][l][k] = 0.0;
+          lane_im[c][l][k] = 0.0;
+        end
+      end
+    lane_count = 0;
+  endtask
+
+  function automatic void lane_fit_add(longint row);
+    real angle;
+    real y;
+    for (int l = 0; l < LANES; l++)
+      for (int c = 0; c < 2; c++) begin
+        y = $itor($signed(out_data[28*l+14*c +: 14]));
+        lane_dc[c][l] += y;
+        for (int k = 0; k < scene_tones; k++) begin
+          angle = scene_angle(k, 8.0 * row + l);
+          lane_re[c][l][k] += y * $cos(angle);
+          lane_im[c][l][k] -= y * $sin(angle);
+        end
+      end
+    lane_count++;
+  endfunction
+
+  // Residuals of one lane against the mean of all lanes and against lane 0: offset in ADC LSB,
+  // gain in percent, sampling time in sample periods, and the I/Q gain (percent) and phase
+  // (degrees) from Q against I turned by -90 degrees.
+  function automatic void lane_residuals(int l, output real offset_i, output real offset_q, output real gain_i,
+                                         output real gain_q, output real time_i, output real time_q,
+                                         output real iq_gain, output real iq_phase);
+    real mean;
+    real size;
+    real turn;
+    real ratio_re;
+    real ratio_im;
+    offset_i = lane_dc[0][l] / lane_count / 4.0;
+    offset_q = lane_dc[1][l] / lane_count / 4.0;
+    gain_i = 0.0;
+    gain_q = 0.0;
+    time_i = 0.0;
+    time_q = 0.0;
+    iq_gain = 0.0;
+    iq_phase = 0.0;
+    for (int k = 0; k < scene_tones; k++) begin
+      for (int c = 0; c < 2; c++) begin
+        mean = 0.0;
+        for (int n = 0; n < LANES; n++) mean += $sqrt(lane_re[c][n][k] ** 2 + lane_im[c][n][k] ** 2) / LANES;
+        size = $sqrt(lane_re[c][l][k] ** 2 + lane_im[c][l][k] ** 2);
+        turn = $atan2(lane_im[c][l][k] * lane_re[c][0][k] - lane_re[c][l][k] * lane_im[c][0][k],
+                      lane_re[c][l][k] * lane_re[c][0][k] + lane_im[c][l][k] * lane_im[c][0][k]);
+        if (c == 0) begin
+          gain_i += 100.0 * (size / mean - 1.0) / scene_tones;
+          time_i += turn / (2.0 * 3.14159265358979 * scene_freq[k]) / scene_tones;
+        end else begin
+          gain_q += 100.0 * (size / mean - 1.0) / scene_tones;
+          time_q += turn / (2.0 * 3.14159265358979 * scene_freq[k]) / scene_tones;
+        end
+      end
+      // Q / (-j I)
+      size = lane_re[0][l][k] ** 2 + lane_im[0][l][k] ** 2;
+      ratio_re = (-lane_im[1][l][k] * lane_re[0][l][k] + lane_re[1][l][k] * lane_im[0][l][k]) / size;
+      ratio_im = (lane_re[1][l][k] * lane_re[0][l][k] + lane_im[1][l][k] * lane_im[0][l][k]) / size;
+      iq_gain += 100.0 * ($sqrt(ratio_re ** 2 + ratio_im ** 2) - 1.0) / scene_tones;
+      iq_phase += $atan2(ratio_im, ratio_re) * 180.0 / 3.14159265358979 / scene_tones;
+    end
+  endfunction
+
+  // the largest residual of each kind over all lanes
+  task automatic lane_report(string label);
+    real value [8];
+    real worst [8];
+    string names [8] = '{"offset I (LSB)", "offset Q (LSB)", "gain I (%)", "gain Q (%)", "time I (samples)",
+                         "time Q (samples)", "I/Q gain (%)", "I/Q phase (deg)"};
+    foreach (worst[n]) worst[n] = 0.0;
+    for (int l = 0; l < LANES; l++) begin
+      lane_residuals(l, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
+      if (verbose)
+        $display("%s lane %0d: offset %0.2f %0.2f LSB, gain %0.3f %0.3f %%, time %0.5f %0.5f, I/Q %0.3f %% %0.3f deg",
+                 label, l, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
+      foreach (value[n]) if ((value[n] < 0.0 ? -value[n] : value[n]) > worst[n]) worst[n] = value[n] < 0.0 ? -value[n] : value[n];
+    end
+    foreach (worst[n]) $display("%s worst %s %0.4f", label, names[n], worst[n]);
+  endtask
+
   // sampling time of lane l of converter c against lane 0, in sample periods
   function automatic real phase_offset(int c, int l);
     real own;
@@ -298,6 +489,20 @@
     sb.clock_edge(edge_count, s_rst_low, s_valid, s_data, out_valid, out_data, judge);
     if (judge && out_valid === 1'b1) valid_rows++;
     if (phase_on && out_valid === 1'b1) phase_add(row_of_edge[(edge_count - 17) % 64]);
+    if (fit_on && out_valid === 1'b1) fit_add(row_of_edge[(edge_count - 17) % 64]);
+    if (lane_fit_on && out_valid === 1'b1) lane_fit_add(row_of_edge[(edge_count - 17) % 64]);
+    if (s_rst_low && !rst_low_seen) rst_low_edge = edge_count;
+    if (!s_rst_low && rst_low_seen) rst_high_edge = edge_count;
+    rst_low_seen = s_rst_low;
+    if (edge_count == pulse_edge - 1) rst_n <= 1'b0;
+    if (edge_count == pulse_edge) rst_n <= 1'b1;
+    if (watch_rows) begin
+      if (first_row_edge < 0 && out_valid === 1'b1) first_row_edge = edge_count;
+      if (first_row_edge >= 0 && out_valid !== 1'b1) begin
+        if (rows_lost == 0) first_lost_edge = edge_count;
+        rows_lost++;
+      end
+    end
     edge_count++;
     row_count++;
     if (gen_mode == GEN_BLOCKS && row_count % block_rows == 0) block_sign = -block_sign;
@@ -343,8 +548,10 @@
     s_req = cfg_req;
     s_rst_cfg_low = !rst_cfg_n;
   end
+  // The checks start three edges after the first rising edge that samples rst_cfg_n low, since
+  // the clk_cfg half holds its power-up state until then.
   always @(negedge clk_cfg) begin
-    cfg_edges++;
+    if (cfg_edges > 0 || (cfg_rises > 0 && s_rst_cfg_low)) cfg_edges++;
     if (cfg_edges > 3) begin
       if ($isunknown(cfg_ack)) fail_now("cfg_ack unknown after reset");
       if (s_rst_cfg_low && cfg_ack === 1'b1) fail_now("cfg_ack high while rst_cfg_n is low");
@@ -450,6 +657,10 @@
     sb.fail(text);
   endtask
 
+  task automatic fail_test(string text);
+    sb.fail(text, 1);
+  endtask
+
   // Each access is held to its class's time, from the edge that samples its request or, where it
   // met a reset, from the latest edge on which the bridge takes it after that reset.
   task automatic check_response(bit wr, bit [15:0] addr, real from, real ack_time);
@@ -800,6 +1011,10 @@
       "skew": test_skew();
       "mixed": test_mixed();
       "monitor": test_monitor();
+      "power_order": test_power_order();
+      "release_pulse": test_release_pulse();
+      "tone": test_tone();
+      "settle": test_settle();
       default: sb.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1075,6 +1290,12 @@
     for (int w = 0; w < 24; w++) log_word(5, (7 * w + 3) % 256, 0);
     for (int w = 0; w < 32; w++) log_word(0, (5 * w + 11) % 256, 0);
 
+    // logging reads at every clk_smp phase against the snapshot writes
+    for (int w = 0; w < 24; w++) begin
+      wait_smp(w % 12);
+      log_word(3, (5 * w + 2) % 256, 0);
+    end
+
     // coefficient writes that meet snapshots, each logged with the old or the new set
     for (int j = 0; j < COEFS; j++) begin
       cfg_write(lane_reg(0, 16 + j), 32'h0000_2c00 + 32'(j * 3));
@@ -1322,6 +1543,7 @@
     quiet_write(16'h0002, 32'h2);
     poll_clear();
     wait_released();
+    sweep_reads();
 
     // one estimator, so that the loop bound is checked in this run too
     quiet_write(16'h0002, 32'h0);
@@ -1330,6 +1552,52 @@
     cfg_check(lane_reg(4, 16));
   endtask
 
+  // CORR_SWEEPS AGAINST SWEEP ENDS
+  // CORR_SWEEPS is read on the clk_q edge that starts the access, with the value held before
+  // that edge. With the sweep started on a known cycle and no accumulator read to delay it,
+  // the scoreboard knows the edge on which each sweep ends. The request of read k is timed so
+  // that a sweep ends 32 - k ns after the edge that takes it, give or take half a clk_cfg
+  // period, which moves the end from beyond cfg_ack to before the access starts. A gap of 1 to
+  // 9 rows before each read holds the sweep for a few clk_q cycles, so that the ends meet
+  // clk_cfg in changing phases. The scoreboard holds a top access to an edge more than one
+  // clk_q and two clk_cfg periods before cfg_ack, so a count taken on a later edge is a
+  // mismatch once a sweep ends between the two.
+  localparam int SWEEP_READS = 32;
+
+  task automatic sweep_reads();
+    logic [31:0] value;
+    bit known;
+    int overtaken;
+    longint end_edge;
+    real target;
+    real sample;
+    quiet_on();
+    cfg_write(16'h0002, 32'h3);
+    poll_clear();
+    quiet_off();
+    wait_smp(100);
+    overtaken = 0;
+    for (int k = 0; k < SWEEP_READS; k++) begin
+      gap(1 + (k * 7) % 9);
+      target = 32.0 - k;
+      end_edge = sb.sweep_end_edge();
+      sample = next_cfg_edge(sb.edge_time(end_edge) - target - cfg_period / 2.0);
+      while (sample - cfg_period < $realtime + 2.0 * period) begin
+        end_edge += 512;
+        sample = next_cfg_edge(sb.edge_time(end_edge) - target - cfg_period / 2.0);
+      end
+      while ($realtime < sample - cfg_period) @(negedge clk_smp);
+      cfg_read(16'h0003, value, known);
+      if (!known) fail_now("read of 0x0003 not predicted");
+      if (value !== sb.sweeps_now()) overtaken++;
+      if (verbose)
+        $display("sweep end %0.2f ns after the edge that took the read, which gave %0d against %0d now",
+                 sb.edge_time(end_edge) - sample, value, sb.sweeps_now());
+    end
+    $display("%0d CORR_SWEEPS reads against sweep ends, %0d of them overtaken by the end", SWEEP_READS, overtaken);
+    if (overtaken == 0) fail_now("no CORR_SWEEPS read was overtaken by a sweep end");
+  endtask
+
   // GAPS IN ADC_VALID
   task automatic gap(int rows);
     @(negedge clk_smp);
@@ -1451,6 +1719,7 @@
     adapt_all(8'h00);
     wait_smp(200);
     for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l));
+    release_pulses();
   endtask
 
   bit [3:0] cut_mask [LANES] = '{4'h0, 4'h1, 4'h2, 4'h9, 4'h4, 4'h8, 4'h6, 4'hc};   // lane 3 counts offset clips
@@ -1484,8 +1753,7 @@
     bit [31:0] value;
     logic [31:0] rdata;
     bit known;
-    power_up(72, 4);
-    wait_released();
+    power_up_cfg_late();
     adapt_all(8'h03);
     cfg_write(16'h0004, 32'h5a5a_5a5a);
 
@@ -1680,6 +1948,11 @@
       fail_now($sformatf("skew estimators moved the sampling times only to %0.4f from %0.4f", worst, uncorrected));
     if (skew_cycles >= 50000 && worst > skew_tolerance)
       fail_now($sformatf("skew estimators leave %0.4f sample periods, limit %0.4f", worst, skew_tolerance));
+
+    // every estimator from its reset value on the tone at 5/32
+    pulse_rst_n(72);
+    wait_released();
+    tone_scene();
   endtask
 
   // RANDOM MIX
@@ -2510,4 +2783,286 @@
     $display("%0d of %0d mask reads were acknowledged before the drain ended", early, monitor_sweep / 2);
   endtask
 
+  // CW TONE AT AN ODD MULTIPLE OF 1/32
+  // One complex tone at 5/32 of the full rate through impaired sub-ADCs. The estimators adapt
+  // from their reset values, and the output, fitted to the ideal tone with one complex gain
+  // for all lanes, must be no worse after adapting than before, with no coefficient at a rail.
+  // By default each MU_j is one below MU_A 0x04040C0C and MU_B 0x04040404, which doubles every
+  // step, and estimators that take one error set per update leave the rails within 5,000
+  // cycles. +tone_cycles, +tone_mu_a and +tone_mu_b give the slower scene.
+  task automatic test_tone();
+    power_up(72, 4);
+    wait_released();
+    tone_scene();
+  endtask
+
+  // Sub-ADC offsets up to 150 LSB, gains 0.92 to 1.08, sampling times up to 0.025 sample
+  // periods with none in lane 0, and an I/Q imbalance of 1.06 in gain and 4 degrees in phase
+  task automatic impair_adcs();
+    real offsets [LANES] = '{120.0, -80.0, 150.0, -40.0, 60.0, -150.0, 90.0, -20.0};
+    real gains [LANES] = '{1.00, 0.95, 1.08, 0.92, 1.03, 0.97, 1.06, 0.94};
+    real times [LANES] = '{0.0, 0.020, -0.015, 0.025, -0.025, 0.010, -0.005, 0.018};
+    iq_gain_error = 1.06;
+    iq_phase_error = 4.0 * 3.14159265358979 / 180.0;
+    for (int l = 0; l < LANES; l++) begin
+      adc_offset_i[l] = offsets[l];
+      adc_offset_q[l] = -offsets[(l + 3) % LANES];
+      adc_gain_i[l] = gains[l];
+      adc_gain_q[l] = gains[(l + 5) % LANES];
+      skew_i[l] = times[l];
+      skew_q[l] = -times[(l * 3) % LANES];
+    end
+  endtask
+
+  task automatic tone_scene();
+    int cycles;
+    int window;
+    bit [31:0] mu_a;
+    bit [31:0] mu_b;
+    real unadapted;
+    real adapted;
+    logic [31:0] value;
+    bit known;
+    int rails;
+
+    cycles = 8000;
+    window = 1024;
+    mu_a = 32'h0303_0b0b;
+    mu_b = 32'h0303_0303;
+    void'($value$plusargs("tone_cycles=%d", cycles));
+    void'($value$plusargs("tone_mu_a=%h", mu_a));
+    void'($value$plusargs("tone_mu_b=%h", mu_b));
+    scene_tones = 1;
+    if (!$value$plusargs("tone_freq=%f", scene_freq[0])) scene_freq[0] = 5.0 / 32.0;
+    scene_amp[0] = 700.0;
+    scene_phase[0] = 0.3;
+    impair_adcs();
+    gen_mode = GEN_SCENE;
+    wait_smp(40);
+
+    fit_clear();
+    fit_on = 1;
+    wait_smp(window);
+    fit_on = 0;
+    unadapted = fit_ratio();
+
+    quiet_on();
+    for (int l = 0; l < LANES; l++) begin
+      cfg_write(lane_reg(l, 4), 32'(int'(16.0 * scene_amp[0] * scene_amp[0] / 2.0)));
+      program_lane(l, mu_a, mu_b, 8'h00);
+    end
+    quiet_off();
+    wait_smp(cycles);
+
+    fit_clear();
+    fit_on = 1;
+    wait_smp(window);
+    fit_on = 0;
+    adapted = fit_ratio();
+    $display("tone at %0.5f of the full rate, MU_A 0x%08h MU_B 0x%08h: %0.1f dB against the ideal tone before adapting, %0.1f dB after %0d clk_smp cycles",
+             scene_freq[0], mu_a, mu_b, unadapted, adapted, cycles);
+    $display("FIGURE tone_before_db %0.1f", unadapted);
+    $display("FIGURE tone_after_db %0.1f", adapted);
+
+    rails = 0;
+    for (int l = 0; l < LANES; l++) begin
+      for (int j = 0; j < COEFS; j++) begin
+        cfg_read(lane_reg(l, 16 + j), value, known);
+        if (verbose) $display("lane %0d coefficient %0d %0d", l, j, $signed(value[15:0]));
+        if (value[15:0] == 16'h7fff || value[15:0] == 16'h8000) rails++;
+      end
+    end
+    if (adapted < unadapted)
+      fail_test($sformatf("adapting on the tone at %0.5f of the full rate leaves %0.1f dB against the ideal tone, %0.1f dB before",
+                          scene_freq[0], adapted, unadapted));
+    if (rails > 0)
+      fail_test($sformatf("%0d coefficients at a rail after adapting on the tone at %0.5f of the full rate", rails,
+                          scene_freq[0]));
+  endtask
+
+  // SETTLING OF THE ESTIMATORS
+  // Three complex tones, none of them on a frequency that a blind calibration cannot see
+  // through, on the impaired sub-ADCs. The estimators adapt from their reset values with MU_A
+  // 0x03030A0A and MU_B 0x03030303 unless +settle_mu_a and +settle_mu_b give others. The fit to
+  // the ideal signal is printed for each window of 1,024 cycles, and the residuals of each lane
+  // before adapting and over the last 8,192 cycles. A measurement, not a check.
+  task automatic test_settle();
+    int cycles;
+    int window;
+    bit [31:0] mu_a;
+    bit [31:0] mu_b;
+    real power;
+    real ratio;
+    cycles = 163840;
+    window = 1024;
+    mu_a = 32'h0303_0a0a;
+    mu_b = 32'h0303_0303;
+    void'($value$plusargs("settle_cycles=%d", cycles));
+    void'($value$plusargs("settle_mu_a=%h", mu_a));
+    void'($value$plusargs("settle_mu_b=%h", mu_b));
+    scene_tones = 3;
+    scene_freq = '{0.0721, -0.1883, 0.2313};
+    scene_amp = '{400.0, 300.0, 250.0};
+    scene_phase = '{0.3, 1.1, -2.0};
+    impair_adcs();
+    gen_mode = GEN_SCENE;
+    power_up(72, 4);
+    wait_released();
+    wait_smp(40);
+
+    lane_fit_clear();
+    lane_fit_on = 1;
+    fit_clear();
+    fit_on = 1;
+    wait_smp(8192);
+    fit_on = 0;
+    lane_fit_on = 0;
+    $display("settle cycles 0 fit %0.2f dB", fit_ratio());
+    lane_report("before adapting");
+
+    power = 0.0;
+    for (int k = 0; k < scene_tones; k++) power += scene_amp[k] * scene_amp[k] / 2.0;
+    quiet_on();
+    for (int l = 0; l < LANES; l++) begin
+      cfg_write(lane_reg(l, 4), 32'(int'(16.0 * power)));
+      program_lane(l, mu_a, mu_b, 8'h00);
+    end
+    quiet_off();
+    $display("settle MU_A 0x%08h MU_B 0x%08h PREF %0d", mu_a, mu_b, int'(16.0 * power));
+
+    for (int n = 1; n * window <= cycles; n++) begin
+      fit_clear();
+      fit_on = 1;
+      if (n * window > cycles - 8192) lane_fit_on = 1;
+      if (n * window == cycles - 8192 + window) lane_fit_clear();
+      wait_smp(window);
+      fit_on = 0;
+      ratio = fit_ratio();
+      $display("settle cycles %0d fit %0.2f dB", n * window, ratio);
+    end
+    lane_fit_on = 0;
+    lane_report("after adapting");
+  endtask
+
+  // POWER-UP WITH RST_CFG_N AFTER RST_N
+  // The register port holds a write to SCRATCH with cfg_req low from time 0, rst_cfg_n stays
+  // high through rst_n and is pulsed only after reset_done has risen, and clk_cfg runs
+  // throughout, as the integration notes (Resets) ask when rst_cfg_n ends that late. Every
+  // state of the bridge that power-up can leave must then give the reset values. The run
+  // starts from the simulator's random register state where its command asks for one.
+  task automatic power_up_cfg_late();
+    bit [31:0] held;
+    int start;
+    logic [31:0] rdata;
+    bit known;
+    held = $urandom() | 32'h8000_0001;
+    rst_cfg_n = 1'b1;
+    cfg_req = 1'b0;
+    cfg_wr = 1'b1;
+    cfg_addr = 16'h0004;
+    cfg_wdata = held;
+    wait_smp(72);
+    rst_n <= 1'b1;
+    fork
+      begin
+        wait_smp(200);
+        $asserton;
+      end
+    join_none
+
+    start = 140 + int'($urandom_range(60));
+    while (edge_count < start) @(negedge clk_smp);
+    pulse_rst_cfg_n(4);
+    $display("SCRATCH write of 0x%08h held on the bus, rst_cfg_n low %0d clk_smp edges after rst_n fell", held, start);
+    wait_released();
+
+    cfg_read(16'h0004, rdata, known);
+    if (rdata !== 32'h0)
+      fail_test($sformatf("SCRATCH reads 0x%08h after power-up with rst_cfg_n after rst_n, a write that cfg_req never asked for",
+                          rdata));
+    cfg_read(16'h0002, rdata, known);
+    if (rdata !== 32'h0)
+      fail_test($sformatf("CORR_CTRL reads 0x%08h after power-up with rst_cfg_n after rst_n, reset value 0", rdata));
+  endtask
+
+  task automatic test_power_order();
+    power_up_cfg_late();
+    adapt_all(8'h00);
+    wait_smp(200);
+    for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + C_GAIN_I));
+  endtask
+
+  // ONE-EDGE RST_N PULSE AT THE END OF THE RELEASE
+  // After a complete reset, rst_n is sampled low on one edge only, a given number of edges
+  // before the edge on which reset_done would rise. reset_done must then rise no later than
+  // 102 edges after the pulse, as after that pulse alone. A pulse eight edges ahead gives the
+  // delay of a restarted release, and pulses one and two edges ahead must restart it in the
+  // same way. Every row captured after reset_done rises must leave with out_valid high. The adapting estimators and the register reads after each
+  // release hold clk_h and clk_q to the edge of the model's release.
+  longint restart_delay;
+
+  task automatic test_release_pulse();
+    power_up(80, 6);
+    wait_released();
+    adapt_all(8'h00);
+    wait_smp(300);
+    release_pulses();
+  endtask
+
+  task automatic release_pulses();
+    int ahead [3] = '{8, 1, 2};
+    foreach (ahead[k]) begin
+      release_pulse(ahead[k], k == 0);
+      adapt_all(8'h00);
+      wait_smp(400);
+      for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + k));
+    end
+  endtask
+
+  task automatic release_pulse(int ahead, bit reference);
+    longint low_edge;
+    longint high_edge;
+    longint due;
+    longint seen;
+    pulse_rst_n(80);
+    wait_smp(2);
+    low_edge = rst_low_edge;
+    high_edge = rst_high_edge;
+    due = low_edge + 102;
+    if (high_edge + 31 > due) due = high_edge + 31;
+    pulse_edge = due - ahead;
+    first_row_edge = -1;
+    rows_lost = 0;
+    watch_rows = 1;
+    while (edge_count < pulse_edge + 1) @(negedge clk_smp);
+    rst_fall_time = $realtime;
+    while (edge_count < pulse_edge + 500) @(negedge clk_smp);
+    watch_rows = 0;
+
+    // The first valid row is captured on the edge after reset_done rises, and out_valid also
+    // needs the row before it, so it leaves after edge 19 from the rise.
+    seen = first_row_edge - 19;
+    $display("rst_n low on edges %0d to %0d, reset_done due on %0d, one-edge pulse on %0d, reset_done on %0d",
+             low_edge, high_edge - 1, due, pulse_edge, seen);
+    if (first_row_edge < 0) begin
+      fail_test($sformatf("no valid row within 500 edges of a one-edge rst_n pulse at the release end minus %0d",
+                         ahead));
+    end else if (seen > pulse_edge + 102) begin
+      fail_test($sformatf("reset_done rose %0d edges after a one-edge rst_n pulse at the release end minus %0d, later than the 102 of that pulse alone",
+                          seen - pulse_edge, ahead));
+    end else if (reference) begin
+      restart_delay = seen - pulse_edge;
+      if (seen < pulse_edge + 1 + 31)
+        fail_test($sformatf("reset_done rose %0d edges after a one-edge rst_n pulse, before edge 28 of a release that follows it",
+                           restart_delay));
+    end else if (seen - pulse_edge != restart_delay) begin
+      fail_test($sformatf("reset_done rose %0d edges after a one-edge rst_n pulse at the release end minus %0d, %0d after one at the release end minus 8",
+                         seen - pulse_edge, ahead, restart_delay));
+    end
+    if (rows_lost > 0)
+      fail_test($sformatf("%0d rows captured valid after reset_done rose left with out_valid low, the first after edge %0d",
+                         rows_lost, first_lost_edge));
+    pulse_edge = -1;
+  endtask
+
 endmodule
