// Scoreboard that runs the reference model under every timing the specification leaves open.
package dfe_bench_pkg;
  import dfe_pkg::*;
  import dfe_model_pkg::*;

  localparam int  HYP_LIMIT = 400;
  localparam int  RELEASE_WINDOW = 400;     // clk_smp cycles allowed from rst_n rising to reset_done
  localparam real GRACE_NS = 40.0;          // clk_q half may still finish an access cut by rst_cfg_n

  class dfe_scoreboard;

    // The model runs as a set of hypotheses. Each one fixes a choice that the ports cannot show
    // at once (reset_done edges, the clk_q cycle of a register access), and an observation that
    // contradicts it removes it. An empty set is a mismatch.
    dfe_model  hyp [$];
    real       period;
    longint    t_now;
    bit        failed;
    int        fail_count;
    int        max_hyps;
    bit        rst_low_prev;
    longint    rise_edge;
    bit        track_corr;
    bit        verbose;

    real       apply_min;                   // from the request's sampling edge
    real       apply_max;
    real       apply_to_ack_min;

    // OPEN ACCESS
    bit        acc_open;
    bit        acc_wr;
    bit [15:0] acc_addr;
    bit [31:0] acc_wdata;
    real       acc_min_time;
    bit        acc_cut;
    real       acc_cut_time;
    real       acc_sampled;
    bit        acc_waited;                  // the last access may have waited for the engine
    int        waited_reads;                // accumulator reads that waited in every timing

    // RESET RECORD
    longint    last_r_edge;
    int        release_delay;

    // COEFFICIENT HISTORY FOR THE LOG
    longint    hist_edge [LANES][$];
    bit [127:0] hist_vec [LANES][$];
    bit [127:0] last_set [LANES][$];

    function new(real clock_period, bit corr);
      dfe_model first;
      period = clock_period;
      track_corr = corr;
      first = new();
      first.track_corr = corr;
      hyp.push_back(first);
      rst_low_prev = 1;
      rise_edge = NEVER;
      acc_open = 0;
      acc_cut = 0;
      max_hyps = 1;
      apply_min = 1.0e9;
      apply_max = -1.0;
      apply_to_ack_min = 1.0e9;
      last_r_edge = -1;
      release_delay = -1;
    endfunction

    function real edge_time(longint t);
      return period / 2.0 + period * t;
    endfunction

    function void fail(string text);
      failed = 1;
      fail_count++;
      if (fail_count <= 10) $display("MISMATCH t=%0t edge %0d: %s", $realtime, t_now, text);
    endfunction

    // ONE CLK_SMP EDGE
    function void clock_edge(longint t, bit rst_low, bit adc_valid, logic [191:0] adc_data,
                             logic out_valid, logic [223:0] out_data, bit judge);
      dfe_model next [$];
      dfe_model child;
      t_now = t;

      // reset_done falls on this edge or within three more
      if (rst_low && !rst_low_prev) begin
        next = {};
        foreach (hyp[h]) begin
          if (!hyp[h].in_reset && hyp[h].f_edge == NEVER) begin
            for (int d = 0; d < 4; d++) begin
              child = hyp[h].clone();
              child.fall(t + d);
              next.push_back(child);
            end
          end else begin
            next.push_back(hyp[h]);
          end
        end
        hyp = next;
      end
      if (!rst_low && rst_low_prev) rise_edge = t;
      rst_low_prev = rst_low;

      foreach (hyp[h]) hyp[h].step(t, adc_valid, adc_data);

      // reset_done rises on this edge
      if (!rst_low && rise_edge != NEVER) begin
        next = {};
        foreach (hyp[h]) begin
          if (hyp[h].in_reset && t > rise_edge && t >= hyp[h].r_floor) begin
            if (t > rise_edge + RELEASE_WINDOW && t > hyp[h].r_floor + RELEASE_WINDOW) continue;
            child = hyp[h].clone();
            child.release_at(t);
            next.push_back(child);
          end
        end
        foreach (next[h]) hyp.push_back(next[h]);
      end

      if (acc_open) fork_access(t);
      if (acc_cut && edge_time(t) > acc_cut_time + GRACE_NS) access_close();

      if (judge) compare(out_valid, out_data);
      if (hyp.size() > 1 && (t % 8 == 0 || hyp.size() > 24)) merge();
      if (hyp.size() > max_hyps) max_hyps = hyp.size();
      if (hyp.size() > HYP_LIMIT) begin
        fail($sformatf("%0d timing hypotheses open, the bench has lost track", hyp.size()));
        hyp = hyp[0:0];
      end
      if (hyp.size() > 0 && !hyp[0].in_reset && hyp[0].r_edge != last_r_edge && all_released()) begin
        last_r_edge = hyp[0].r_edge;
        release_delay = int'(last_r_edge - rise_edge);
      end
      record_history(t);
      if (verbose && t % 1000 == 0) $display("edge %0d: %0d timing hypotheses", t, hyp.size());
      foreach (hyp[h]) if (hyp[h].loop_fail) fail("LMS loop longer than 24 clk_smp cycles");
    endfunction

    function bit all_released();
      foreach (hyp[h]) if (hyp[h].in_reset || hyp[h].r_edge != hyp[0].r_edge) return 0;
      return 1;
    endfunction

    // OUTPUT CHECK
    function void compare(logic out_valid, logic [223:0] out_data);
      dfe_model keep [$];
      dfe_model first;
      bit good;
      if (hyp.size() == 0) return;
      first = hyp[0];
      foreach (hyp[h]) begin
        good = (out_valid === hyp[h].o_valid);
        if (good && hyp[h].o_valid) begin
          for (int l = 0; l < LANES; l++) begin
            if (out_data[28*l +: 14] !== 14'(hyp[h].o_i[l])) good = 0;
            if (out_data[28*l+14 +: 14] !== 14'(hyp[h].o_q[l])) good = 0;
          end
        end
        if (good) keep.push_back(hyp[h]);
      end
      if (keep.size() == 0) begin
        if (out_valid !== first.o_valid) begin
          fail($sformatf("out_valid %b, model %b (row captured at edge %0d)", out_valid, first.o_valid, t_now - 17));
        end else begin
          for (int l = 0; l < LANES; l++)
            if (out_data[28*l +: 28] !== {14'(first.o_q[l]), 14'(first.o_i[l])})
              fail($sformatf("lane %0d out I %0d Q %0d, model I %0d Q %0d (row captured at edge %0d)", l,
                             $signed(out_data[28*l +: 14]), $signed(out_data[28*l+14 +: 14]),
                             first.o_i[l], first.o_q[l], t_now - 17));
        end
        keep.push_back(first);
      end
      hyp = keep;
    endfunction

    function void merge();
      dfe_model keep [$];
      bit dup;
      foreach (hyp[h]) begin
        dup = 0;
        foreach (keep[k]) if (keep[k].same_as(hyp[h])) begin
          dup = 1;
          if (hyp[h].access == ACCESS_DONE) begin
            if (hyp[h].cfg_edge < keep[k].cfg_edge) keep[k].cfg_edge = hyp[h].cfg_edge;
            if (hyp[h].cfg_edge_last > keep[k].cfg_edge_last) keep[k].cfg_edge_last = hyp[h].cfg_edge_last;
          end
          break;
        end
        if (!dup) keep.push_back(hyp[h]);
      end
      hyp = keep;
    endfunction

    // REGISTER ACCESS
    function void access_begin(bit wr, bit [15:0] addr, bit [31:0] wdata, real sampled_time);
      if (acc_cut) access_close();
      acc_open = 1;
      acc_wr = wr;
      acc_addr = addr;
      acc_wdata = wdata;
      acc_sampled = sampled_time;
      acc_min_time = sampled_time + 4.0;
      foreach (hyp[h]) hyp[h].access_start(wr, addr, wdata);
    endfunction

    function bit config_write();
      return acc_wr && acc_addr[15] && acc_addr[9:0] >= 10'h001 && acc_addr[9:0] <= 10'h004;
    endfunction

    function void fork_access(longint t);
      dfe_model child;
      dfe_model added [$];
      bit edge_ok;
      if (edge_time(t) < acc_min_time) return;
      if (acc_cut && edge_time(t) > acc_cut_time + GRACE_NS) return;
      foreach (hyp[h]) begin
        if (hyp[h].access != ACCESS_PENDING || hyp[h].in_reset || t <= hyp[h].r_edge) continue;
        edge_ok = config_write() ? hyp[h].h_edge(t) : hyp[h].q_edge(t);
        if (!edge_ok) continue;
        if (t > hyp[h].f_edge && (t > hyp[h].f_edge + 24 || acc_min_time > edge_time(hyp[h].f_edge))) continue;
        child = hyp[h].clone();
        child.access_apply(t);
        added.push_back(child);
      end
      foreach (added[h]) hyp.push_back(added[h]);
    endfunction

    // Returns 1 when the model knows the read value; unknown reads are left to the test.
    function bit access_ack(real ack_time, logic [31:0] rdata);
      dfe_model keep [$];
      bit known;
      bit found;
      known = 1;
      found = 0;
      foreach (hyp[h]) begin
        if (hyp[h].access != ACCESS_DONE) continue;
        if (edge_time(hyp[h].cfg_edge) > ack_time - 5.0) continue;
        found = 1;
        if (!acc_wr && hyp[h].cfg_rknown && rdata !== hyp[h].cfg_rdata) continue;
        if (!hyp[h].cfg_rknown) known = 0;
        keep.push_back(hyp[h]);
      end
      if (!found) begin
        fail($sformatf("cfg_ack for %s 0x%04h, but no timing allows the access by then",
                       acc_wr ? "write" : "read", acc_addr));
      end else if (keep.size() == 0) begin
        foreach (hyp[h]) if (hyp[h].access == ACCESS_DONE) begin
          fail($sformatf("read 0x%04h gave 0x%08h, model 0x%08h", acc_addr, rdata, hyp[h].cfg_rdata));
          break;
        end
      end
      if (verbose && keep.size() > 0) begin
        $write("cfg_ack of %s 0x%04h 0x%08h: possible at", acc_wr ? "write" : "read", acc_addr, rdata);
        foreach (keep[h]) $write(" %0.1f-%0.1f", edge_time(keep[h].cfg_edge) - acc_min_time + 4.0,
                                 edge_time(keep[h].cfg_edge_last) - acc_min_time + 4.0);
        $display(" ns after the request");
      end
      if (keep.size() > 0) hyp = keep;
      read_waited();
      if (keep.size() == 1 && !acc_cut && keep[0].cfg_edge == keep[0].cfg_edge_last) begin
        if (edge_time(keep[0].cfg_edge) - acc_min_time + 4.0 < apply_min) apply_min = edge_time(keep[0].cfg_edge) - acc_min_time + 4.0;
        if (edge_time(keep[0].cfg_edge) - acc_min_time + 4.0 > apply_max) apply_max = edge_time(keep[0].cfg_edge) - acc_min_time + 4.0;
        if (ack_time - edge_time(keep[0].cfg_edge) < apply_to_ack_min) apply_to_ack_min = ack_time - edge_time(keep[0].cfg_edge);
      end
      acc_open = 0;
      acc_cut = 0;
      foreach (hyp[h]) hyp[h].access = ACCESS_NONE;
      merge();
      if (verbose) $display("cfg_ack of %s 0x%04h leaves %0d timing hypotheses", acc_wr ? "write" : "read", acc_addr,
                            hyp.size());
      return known && keep.size() > 0;
    endfunction

    // An accumulator read starts on the third clk_q edge after the edge that samples the request,
    // once the synchronizer has passed it. The timing that applied it there tells whether the read
    // waited for the engine's write. Where no such timing is left the wait is allowed.
    function void read_waited();
      longint start;
      bit matched;
      acc_waited = 1;
      if (!track_corr || acc_wr || acc_addr[15:10] != 6'b010000 || acc_addr[0]) return;
      matched = 0;
      foreach (hyp[h]) begin
        if (hyp[h].access != ACCESS_DONE || hyp[h].in_reset) continue;
        start = longint'($ceil((acc_sampled - period / 2.0) / period));
        while (!hyp[h].q_edge(start)) start++;
        start += 8;
        if (start < hyp[h].cfg_edge || start > hyp[h].cfg_edge_last) continue;
        if (!matched) acc_waited = 0;
        matched = 1;
        if (hyp[h].cfg_waited) acc_waited = 1;
      end
      if (matched && acc_waited) waited_reads++;
    endfunction

    // rst_cfg_n cut the access: it may have taken place once or not at all
    function void access_cut(real cut_time);
      if (!acc_open) return;
      acc_cut = 1;
      acc_cut_time = cut_time;
    endfunction

    function void access_close();
      acc_open = 0;
      acc_cut = 0;
      foreach (hyp[h]) hyp[h].access = ACCESS_NONE;
      merge();
    endfunction

    // LOG CONTENTS
    function void record_history(longint t);
      bit [127:0] now_set [$];
      bit [127:0] vec;
      bit seen;
      bit changed;
      int slot;
      slot = ring(t);
      for (int l = 0; l < LANES; l++) begin
        now_set = {};
        foreach (hyp[h]) begin
          for (int j = 0; j < COEFS; j++) vec[16*j +: 16] = hyp[h].coef_hist[slot][l][j];
          seen = 0;
          foreach (now_set[k]) if (now_set[k] == vec) seen = 1;
          if (!seen) now_set.push_back(vec);
        end
        changed = now_set.size() != last_set[l].size();
        foreach (now_set[k]) begin
          seen = 0;
          for (int m = 0; m < last_set[l].size(); m++) if (last_set[l][m] == now_set[k]) seen = 1;
          if (!seen) changed = 1;
        end
        if (changed) begin
          foreach (now_set[k]) begin
            hist_edge[l].push_back(t);
            hist_vec[l].push_back(now_set[k]);
          end
          last_set[l] = now_set;
        end
        while (hist_edge[l].size() > 4096) begin
          void'(hist_edge[l].pop_front());
          void'(hist_vec[l].pop_front());
        end
      end
    endfunction

    // a log word of lane l matches a coefficient set held since edge `since`
    function bit log_word_known(int l, int word, bit [63:0] value, longint since);
      for (int k = 0; k < hist_vec[l].size(); k++) begin
        if (k + 1 < hist_edge[l].size() && hist_edge[l][k + 1] <= since) continue;
        if (hist_vec[l][k][64 * (word % 2) +: 64] == value) return 1;
      end
      return 0;
    endfunction

    function bit log_set_known(int l, bit [127:0] value, longint since);
      for (int k = 0; k < hist_vec[l].size(); k++) begin
        if (k + 1 < hist_edge[l].size() && hist_edge[l][k + 1] <= since) continue;
        if (hist_vec[l][k] == value) return 1;
      end
      return 0;
    endfunction

    // SUMMARY
    function bit released();
      return hyp.size() > 0 && !hyp[0].in_reset;
    endfunction

    function longint latest_release();
      longint latest;
      latest = 0;
      foreach (hyp[h]) if (!hyp[h].in_reset && hyp[h].r_edge > latest) latest = hyp[h].r_edge;
      return latest;
    endfunction

    // next address of the engine's sweep
    function int sweep_position();
      return hyp[0].pos;
    endfunction

    function bit settled();
      return hyp.size() == 1;
    endfunction

    function int loop_cycles();
      int worst;
      worst = 0;
      foreach (hyp[h]) if (hyp[h].loop_max > worst) worst = hyp[h].loop_max;
      return worst;
    endfunction

  endclass

endpackage
