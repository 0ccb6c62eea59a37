diff -ruN a/tb/panaca_dfe_tb.sv b/tb/panaca_dfe_tb.sv
--- a/tb/panaca_dfe_tb.sv
+++ b/tb/panaca_dfe_tb.sv
@@ -64,6 +64,9 @@
   longint       valid_rows;
   int           quiet_depth;
   bit           phase_on;
+  int           valid_every;           // 0, or a valid row only on every such row
+  shortint      mon_i [LANES];
+  shortint      mon_q [LANES];
   real          phase_sin [2][LANES];
   real          phase_cos [2][LANES];
 
@@ -89,7 +92,7 @@
   real          last_ack_time;
   longint       log_since;
   bit [15:0]    unmapped_top [5] = '{16'h0005, 16'h00ff, 16'h3fff, 16'h4400, 16'h7fff};
-  int           unmapped_lane [4] = '{16'h007, 16'h00f, 16'h018, 16'h1ff};
+  int           unmapped_lane [4] = '{16'h009, 16'h00f, 16'h018, 16'h1ff};
 
   panaca_dfe dut (
     .clk_smp   (clk_smp),
@@ -121,7 +124,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
     if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 5.0;
-    watchdog_ns = 60000.0;
+    watchdog_ns = (test_name == "monitor") ? 80000.0 : 60000.0;
     if ($value$plusargs("skew_cycles=%d", skew_cycles)) watchdog_ns += skew_cycles * period;
     sb = new(period, test_name == "corr" || test_name == "registers");
     verbose = $test$plusargs("verbose");
@@ -150,6 +153,7 @@
   localparam int GEN_RANDOM = 0;
   localparam int GEN_TONE = 1;
   localparam int GEN_BLOCKS = 2;
+  localparam int GEN_FIXED = 3;
 
 
   // The design's assertions hold only once reset has acted, and a netlist
@@ -171,6 +175,7 @@
     block_rows = 256;
     block_sign = 1;
     burst = 0;
+    valid_every = 0;
     rst_n = 0;
     adc_valid = 1;
     adc_data = '0;
@@ -194,6 +199,10 @@
           row[24*l +: 12] = burst ? 12'(int'($urandom_range(2000)) - 1000) : 12'(block_i[l]);
           row[24*l+12 +: 12] = burst ? 12'(int'($urandom_range(2000)) - 1000) : 12'(block_q[l] * block_sign);
         end
+        GEN_FIXED: begin
+          row[24*l +: 12] = 12'(mon_i[l]);
+          row[24*l+12 +: 12] = 12'(mon_q[l]);
+        end
         default: begin
           row[24*l +: 12] = 12'(int'($urandom_range(2 * gen_amp)) - gen_amp);
           row[24*l+12 +: 12] = 12'(int'($urandom_range(2 * gen_amp)) - gen_amp);
@@ -261,7 +270,7 @@
       adc_valid <= 1'b0;
       gap_left--;
     end else begin
-      adc_valid <= gen_valid;
+      adc_valid <= gen_valid && (valid_every == 0 || row_count % valid_every == 0);
     end
   end
 
@@ -525,6 +534,30 @@
     return 16'h8000 + 16'(l) * 16'h0400 + 16'(offset);
   endfunction
 
+  // read that the model must know, with a value that the test knows as well
+  task automatic cfg_check_value(input bit [15:0] addr, input logic [31:0] value);
+    logic [31:0] rdata;
+    bit known;
+    cfg_access(0, addr, 32'h0, rdata, known);
+    if (!known) fail_now($sformatf("read of 0x%04h not predicted", addr));
+    if (rdata !== value) fail_now($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, value));
+  endtask
+
+  // SATURATION MONITOR REGISTERS
+  localparam int SAT_COUNT = 7;
+  localparam int SAT_FLAGS = 8;
+
+  task automatic monitor_check(int l);
+    logic [31:0] count;
+    logic [31:0] flags;
+    bit known;
+    cfg_read(lane_reg(l, SAT_COUNT), count, known);
+    if (!known) fail_now($sformatf("SAT_COUNT of lane %0d not predicted", l));
+    cfg_read(lane_reg(l, SAT_FLAGS), flags, known);
+    if (!known) fail_now($sformatf("SAT_FLAGS of lane %0d not predicted", l));
+    $display("lane %0d SAT_COUNT %0d SAT_FLAGS 0x%01h", l, count, flags);
+  endtask
+
   // RESETS
   task automatic wait_smp(int cycles);
     repeat (cycles) @(negedge clk_smp);
@@ -671,6 +704,7 @@
       "reset_both": test_reset_both();
       "skew": test_skew();
       "mixed": test_mixed();
+      "monitor": test_monitor();
       default: sb.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -710,6 +744,11 @@
     $display("FIGURE cycles %0d", edge_count);
     if (gsps < 8.0) sb.fail($sformatf("throughput %0.3f complex samples per ns, goal 8.0", gsps));
     for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l));
+
+    // full-scale rows on the adapted coefficients, then the monitor of every lane
+    gen_amp = 2047;
+    wait_smp(400);
+    for (int l = 0; l < LANES; l++) monitor_check(l);
   endtask
 
   // EVERY REGISTER CLASS
@@ -753,16 +792,23 @@
     for (int l = 0; l < LANES; l++) begin
       for (int r = 0; r < 6; r++) cfg_check(lane_reg(l, r));
       cfg_expect(lane_reg(l, 6), 32'h0);
+      cfg_check_value(lane_reg(l, SAT_COUNT), 32'h0);
+      cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
       for (int j = 0; j < COEFS; j++) cfg_check(lane_reg(l, 16 + j));
       if (l == 0 || l == LANES - 1) begin
         for (int r = 1; r < 6; r++) begin
           cfg_write(lane_reg(l, r), 32'hffff_ffff);
           cfg_check(lane_reg(l, r));
         end
+        cfg_write(lane_reg(l, SAT_COUNT), 32'hffff_ffff);
+        cfg_check_value(lane_reg(l, SAT_COUNT), 32'hffff_ffff);
+        cfg_write(lane_reg(l, SAT_FLAGS), 32'hffff_ffff);
+        cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
+        if (l == 0) cfg_write(lane_reg(l, SAT_COUNT), 32'h0);
         cfg_write(lane_reg(l, 0), 32'hffff_ffff);
         cfg_write(lane_reg(l, 6), 32'hffff_ffff);
         foreach (unmapped_lane[a]) cfg_write(lane_reg(l, unmapped_lane[a]), 32'hffff_ffff);
-        cfg_expect(lane_reg(l, 0), {20'd0, 4'(DERIV_TAPS), 5'd0, 3'(l)});
+        cfg_expect(lane_reg(l, 0), {16'd0, 4'd1, 4'(DERIV_TAPS), 5'd0, 3'(l)});
         cfg_expect(lane_reg(l, 6), 32'h0);
         foreach (unmapped_lane[a]) cfg_expect(lane_reg(l, unmapped_lane[a]), 32'h0);
         cfg_write(lane_reg(l, 5), 32'h1);
@@ -793,6 +839,9 @@
     for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 1), 32'h0000_00f0);
     wait_smp(300);
     for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + 2 + l % 2));
+
+    // the coefficients written above clip in some lanes, and lane 7 counts from all ones
+    for (int l = 0; l < LANES; l++) monitor_check(l);
   endtask
 
 
@@ -1212,6 +1261,9 @@
     adapt_all(8'h00);
     wait_smp(300);
     for (int k = 0; k < 8; k++) cfg_check(lane_reg(k, 16 + 7 - k));
+
+    // monitor writes against rst_n
+    monitor_writes_reset();
   endtask
 
   // RST_N IN EVERY PHASE OF A TRANSFER
@@ -1237,6 +1289,10 @@
     for (int d = 0; d < 60; d++) begin
       target = (d % 2 == 0) ? 16'h0004 : lane_reg(d % 8, 4);
       reset_value = (d % 2 == 0) ? 32'h0 : 32'h0040_0000;
+      if (d % 4 == 3) begin
+        target = lane_reg(d % 8, SAT_COUNT);
+        reset_value = 32'h0;
+      end
       value = 32'h0123_4567 + 32'(d);
       fork
         cfg_write(target, value);
@@ -1302,6 +1358,10 @@
     wait_released();
     adapt_all(8'h03);
     cfg_write(16'h0004, 32'h5a5a_5a5a);
+
+    // every SAT_COUNT holds a value, and lane 3 counts the rows that its offset clamp clips
+    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, SAT_COUNT), 32'h5a00_0000 + 32'(l));
+    quiet_write(lane_reg(3, 16 + C_OFF_I), 32'h0000_8000);
     for (int d = 0; d < 16; d++) begin
       case (d % 4)
         0: target = 16'h0004;
@@ -1325,6 +1385,7 @@
       join
       keep_request = 0;
       cfg_check(target);
+      cfg_check(lane_reg(d % 8, SAT_COUNT));
       cfg_check(16'h0004);
       cfg_check(lane_reg((d + 3) % 8, 2));
       cfg_check(lane_reg((d + 5) % 8, 4));
@@ -1347,6 +1408,16 @@
       log_word(d % 8, (d * 13 + 5) % 256, 0);
     end
     for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l % 2));
+
+    // rst_cfg_n leaves the monitor alone
+    for (int l = 0; l < LANES; l++) begin
+      if (l == 3) begin
+        monitor_check(l);
+      end else begin
+        cfg_check_value(lane_reg(l, SAT_COUNT), 32'h5a00_0000 + 32'(l));
+        cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
+      end
+    end
   endtask
 
   // BOTH RESETS
@@ -1488,6 +1559,407 @@
     adapt_all(8'h00);
     wait_smp(300);
     for (int k = 0; k < LANES; k++) cfg_check(lane_reg(k, 16 + k));
+    for (int k = 0; k < LANES; k++) monitor_check(k);
+
+    // monitor reads aimed at the reset and the drain
+    monitor_reads_reset();
+  endtask
+
+  // MONITOR AGAINST RST_N
+  // The coefficients go back to their reset values with every rst_n, so each step first makes
+  // the offset clamp of lane 0 and of the target lane clip every row whose I is at least 0. Those
+  // rows set SAT_FLAGS bit 0 and nothing else, and no row clips after the next reset.
+  int request_delay [5] = '{2, 30, 66, 80, 95};   // clk_smp cycles from the fall of rst_n
+
+  task automatic monitor_clip_on(int l);
+    quiet_on();
+    cfg_write(lane_reg(0, 16 + C_OFF_I), 32'h0000_8000);
+    if (l != 0) cfg_write(lane_reg(l, 16 + C_OFF_I), 32'h0000_8000);
+    quiet_off();
+    wait_smp(40);
+  endtask
+
+  // rst_n falls in clk_smp cycle `phase` after the request. An access acknowledged before the
+  // drain ends took place before the register reset, one acknowledged after it took place after.
+  task automatic monitor_meets_reset(bit wr, int l, int offset, bit [31:0] value, int phase,
+                                     output logic [31:0] rdata, output real fall_time, output real ack_time);
+    bit known;
+    fork
+      cfg_access(wr, lane_reg(l, offset), value, rdata, known);
+      begin
+        @(negedge clk_cfg);
+        wait_smp(phase);
+        fall_time = $realtime + 1.5 * period;
+        pulse_rst_n((phase % 6 == 0) ? 72 : 8 + phase % 5);
+      end
+    join
+    ack_time = last_ack_time;
+    if (!wr && !known) fail_now($sformatf("read of 0x%04h not predicted", lane_reg(l, offset)));
+
+    // An access acknowledged in the drain returns before reset_done falls. The next request
+    // waits for the latest release, because the quiet stretch that follows leaves no valid row
+    // to show the model when reset_done rose.
+    while ($realtime < fall_time + 106.0 * period) @(negedge clk_smp);
+  endtask
+
+  // SAT_COUNT loads and SAT_FLAGS clears, alternately, with rst_n in each clk_smp cycle of the
+  // transfer while rows clip. Lane 0 clips in every step, so its registers are cleared from a
+  // live count each time.
+  task automatic monitor_writes_reset();
+    logic [31:0] rdata;
+    real fall_time;
+    real ack_time;
+    bit load;
+    int target;
+    bit [31:0] value;
+    bit [31:0] after;
+    int late;
+    late = 0;
+    for (int d = 0; d < 56; d++) begin
+      target = (d / 2) % LANES;
+      load = (d % 2 == 0);
+      value = load ? 32'hc000_0000 + 32'(d) : ((d % 4 == 1) ? 32'h0000_0001 : 32'hffff_ffff);
+      monitor_clip_on(target);
+      monitor_meets_reset(1, target, load ? SAT_COUNT : SAT_FLAGS, value, d + 1, rdata, fall_time, ack_time);
+      wait_released();
+      after = (load && ack_time > fall_time + 72.0 * period) ? value : 32'h0;
+      if (ack_time > fall_time) late++;
+      if (load && ack_time > fall_time + 60.0 * period && ack_time < fall_time + 72.0 * period) begin
+        cfg_check(lane_reg(target, SAT_COUNT));
+      end else begin
+        cfg_check_value(lane_reg(target, SAT_COUNT), after);
+      end
+      cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h0);
+      if (target != 0) begin
+        cfg_check_value(lane_reg(0, SAT_COUNT), 32'h0);
+        cfg_check_value(lane_reg(0, SAT_FLAGS), 32'h0);
+      end
+    end
+    $display("%0d of 56 monitor writes met rst_n before their cfg_ack", late);
+
+    // SAT_COUNT loads requested during the drain, the hold and the release are performed once
+    // reset_done has risen, so the first clk_smp edges after the lane's reset see the load
+    for (int k = 0; k < 12; k++) begin
+      target = (k % 3 == 0) ? 0 : k % LANES;
+      value = 32'h3c00_0000 + 32'(k);
+      monitor_clip_on(target);
+      fork
+        pulse_rst_n((k < 6) ? 72 : 8);
+        begin
+          if (k % 6 == 5) begin
+            @(posedge rst_n);
+            request_now = 1;
+          end else begin
+            wait_smp(request_delay[k % 6]);
+          end
+          cfg_write(lane_reg(target, SAT_COUNT), value);
+        end
+      join
+      wait_released();
+      cfg_check_value(lane_reg(target, SAT_COUNT), value);
+      cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h0);
+    end
+  endtask
+
+  // SAT_COUNT and SAT_FLAGS reads with rst_n in each clk_smp cycle of the transfer while rows
+  // clip. A read acknowledged in the drain returns the registers as they stood before the lane
+  // took it, rows counted in the drain included. Any later read returns the reset values.
+  task automatic monitor_reads_reset();
+    logic [31:0] rdata;
+    real fall_time;
+    real ack_time;
+    bit flags;
+    int target;
+    int early;
+    bit known;
+    early = 0;
+    for (int d = 0; d < 56; d++) begin
+      target = (d % 3 == 0) ? 0 : d % LANES;
+      flags = (d % 2 == 1);
+      monitor_clip_on(target);
+      monitor_meets_reset(0, target, flags ? SAT_FLAGS : SAT_COUNT, 32'h0, d + 1, rdata, fall_time, ack_time);
+      if (ack_time < fall_time + 60.0 * period) begin
+        early++;
+        if (flags && rdata !== 32'h1)
+          fail_now($sformatf("SAT_FLAGS of lane %0d acknowledged in the drain reads 0x%08h", target, rdata));
+      end
+      if (ack_time > fall_time + 72.0 * period && rdata !== 32'h0)
+        fail_now($sformatf("read of lane %0d acknowledged after the drain gave 0x%08h, not the reset value",
+                           target, rdata));
+      wait_released();
+    end
+    $display("%0d of 56 monitor reads were acknowledged before the drain ended", early);
+
+    // reads requested during the drain, the hold and the release wait for reset_done
+    for (int k = 0; k < 12; k++) begin
+      target = (k % 3 == 0) ? 0 : k % LANES;
+      monitor_clip_on(target);
+      fork
+        pulse_rst_n((k < 6) ? 72 : 8);
+        begin
+          if (k % 6 == 5) begin
+            @(posedge rst_n);
+            request_now = 1;
+          end else begin
+            wait_smp(request_delay[k % 6]);
+          end
+          cfg_read(lane_reg(target, (k % 2 == 0) ? SAT_COUNT : SAT_FLAGS), rdata, known);
+        end
+      join
+      if (!known) fail_now($sformatf("read of lane %0d requested in reset not predicted", target));
+      if (rdata !== 32'h0)
+        fail_now($sformatf("read of lane %0d requested in reset gave 0x%08h, not the reset value", target, rdata));
+      wait_released();
+    end
+  endtask
+
+  // SATURATION MONITOR
+  // In each phase every lane has fixed inputs and coefficients that make it clip at one clamp on
+  // every valid row, or at none, so the count of a clipping lane equals the rows that left with
+  // out_valid high. Coefficients and clears are written in quiet stretches.
+  int monitor_lane [$];
+  int monitor_coef [$];
+
+  task automatic monitor_set(int l, int j, bit [15:0] value);
+    cfg_write(lane_reg(l, 16 + j), 32'(value));
+    monitor_lane.push_back(l);
+    monitor_coef.push_back(j);
+  endtask
+
+  task automatic monitor_restore();
+    foreach (monitor_lane[k]) cfg_write(lane_reg(monitor_lane[k], 16 + monitor_coef[k]), 32'(coef_reset(monitor_coef[k])));
+    monitor_lane = {};
+    monitor_coef = {};
+  endtask
+
+  task automatic monitor_inputs(shortint i_values [LANES], shortint q_values [LANES]);
+    for (int l = 0; l < LANES; l++) begin
+      mon_i[l] = i_values[l];
+      mon_q[l] = q_values[l];
+    end
+  endtask
+
+  task automatic monitor_clear(int l);
+    cfg_write(lane_reg(l, SAT_COUNT), 32'h0);
+    cfg_write(lane_reg(l, SAT_FLAGS), 32'hf);
+  endtask
+
+  // every lane against the model and against the rows counted since `mark`
+  task automatic monitor_expect(longint mark, bit [3:0] flags [LANES]);
+    longint rows;
+    rows = valid_rows - mark;
+    for (int l = 0; l < LANES; l++) begin
+      cfg_check_value(lane_reg(l, SAT_COUNT), (flags[l] != 0) ? 32'(rows) : 32'h0);
+      cfg_check_value(lane_reg(l, SAT_FLAGS), {28'd0, flags[l]});
+    end
+  endtask
+
+  // an offset clip row, a gain clip row or a row that clips nowhere, with OFF_I and GAIN_Q set
+  task automatic monitor_row(int l, int kind);
+    case (kind)
+      0: begin mon_i[l] = 16'sd2000; mon_q[l] = 16'sd100; end
+      1: begin mon_i[l] = 16'sd100; mon_q[l] = 16'sd1800; end
+      default: begin mon_i[l] = 16'sd100; mon_q[l] = 16'sd100; end
+    endcase
+  endtask
+
+  task automatic test_monitor();
+    shortint i_first [LANES] = '{2000, 100, 1800, -2000, 1000, 2000, 100, 2000};
+    shortint q_first [LANES] = '{100, -2000, 100, 1800, -1500, 100, 1500, 100};
+    bit [3:0] flags_first [LANES] = '{4'h1, 4'h1, 4'h2, 4'h2, 4'h4, 4'h4, 4'h8, 4'h0};
+    shortint i_second [LANES] = '{-2000, 100, 1800, 100, -1500, 100, 2000, 1500};
+    shortint q_second [LANES] = '{100, 2000, 100, 1800, 100, -1200, 100, 100};
+    bit [3:0] flags_second [LANES] = '{4'h1, 4'h1, 4'h2, 4'h2, 4'h4, 4'h4, 4'h0, 4'h8};
+    bit [3:0] flags_gaps [LANES] = '{4'h1, 4'h1, 4'h2, 4'h2, 4'h4, 4'h4, 4'h8, 4'h1};
+    bit [3:0] flags_none [LANES] = '{default: 4'h0};
+    logic [31:0] value;
+    logic [31:0] previous;
+    bit known;
+    longint mark;
+    int row_wins;
+    bit partial_clear [LANES] = '{default: 0};
+    int target;
+    power_up(72, 4);
+    wait_released();
+    gen_mode = GEN_FIXED;
+    for (int l = 0; l < LANES; l++) cfg_check_value(lane_reg(l, 0), {16'd0, 4'd1, 4'(DERIV_TAPS), 5'd0, 3'(l)});
+
+    // ONE CLAMP PER LANE
+    // Offset and gain in I and in Q, skew in I and in Q, I/Q from s_q and from s_i. A large I
+    // with a large IQ_GAIN must not count, because the I/Q clamp acts on Q alone.
+    quiet_on();
+    monitor_set(0, C_OFF_I, 16'hf9c0);
+    monitor_set(1, C_OFF_Q, 16'h0640);
+    monitor_set(2, C_GAIN_I, 16'h6000);
+    monitor_set(3, C_GAIN_Q, 16'ha000);
+    monitor_set(4, C_SKEW_I, 16'h7fff);
+    monitor_set(5, C_SKEW_Q, 16'h7fff);
+    monitor_set(6, C_IQ_GAIN, 16'h7fff);
+    monitor_set(7, C_IQ_GAIN, 16'h7fff);
+    monitor_inputs(i_first, q_first);
+    mark = valid_rows;
+    quiet_off();
+    wait_smp(150);
+    quiet_on();
+    monitor_expect(mark, flags_first);
+
+    // the other converter and the other end of each range
+    monitor_restore();
+    monitor_set(0, C_OFF_I, 16'h0640);
+    monitor_set(1, C_OFF_Q, 16'hf9c0);
+    monitor_set(2, C_GAIN_I, 16'ha000);
+    monitor_set(3, C_GAIN_Q, 16'h6000);
+    monitor_set(4, C_SKEW_Q, 16'h8000);
+    monitor_set(5, C_SKEW_I, 16'h8000);
+    monitor_set(6, C_IQ_GAIN, 16'h7fff);
+    monitor_set(7, C_IQ_PHASE, 16'h7fff);
+    monitor_inputs(i_second, q_second);
+    for (int l = 0; l < LANES; l++) monitor_clear(l);
+    mark = valid_rows;
+    quiet_off();
+    wait_smp(150);
+    quiet_on();
+    monitor_expect(mark, flags_second);
+
+    // writing 1 clears a flag, writing 0 or a bit above 3 leaves it
+    cfg_write(lane_reg(0, SAT_FLAGS), 32'hffff_fff2);
+    cfg_check_value(lane_reg(0, SAT_FLAGS), 32'h1);
+    cfg_write(lane_reg(0, SAT_FLAGS), 32'h1);
+    cfg_check_value(lane_reg(0, SAT_FLAGS), 32'h0);
+
+    // GAPS
+    // Lane 7's offset clamp also clips the zeroed data of invalid rows. Isolated valid rows
+    // never leave with out_valid high, so nothing counts.
+    monitor_restore();
+    monitor_set(0, C_OFF_I, 16'hf9c0);
+    monitor_set(1, C_OFF_Q, 16'h0640);
+    monitor_set(2, C_GAIN_I, 16'h6000);
+    monitor_set(3, C_GAIN_Q, 16'ha000);
+    monitor_set(4, C_SKEW_I, 16'h7fff);
+    monitor_set(5, C_SKEW_Q, 16'h7fff);
+    monitor_set(6, C_IQ_GAIN, 16'h7fff);
+    monitor_set(7, C_OFF_I, 16'h8000);
+    monitor_inputs(i_first, q_first);
+    for (int l = 0; l < LANES; l++) monitor_clear(l);
+    mark = valid_rows;
+    valid_every = 2;
+    quiet_off();
+    wait_smp(100);
+    valid_every = 3;
+    wait_smp(100);
+    quiet_on();
+    valid_every = 0;
+    if (valid_rows != mark) fail_now("isolated valid rows left with out_valid high");
+    monitor_expect(mark, flags_none);
+    quiet_off();
+    gap(1);
+    gap(2);
+    for (int k = 0; k < 6; k++) begin
+      wait_smp(k);
+      gap(1 + k % 3);
+    end
+    gap(5);
+    quiet_on();
+    monitor_expect(mark, flags_gaps);
+
+    // unmapped offsets beside the monitor, with every count and flag set
+    for (int l = 0; l < LANES; l++)
+      for (int offset = 9; offset < 16; offset++) cfg_write(lane_reg(l, offset), 32'hffff_ffff);
+    for (int l = 0; l < LANES; l++)
+      for (int offset = 9; offset < 16; offset++) cfg_check_value(lane_reg(l, offset), 32'h0);
+    monitor_expect(mark, flags_gaps);
+
+    // ALL ONES
+    // Lane 1 is loaded 128 rows short of all ones, lane 2 at all ones with its flags clear, and
+    // lane 3 512 rows short while rows flow, then read as it climbs.
+    cfg_write(lane_reg(1, SAT_COUNT), 32'hffff_ff80);
+    cfg_write(lane_reg(2, SAT_COUNT), 32'hffff_ffff);
+    cfg_write(lane_reg(2, SAT_FLAGS), 32'hf);
+    quiet_off();
+    wait_smp(40);
+    cfg_write(lane_reg(3, SAT_COUNT), 32'hffff_fe00);
+    previous = 32'hffff_fe00;
+    for (int k = 0; k < 12; k++) begin
+      cfg_read(lane_reg(3, SAT_COUNT), value, known);
+      if (!known) fail_now("SAT_COUNT of lane 3 not predicted");
+      if (value < previous) fail_now($sformatf("SAT_COUNT of lane 3 went from 0x%08h to 0x%08h", previous, value));
+      previous = value;
+    end
+    if (previous !== 32'hffff_ffff) fail_now($sformatf("SAT_COUNT of lane 3 reads 0x%08h, not all ones", previous));
+    cfg_write(lane_reg(4, SAT_COUNT), 32'hffff_fffe);
+    cfg_check_value(lane_reg(4, SAT_COUNT), 32'hffff_ffff);
+    quiet_on();
+    for (int l = 1; l < 5; l++) cfg_check_value(lane_reg(l, SAT_COUNT), 32'hffff_ffff);
+    cfg_check_value(lane_reg(2, SAT_FLAGS), 32'h2);
+
+    // FLAG CLEARS THAT MEET COUNTED ROWS
+    // Every lane takes offset clip rows. In each trial one lane takes a single gain clip row,
+    // one cycle later than in its previous trial, and then rows that clip nowhere, while its
+    // flags are cleared. The row on the edge of the clear keeps its own flag only and leaves
+    // 0x2, so some trial must read that.
+    monitor_restore();
+    for (int l = 0; l < LANES; l++) begin
+      monitor_set(l, C_OFF_I, 16'hf9c0);
+      monitor_set(l, C_GAIN_Q, 16'h6000);
+      monitor_row(l, 0);
+    end
+    quiet_off();
+    row_wins = 0;
+    for (int k = 0; k < 6 * LANES; k++) begin
+      target = k % LANES;
+      wait_smp(30);
+      fork
+        begin
+          wait_smp(1 + k / LANES);
+          #(period / 4.0);
+          monitor_row(target, 1);
+          @(negedge clk_smp);
+          #(period / 4.0);
+          monitor_row(target, 2);
+        end
+        cfg_write(lane_reg(target, SAT_FLAGS), 32'hf);
+      join
+      cfg_read(lane_reg(target, SAT_FLAGS), value, known);
+      if (!known) fail_now($sformatf("SAT_FLAGS of lane %0d not predicted", target));
+      if (value === 32'h2) row_wins++;
+      if (value === 32'h3 && !partial_clear[target]) begin
+        partial_clear[target] = 1;
+        cfg_write(lane_reg(target, SAT_FLAGS), 32'h1);
+        cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h2);
+      end
+      monitor_row(target, 0);
+    end
+    $display("%0d of %0d flag clears met the gain clip row on their edge", row_wins, 6 * LANES);
+    if (row_wins == 0) fail_now("no flag clear met a counted row on its edge");
+    foreach (partial_clear[l]) if (!partial_clear[l]) fail_now($sformatf("lane %0d never held flags 0x3", l));
+
+    // SAT_COUNT WRITES THAT MEET COUNTED ROWS
+    // Every row counts, so a write that also counted the row on its edge reads one off every
+    // timing that the model allows. A second read once the rows stop settles the timing.
+    for (int k = 0; k < 2 * LANES; k++) begin
+      target = k % LANES;
+      case (k % 4)
+        0: value = 32'h0;
+        1: value = 32'hffff_fffe - 32'(k / 4);
+        2: value = 32'h8000_0000 + 32'(k);
+        default: value = 32'h0000_1000 * 32'(k);
+      endcase
+      cfg_write(lane_reg(target, SAT_COUNT), value);
+      cfg_check(lane_reg(target, SAT_COUNT));
+      quiet_on();
+      cfg_check(lane_reg(target, SAT_COUNT));
+      quiet_off();
+    end
+
+    // one estimator, so that the loop bound is checked in this run too
+    quiet_on();
+    monitor_restore();
+    quiet_off();
+    gen_mode = GEN_RANDOM;
+    program_lane(4, 32'h0c0c_0a0a, 32'h0a0a_0a0a, 8'hfe);
+    wait_smp(200);
+    cfg_check(lane_reg(4, 16));
+    for (int l = 0; l < LANES; l++) monitor_check(l);
   endtask
 
 endmodule
diff -ruN a/designs/dfe_lane.json b/designs/dfe_lane.json
--- a/designs/dfe_lane.json
+++ b/designs/dfe_lane.json
@@ -51,7 +51,7 @@
     "data": [],
     "seconds": 40,
     "instance": "dut.u_lane0",
-    "plusargs": ["+test=workload", "+test=registers", "+test=log +cfg_period_ns=4.95", "+test=overwrite", "+test=corr", "+test=gaps", "+test=reset_smp", "+test=reset_cfg", "+test=reset_both", "+test=skew", "+test=mixed"]
+    "plusargs": ["+test=workload", "+test=registers", "+test=log +cfg_period_ns=4.95", "+test=overwrite", "+test=corr", "+test=gaps", "+test=reset_smp", "+test=reset_cfg", "+test=reset_both", "+test=skew", "+test=mixed", "+test=monitor"]
   },
   "spec": "doc/plan.rst",
   "model": "model/dfe_model.sv",
diff -ruN a/designs/panaca_dfe.json b/designs/panaca_dfe.json
--- a/designs/panaca_dfe.json
+++ b/designs/panaca_dfe.json
@@ -49,7 +49,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=registers", "+test=log +cfg_period_ns=4.95", "+test=overwrite", "+test=corr", "+test=gaps", "+test=reset_smp", "+test=reset_cfg", "+test=reset_both", "+test=skew", "+test=mixed"]
+    "plusargs": ["+test=workload", "+test=registers", "+test=log +cfg_period_ns=4.95", "+test=overwrite", "+test=corr", "+test=gaps", "+test=reset_smp", "+test=reset_cfg", "+test=reset_both", "+test=skew", "+test=mixed", "+test=monitor"]
   },
   "spec": "doc/plan.rst",
   "model": "model/dfe_model.sv",
