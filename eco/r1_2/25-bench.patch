diff -ruN a/tb/panaca_dfe_tb.sv b/tb/panaca_dfe_tb.sv
--- a/tb/panaca_dfe_tb.sv
+++ b/tb/panaca_dfe_tb.sv
@@ -92,7 +92,7 @@
   real          last_ack_time;
   longint       log_since;
   bit [15:0]    unmapped_top [5] = '{16'h0005, 16'h00ff, 16'h3fff, 16'h4400, 16'h7fff};
-  int           unmapped_lane [4] = '{16'h009, 16'h00f, 16'h018, 16'h1ff};
+  int           unmapped_lane [4] = '{16'h00a, 16'h00f, 16'h018, 16'h1ff};
 
   panaca_dfe dut (
     .clk_smp   (clk_smp),
@@ -124,7 +124,11 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
     if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 5.0;
-    watchdog_ns = (test_name == "monitor") ? 80000.0 : 60000.0;
+    case (test_name)
+      "monitor": watchdog_ns = 150000.0;
+      "gaps": watchdog_ns = 100000.0;
+      default: watchdog_ns = 60000.0;
+    endcase
     if ($value$plusargs("skew_cycles=%d", skew_cycles)) watchdog_ns += skew_cycles * period;
     sb = new(period, test_name == "corr" || test_name == "registers");
     verbose = $test$plusargs("verbose");
@@ -546,16 +550,21 @@
   // SATURATION MONITOR REGISTERS
   localparam int SAT_COUNT = 7;
   localparam int SAT_FLAGS = 8;
+  localparam int SAT_MASK = 9;
+  bit [3:0] mask_now [LANES];   // mask that the test expects in each lane
 
   task automatic monitor_check(int l);
     logic [31:0] count;
     logic [31:0] flags;
+    logic [31:0] mask;
     bit known;
     cfg_read(lane_reg(l, SAT_COUNT), count, known);
     if (!known) fail_now($sformatf("SAT_COUNT of lane %0d not predicted", l));
     cfg_read(lane_reg(l, SAT_FLAGS), flags, known);
     if (!known) fail_now($sformatf("SAT_FLAGS of lane %0d not predicted", l));
-    $display("lane %0d SAT_COUNT %0d SAT_FLAGS 0x%01h", l, count, flags);
+    cfg_read(lane_reg(l, SAT_MASK), mask, known);
+    if (!known) fail_now($sformatf("SAT_MASK of lane %0d not predicted", l));
+    $display("lane %0d SAT_COUNT %0d SAT_FLAGS 0x%01h SAT_MASK 0x%01h", l, count, flags, mask);
   endtask
 
   // RESETS
@@ -734,6 +743,9 @@
     adapt_all(8'h00);
     cfg_write(16'h0002, 32'h3);
     for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, 5), 32'h0000_0300);
+
+    // lanes 4 to 7 count ADC overloads only
+    for (int l = LANES / 2; l < LANES; l++) cfg_write(lane_reg(l, SAT_MASK), 32'h3);
     quiet_off();
     wait_smp(40);
     start_edge = edge_count;
@@ -794,6 +806,7 @@
       cfg_expect(lane_reg(l, 6), 32'h0);
       cfg_check_value(lane_reg(l, SAT_COUNT), 32'h0);
       cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
+      cfg_check_value(lane_reg(l, SAT_MASK), 32'hf);
       for (int j = 0; j < COEFS; j++) cfg_check(lane_reg(l, 16 + j));
       if (l == 0 || l == LANES - 1) begin
         for (int r = 1; r < 6; r++) begin
@@ -804,11 +817,16 @@
         cfg_check_value(lane_reg(l, SAT_COUNT), 32'hffff_ffff);
         cfg_write(lane_reg(l, SAT_FLAGS), 32'hffff_ffff);
         cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
+        cfg_write(lane_reg(l, SAT_MASK), 32'h0);
+        cfg_check_value(lane_reg(l, SAT_MASK), 32'h0);
+        cfg_write(lane_reg(l, SAT_MASK), 32'hffff_fff5);
+        cfg_check_value(lane_reg(l, SAT_MASK), 32'h5);
+        cfg_check_value(lane_reg(l, SAT_COUNT), 32'hffff_ffff);
         if (l == 0) cfg_write(lane_reg(l, SAT_COUNT), 32'h0);
         cfg_write(lane_reg(l, 0), 32'hffff_ffff);
         cfg_write(lane_reg(l, 6), 32'hffff_ffff);
         foreach (unmapped_lane[a]) cfg_write(lane_reg(l, unmapped_lane[a]), 32'hffff_ffff);
-        cfg_expect(lane_reg(l, 0), {16'd0, 4'd1, 4'(DERIV_TAPS), 5'd0, 3'(l)});
+        cfg_expect(lane_reg(l, 0), {16'd0, 4'd2, 4'(DERIV_TAPS), 5'd0, 3'(l)});
         cfg_expect(lane_reg(l, 6), 32'h0);
         foreach (unmapped_lane[a]) cfg_expect(lane_reg(l, unmapped_lane[a]), 32'h0);
         cfg_write(lane_reg(l, 5), 32'h1);
@@ -1264,6 +1282,8 @@
 
     // monitor writes against rst_n
     monitor_writes_reset();
+    mask_writes_clipping();
+    mask_writes_reset();
   endtask
 
   // RST_N IN EVERY PHASE OF A TRANSFER
@@ -1346,6 +1366,8 @@
     for (int l = 0; l < LANES; l++) cfg_check(lane_reg(l, 16 + l));
   endtask
 
+  bit [3:0] cut_mask [LANES] = '{4'h0, 4'h1, 4'h2, 4'h9, 4'h4, 4'h8, 4'h6, 4'hc};   // lane 3 counts offset clips
+
   // RST_CFG_N IN EVERY CYCLE OF A TRANSFER
   // Every other cut keeps the request up across the reset, so that the bridge meets it on the
   // first edge that samples rst_cfg_n high. After the other cuts a new request starts on that edge.
@@ -1359,8 +1381,10 @@
     adapt_all(8'h03);
     cfg_write(16'h0004, 32'h5a5a_5a5a);
 
-    // every SAT_COUNT holds a value, and lane 3 counts the rows that its offset clamp clips
+    // every SAT_COUNT and SAT_MASK holds a value, and lane 3 counts the rows that its offset
+    // clamp clips
     for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, SAT_COUNT), 32'h5a00_0000 + 32'(l));
+    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, SAT_MASK), 32'(cut_mask[l]));
     quiet_write(lane_reg(3, 16 + C_OFF_I), 32'h0000_8000);
     for (int d = 0; d < 16; d++) begin
       case (d % 4)
@@ -1386,6 +1410,7 @@
       keep_request = 0;
       cfg_check(target);
       cfg_check(lane_reg(d % 8, SAT_COUNT));
+      cfg_check_value(lane_reg(d % 8, SAT_MASK), 32'(cut_mask[d % 8]));
       cfg_check(16'h0004);
       cfg_check(lane_reg((d + 3) % 8, 2));
       cfg_check(lane_reg((d + 5) % 8, 4));
@@ -1417,6 +1442,27 @@
         cfg_check_value(lane_reg(l, SAT_COUNT), 32'h5a00_0000 + 32'(l));
         cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
       end
+      cfg_check_value(lane_reg(l, SAT_MASK), 32'(cut_mask[l]));
+    end
+
+    // SAT_MASK writes of lane 3 cut in each clk_cfg cycle, each taking place once or not at all.
+    // Its offset clamp still clips, so the count shows which mask the rows met.
+    for (int d = 0; d < 16; d++) begin
+      value = (d % 2 == 0) ? 32'hffff_fff8 : 32'h0000_0001;
+      keep_request = (d % 4 == 1);
+      fork
+        cfg_write(lane_reg(3, SAT_MASK), value);
+        begin
+          @(negedge clk_cfg);
+          repeat (d) @(negedge clk_cfg);
+          pulse_rst_cfg_n(4);
+        end
+      join
+      keep_request = 0;
+      wait_smp(20);
+      cfg_check(lane_reg(3, SAT_MASK));
+      cfg_check(lane_reg(3, SAT_COUNT));
+      cfg_check(lane_reg(3, SAT_FLAGS));
     end
   endtask
 
@@ -1531,8 +1577,9 @@
     gen_amp = 1500;
     power_up(72, 4);
     wait_released();
+    foreach (mask_now[m]) mask_now[m] = 4'hf;
     for (int k = 0; k < 60; k++) begin
-      action = $urandom_range(9);
+      action = $urandom_range(12);
       l = $urandom_range(LANES - 1);
       case (action)
         0: quiet_write(lane_reg(l, 1), $urandom_range(255));
@@ -1548,12 +1595,27 @@
         7: cfg_check(lane_reg(l, $urandom_range(5)));
         8: if (k % 20 == 8) begin
           pulse_rst_n(8 + $urandom_range(30));
+          while ($realtime < rst_fall_time + 106.0 * period) @(negedge clk_smp);
           wait_released();
+          foreach (mask_now[m]) mask_now[m] = 4'hf;
         end
-        default: begin
+        9: begin
           cfg_write(16'h0004, $urandom());
           cfg_check(16'h0004);
         end
+
+        // A random mask while rows flow, half the time on a lane whose offset clamp clips every
+        // row with I of at least 0. The count read in a quiet stretch settles the write's timing.
+        10, 11: begin
+          if ($urandom_range(1)) quiet_write(lane_reg(l, 16 + C_OFF_I), 32'h0000_8000);
+          mask_write(l, $urandom());
+          cfg_check(lane_reg(l, SAT_COUNT));
+          quiet_on();
+          cfg_check_value(lane_reg(l, SAT_MASK), {28'd0, mask_now[l]});
+          cfg_check(lane_reg(l, SAT_COUNT));
+          quiet_off();
+        end
+        default: cfg_check(lane_reg(l, SAT_COUNT + $urandom_range(2)));
       endcase
     end
     adapt_all(8'h00);
@@ -1563,6 +1625,7 @@
 
     // monitor reads aimed at the reset and the drain
     monitor_reads_reset();
+    mask_reads_reset();
   endtask
 
   // MONITOR AGAINST RST_N
@@ -1782,7 +1845,7 @@
     power_up(72, 4);
     wait_released();
     gen_mode = GEN_FIXED;
-    for (int l = 0; l < LANES; l++) cfg_check_value(lane_reg(l, 0), {16'd0, 4'd1, 4'(DERIV_TAPS), 5'd0, 3'(l)});
+    for (int l = 0; l < LANES; l++) cfg_check_value(lane_reg(l, 0), {16'd0, 4'd2, 4'(DERIV_TAPS), 5'd0, 3'(l)});
 
     // ONE CLAMP PER LANE
     // Offset and gain in I and in Q, skew in I and in Q, I/Q from s_q and from s_i. A large I
@@ -1864,9 +1927,9 @@
 
     // unmapped offsets beside the monitor, with every count and flag set
     for (int l = 0; l < LANES; l++)
-      for (int offset = 9; offset < 16; offset++) cfg_write(lane_reg(l, offset), 32'hffff_ffff);
+      for (int offset = 10; offset < 16; offset++) cfg_write(lane_reg(l, offset), 32'hffff_ffff);
     for (int l = 0; l < LANES; l++)
-      for (int offset = 9; offset < 16; offset++) cfg_check_value(lane_reg(l, offset), 32'h0);
+      for (int offset = 10; offset < 16; offset++) cfg_check_value(lane_reg(l, offset), 32'h0);
     monitor_expect(mark, flags_gaps);
 
     // ALL ONES
@@ -1951,6 +2014,9 @@
       quiet_off();
     end
 
+    // COUNT MASK
+    mask_cases();
+
     // one estimator, so that the loop bound is checked in this run too
     quiet_on();
     monitor_restore();
@@ -1962,4 +2028,365 @@
     for (int l = 0; l < LANES; l++) monitor_check(l);
   endtask
 
+  // COUNT MASK
+  // Each lane clips at one clamp on every valid row, as in the monitor run, and SAT_MASK decides
+  // whether those rows count. Masks, clears and expected counts change only in quiet stretches.
+  longint   mask_expected [LANES];
+
+  task automatic mask_write(int l, bit [31:0] value);
+    cfg_write(lane_reg(l, SAT_MASK), value);
+    mask_now[l] = value[3:0];
+  endtask
+
+  // one clamp per lane, in I or in Q; returns the flag that each lane sets
+  task automatic mask_clamps(int setting, output bit [3:0] flags [LANES]);
+    shortint i_first [LANES] = '{2000, 100, 1800, -2000, 1000, 2000, 100, 2000};
+    shortint q_first [LANES] = '{100, -2000, 100, 1800, -1500, 100, 1500, 100};
+    bit [3:0] flags_first [LANES] = '{4'h1, 4'h1, 4'h2, 4'h2, 4'h4, 4'h4, 4'h8, 4'h0};
+    shortint i_second [LANES] = '{-2000, 100, 1800, 100, -1500, 100, 2000, 1500};
+    shortint q_second [LANES] = '{100, 2000, 100, 1800, 100, -1200, 100, 100};
+    bit [3:0] flags_second [LANES] = '{4'h1, 4'h1, 4'h2, 4'h2, 4'h4, 4'h4, 4'h0, 4'h8};
+    monitor_restore();
+    if (setting == 0) begin
+      monitor_set(0, C_OFF_I, 16'hf9c0);
+      monitor_set(1, C_OFF_Q, 16'h0640);
+      monitor_set(2, C_GAIN_I, 16'h6000);
+      monitor_set(3, C_GAIN_Q, 16'ha000);
+      monitor_set(4, C_SKEW_I, 16'h7fff);
+      monitor_set(5, C_SKEW_Q, 16'h7fff);
+      monitor_set(6, C_IQ_GAIN, 16'h7fff);
+      monitor_inputs(i_first, q_first);
+      flags = flags_first;
+    end else begin
+      monitor_set(0, C_OFF_I, 16'h0640);
+      monitor_set(1, C_OFF_Q, 16'hf9c0);
+      monitor_set(2, C_GAIN_I, 16'ha000);
+      monitor_set(3, C_GAIN_Q, 16'h6000);
+      monitor_set(4, C_SKEW_Q, 16'h8000);
+      monitor_set(5, C_SKEW_I, 16'h8000);
+      monitor_set(7, C_IQ_PHASE, 16'h7fff);
+      monitor_inputs(i_second, q_second);
+      flags = flags_second;
+    end
+  endtask
+
+  // every lane against the model and against the rows that its mask let count since `mark`
+  task automatic mask_expect(longint mark, bit [3:0] flags [LANES]);
+    for (int l = 0; l < LANES; l++) begin
+      if ((flags[l] & mask_now[l]) != 0) mask_expected[l] += valid_rows - mark;
+      cfg_check_value(lane_reg(l, SAT_COUNT), 32'(mask_expected[l]));
+      cfg_check_value(lane_reg(l, SAT_FLAGS), {28'd0, flags[l]});
+      cfg_check_value(lane_reg(l, SAT_MASK), {28'd0, mask_now[l]});
+    end
+  endtask
+
+  // rows clipping at the offset clamp of every lane, and nothing else
+  task automatic mask_offset_rows();
+    monitor_restore();
+    for (int l = 0; l < LANES; l++) begin
+      monitor_set(l, C_OFF_I, 16'hf9c0);
+      monitor_row(l, 0);
+    end
+  endtask
+
+  task automatic mask_cases();
+    bit [3:0] flags [LANES];
+    bit [3:0] masks [6];
+    logic [31:0] value;
+    bit known;
+    longint mark;
+    int target;
+    for (int l = 0; l < LANES; l++) begin
+      cfg_check_value(lane_reg(l, SAT_MASK), 32'hf);
+      mask_now[l] = 4'hf;
+    end
+
+    // EACH MASK BIT ALONE
+    // Every clamp in I and in Q meets each single mask bit in some lane. The first phase of each
+    // setting has mask 0, so the flags that it reads were set by rows that counted nowhere. The
+    // last keeps 0xF, the reset value, and counts as release 1.1 does.
+    for (int setting = 0; setting < 2; setting++) begin
+      quiet_on();
+      mask_clamps(setting, flags);
+      for (int l = 0; l < LANES; l++) begin
+        cfg_write(lane_reg(l, SAT_COUNT), 32'h0);
+        mask_expected[l] = 0;
+      end
+      for (int phase = 0; phase < 6; phase++) begin
+        for (int l = 0; l < LANES; l++) begin
+          case (phase)
+            0: mask_write(l, 32'hffff_fff0);
+            5: mask_write(l, 32'h0000_000f);
+            default: mask_write(l, 32'(1 << ((l + phase) % 4)));
+          endcase
+          cfg_write(lane_reg(l, SAT_FLAGS), 32'hf);
+        end
+        mark = valid_rows;
+        quiet_off();
+        wait_smp(100);
+        quiet_on();
+        mask_expect(mark, flags);
+      end
+      quiet_off();
+    end
+
+    // MASK WRITES THAT MEET COUNTED ROWS
+    // Every row of every lane clips at the offset clamp, and each write stops or starts the
+    // count of its lane. The row on the edge after the write is judged with the old mask, so a
+    // lane that used the new one there reads one off every timing that the model allows. A
+    // second read once the rows stop settles the timing.
+    quiet_on();
+    mask_offset_rows();
+    for (int l = 0; l < LANES; l++) cfg_write(lane_reg(l, SAT_FLAGS), 32'hf);
+    quiet_off();
+    masks = '{4'he, 4'h1, 4'h0, 4'hf, 4'h2, 4'h9};
+    for (int k = 0; k < 6 * LANES; k++) begin
+      target = k % LANES;
+      wait_smp(20 + k % 7);
+      mask_write(target, {28'h5a5a5a5, masks[k / LANES]});
+      cfg_check(lane_reg(target, SAT_COUNT));
+      quiet_on();
+      cfg_check(lane_reg(target, SAT_COUNT));
+      cfg_check_value(lane_reg(target, SAT_MASK), {28'd0, mask_now[target]});
+      quiet_off();
+    end
+
+    // MASK AND FLAGS WRITES ONE AFTER THE OTHER
+    // Each lane holds the offset flag. A mask write whose data would clear it must not, and a
+    // flags write whose data differs from the mask must leave the mask. Both orders, with the
+    // second request raised as soon as the first ends, and each write after an access whose
+    // address bit 0 differs from its own.
+    quiet_on();
+    back_to_back = 1;
+    for (int l = 0; l < LANES; l++) begin
+      cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h1);
+      mask_write(l, 32'h3);
+      cfg_write(lane_reg(l, SAT_FLAGS), 32'h2);
+      cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h1);
+      cfg_check_value(lane_reg(l, SAT_MASK), 32'h3);
+      cfg_write(lane_reg(l, SAT_FLAGS), 32'h1);
+      cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h0);
+      cfg_check_value(lane_reg(l, SAT_MASK), 32'h3);
+    end
+    back_to_back = 0;
+    quiet_off();
+    wait_smp(40);
+    quiet_on();
+    back_to_back = 1;
+    for (int l = 0; l < LANES; l++) begin
+      cfg_check(lane_reg(l, SAT_COUNT));
+      cfg_write(lane_reg(l, SAT_FLAGS), 32'he);
+      mask_write(l, 32'h5);
+      cfg_check_value(lane_reg(l, SAT_FLAGS), 32'h1);
+      cfg_check_value(lane_reg(l, SAT_MASK), 32'h5);
+    end
+    back_to_back = 0;
+    quiet_off();
+
+    // The same pairs while every row clips, against the model only. The count read in a quiet
+    // stretch settles the timings of each lane's writes, which would otherwise multiply from
+    // lane to lane past the scoreboard's limit.
+    for (int l = 0; l < LANES; l++) begin
+      cfg_check(lane_reg(l, SAT_COUNT));
+      cfg_write(lane_reg(l, SAT_FLAGS), 32'hf);
+      mask_write(l, (l % 2 == 0) ? 32'h2 : 32'h1);
+      cfg_check(lane_reg(l, SAT_FLAGS));
+      mask_write(l, 32'hd);
+      cfg_write(lane_reg(l, SAT_FLAGS), 32'h1);
+      cfg_check(lane_reg(l, SAT_MASK));
+      quiet_on();
+      cfg_check(lane_reg(l, SAT_COUNT));
+      quiet_off();
+    end
+
+    // ALL ONES
+    // Lanes 2 and 6 climb to all ones and stay there through every mask change.
+    for (int l = 2; l < LANES; l += 4) begin
+      mask_write(l, 32'h1);
+      cfg_write(lane_reg(l, SAT_COUNT), 32'hffff_ffe0);
+    end
+    wait_smp(60);
+    masks = '{4'h0, 4'h1, 4'hf, 4'h2, 4'h3, 4'h1};
+    for (int k = 0; k < 6; k++) begin
+      for (int l = 2; l < LANES; l += 4) begin
+        mask_write(l, 32'(masks[k]));
+        cfg_check_value(lane_reg(l, SAT_COUNT), 32'hffff_ffff);
+      end
+    end
+
+    // SAT_COUNT WRITTEN WHILE SAT_MASK IS 0
+    // Lane 5 holds the written value while its rows clip, then counts again from it.
+    mask_write(5, 32'h0);
+    cfg_write(lane_reg(5, SAT_COUNT), 32'h1234_5678);
+    for (int k = 0; k < 4; k++) begin
+      wait_smp(30);
+      cfg_check_value(lane_reg(5, SAT_COUNT), 32'h1234_5678);
+    end
+    mask_write(5, 32'h1);
+    wait_smp(30);
+    cfg_read(lane_reg(5, SAT_COUNT), value, known);
+    if (!known) fail_now("SAT_COUNT of lane 5 not predicted");
+    if (value <= 32'h1234_5678) fail_now($sformatf("SAT_COUNT of lane 5 reads 0x%08h after the mask opened", value));
+  endtask
+
+  // MASK WRITES AGAINST RST_N
+  // A write acknowledged before the drain ends is lost to the reset and reads 0xF, one
+  // acknowledged after it loads. Every fourth step lets rows clip after the reset, so that they
+  // count under the reset value.
+  task automatic mask_writes_reset();
+    int target;
+    bit [31:0] value;
+    logic [31:0] rdata;
+    real fall_time;
+    real ack_time;
+    bit [3:0] after;
+    int late;
+    late = 0;
+    for (int d = 0; d < 56; d++) begin
+      target = (d * 3) % LANES;
+      value = 32'hffff_fff0 | 32'(d % 15);
+      monitor_meets_reset(1, target, SAT_MASK, value, d + 1, rdata, fall_time, ack_time);
+      wait_released();
+      if (ack_time > fall_time) late++;
+      after = (ack_time > fall_time + 72.0 * period) ? value[3:0] : 4'hf;
+      if (ack_time > fall_time + 60.0 * period && ack_time < fall_time + 72.0 * period)
+        cfg_check(lane_reg(target, SAT_MASK));
+      else
+        cfg_check_value(lane_reg(target, SAT_MASK), {28'd0, after});
+      if (d % 4 == 0) begin
+        monitor_clip_on(target);
+        monitor_check(target);
+      end
+    end
+    $display("%0d of 56 mask writes met rst_n before their cfg_ack", late);
+
+    // mask writes requested during the drain, the hold and the release load once reset_done rises
+    for (int k = 0; k < 6; k++) begin
+      target = (k * 3 + 1) % LANES;
+      value = 32'h3c00_0000 + 32'(k);
+      fork
+        pulse_rst_n((k < 3) ? 72 : 8);
+        begin
+          if (k == 5) begin
+            @(posedge rst_n);
+            request_now = 1;
+          end else begin
+            wait_smp(request_delay[k]);
+          end
+          cfg_write(lane_reg(target, SAT_MASK), value);
+        end
+      join
+      wait_released();
+      cfg_check_value(lane_reg(target, SAT_MASK), {28'd0, value[3:0]});
+    end
+  endtask
+
+  // MASK WRITES TO A CLIPPING LANE AGAINST RST_N
+  // Lane 0 and the written lane clip at the offset clamp on valid rows while the write is under
+  // way, and rst_n is first sampled low in clk_cfg cycle c after the edge that takes the request.
+  // Every value leaves the offset bit clear, so a mask that survived the reset would also stop
+  // the count that follows it.
+  localparam int CLIPPING_CYCLES = 13;
+
+  task automatic mask_writes_clipping();
+    int target;
+    bit [31:0] value;
+    logic [31:0] rdata;
+    bit known;
+    real request_time;
+    real fall_time;
+    real ack_time;
+    bit [3:0] after;
+    bit [CLIPPING_CYCLES-1:0] cycles_hit;
+    int cycle;
+    int late;
+    int loaded;
+    longint mark;
+    shortint rows_i [LANES];
+    shortint rows_q [LANES];
+    late = 0;
+    loaded = 0;
+    cycles_hit = '0;
+    for (int c = 0; c < CLIPPING_CYCLES; c++) begin
+      target = (c * 5 + 2) % LANES;
+      value = 32'h5a5a_5a50 | 32'((c % 7) * 2);
+      monitor_clip_on(target);
+      cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h1);
+      @(negedge clk_cfg);
+      request_time = $realtime + 1.5 * cfg_period;
+      monitor_meets_reset(1, target, SAT_MASK, value, 5 * c + 2 + c % 4, rdata, fall_time, ack_time);
+      wait_released();
+      if (ack_time > fall_time) late++;
+      cycle = int'($floor((fall_time - request_time) / cfg_period));
+      if (cycle >= 0 && cycle < CLIPPING_CYCLES) cycles_hit[cycle] = 1;
+
+      // mask, flags and count after the reset
+      if (ack_time > fall_time + 60.0 * period && ack_time < fall_time + 72.0 * period) begin
+        cfg_read(lane_reg(target, SAT_MASK), rdata, known);
+        if (!known) fail_now($sformatf("SAT_MASK of lane %0d not predicted", target));
+        after = rdata[3:0];
+        if (after != 4'hf) loaded++;
+      end else begin
+        after = (ack_time > fall_time + 72.0 * period) ? value[3:0] : 4'hf;
+        if (after != 4'hf) loaded++;
+        cfg_check_value(lane_reg(target, SAT_MASK), {28'd0, after});
+      end
+      cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h0);
+      cfg_check_value(lane_reg(target, SAT_COUNT), 32'h0);
+      if (target != 0) begin
+        cfg_check_value(lane_reg(0, SAT_COUNT), 32'h0);
+        cfg_check_value(lane_reg(0, SAT_FLAGS), 32'h0);
+      end
+
+      // every valid row of the lane clips at the offset clamp and counts under the mask it holds
+      quiet_on();
+      for (int l = 0; l < LANES; l++) begin
+        rows_i[l] = (l == target) ? 16'sd2000 : 16'sd100;
+        rows_q[l] = 16'sd100;
+      end
+      monitor_inputs(rows_i, rows_q);
+      gen_mode = GEN_FIXED;
+      monitor_set(target, C_OFF_I, 16'hf9c0);
+      mark = valid_rows;
+      quiet_off();
+      wait_smp(60);
+      quiet_on();
+      cfg_check_value(lane_reg(target, SAT_COUNT), after[0] ? 32'(valid_rows - mark) : 32'h0);
+      cfg_check_value(lane_reg(target, SAT_FLAGS), 32'h1);
+      monitor_restore();
+      gen_mode = GEN_RANDOM;
+      quiet_off();
+    end
+    $display("%0d of %0d mask writes to clipping lanes met rst_n before their cfg_ack, %0d loaded after the reset",
+             late, CLIPPING_CYCLES, loaded);
+    if (cycles_hit != '1)
+      fail_now($sformatf("rst_n missed clk_cfg cycles of the mask write, hit 0b%b", cycles_hit));
+  endtask
+
+  // MASK READS AGAINST RST_N
+  // The mask is written in a quiet stretch first. A read acknowledged in the drain returns it,
+  // a read acknowledged after the drain returns the reset value.
+  task automatic mask_reads_reset();
+    int target;
+    logic [31:0] rdata;
+    real fall_time;
+    real ack_time;
+    int early;
+    early = 0;
+    for (int d = 0; d < 28; d++) begin
+      target = (d * 5) % LANES;
+      quiet_write(lane_reg(target, SAT_MASK), 32'h6);
+      monitor_meets_reset(0, target, SAT_MASK, 32'h0, 2 * d + 1, rdata, fall_time, ack_time);
+      if (ack_time < fall_time + 60.0 * period) begin
+        early++;
+        if (rdata !== 32'h6)
+          fail_now($sformatf("SAT_MASK of lane %0d acknowledged in the drain reads 0x%08h", target, rdata));
+      end
+      if (ack_time > fall_time + 72.0 * period && rdata !== 32'hf)
+        fail_now($sformatf("SAT_MASK of lane %0d acknowledged after the drain reads 0x%08h", target, rdata));
+      wait_released();
+    end
+    $display("%0d of 28 mask reads were acknowledged before the drain ended", early);
+  endtask
+
 endmodule
