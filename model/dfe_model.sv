// Cycle-level reference model of Panaca-DFE at its top ports, stepped once per clk_smp edge.
package dfe_model_pkg;
  import dfe_pkg::*;

  localparam int     RING = 32;                        // rows and coefficient values kept
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int     DRAIN = 64;                       // clk_smp cycles from reset_done falling to the hold
  localparam int     LOOP_BOUND = 24;

  typedef enum int {ACCESS_NONE, ACCESS_PENDING, ACCESS_DONE} access_state_t;

  // DERIVATIVE WEIGHTS
  function automatic int deriv_weight(int j);
    int w5 [1:2] = '{8, -1};
    int w7 [1:3] = '{45, -9, 1};
    int w9 [1:4] = '{672, -168, 32, -3};
    int w11 [1:5] = '{2100, -600, 150, -25, 2};
    case (DERIV_TAPS)
      5: return w5[j];
      7: return w7[j];
      9: return w9[j];
      default: return w11[j];
    endcase
  endfunction

  function automatic int deriv_shift();
    case (DERIV_TAPS)
      5: return 18;
      7: return 20;
      9: return 24;
      default: return 25;
    endcase
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int ring(longint e);
    return int'(((e % RING) + RING) % RING);
  endfunction

  function automatic shortint coef_reset(int j);
    case (j)
      C_GAIN_I, C_GAIN_Q, C_IQ_GAIN: return 16'sh4000;
      default: return 16'sh0000;
    endcase
  endfunction

  class dfe_model;

    int     lane_count;
    int     coef_count;
    int     ring_size;
    int     memory_size;

    // RESET TIMING
    bit     in_reset;          // between the hold and the rise of reset_done
    longint r_edge;            // edge on which reset_done rose
    longint f_edge;            // last edge whose capture saw reset_done high
    longint r_floor;           // earliest edge for reset_done to rise again

    // SAMPLE PIPELINE
    bit      row_valid [RING];
    shortint x_i [RING][LANES];
    shortint x_q [RING][LANES];
    shortint b_i [RING][LANES];
    shortint b_q [RING][LANES];
    shortint coef_hist [RING][LANES][COEFS];   // coefficient register after each edge

    // OUT STAGE AND PREVIOUS ROW
    bit      o_valid;
    longint  o_edge;
    shortint o_i [LANES];
    shortint o_q [LANES];
    shortint o_sq [LANES];
    bit      p_valid;
    longint  p_edge;
    shortint p_i [LANES];
    shortint p_q [LANES];
    shortint p_sq [LANES];

    // ESTIMATORS
    int      est_acc [LANES][COEFS];
    bit      s1_valid [LANES];
    longint  s1_edge [LANES];
    int      s1_term [LANES][7];               // y_i, y_q, q_s, upper i, lower i, upper q, lower q
    bit      s2_valid [LANES];
    longint  s2_edge [LANES];
    int      s2_grad [LANES][COEFS];
    int      loop_max;
    bit      loop_fail;

    // LANE REGISTERS
    bit [7:0]  est_freeze [LANES];
    bit [4:0]  mu [LANES][COEFS];
    bit [26:0] pref [LANES];
    bit [15:0] log_ctrl [LANES];
    bit        cw_active;
    int        cw_lane;
    int        cw_coef;
    shortint   cw_value;
    longint    cw_first;
    longint    cw_last;

    // TOP REGISTERS
    bit        corr_enable;
    bit [31:0] scratch;
    bit [31:0] sweeps;

    // CORRELATION ENGINE
    bit        track_corr;
    bit        st_valid;                       // staging register, loaded one clk_smp edge ahead of S
    shortint   st_i [LANES];
    shortint   st_q [LANES];
    bit        s_valid;
    bit        pv_valid;
    shortint   s_i [LANES];
    shortint   s_q [LANES];
    shortint   pv_i [LANES];
    shortint   pv_q [LANES];
    longint    corr_mem [512];
    bit        corr_known [512];
    int        pos;
    bit        if_active [4];
    int        if_addr [4];
    longint    if_done [4];
    longint    if_delta [4][4];
    bit        clr_wait;
    bit        clr_active;
    int        clr_pos;
    longint    rd_slot_edge;
    bit        rd_defer;
    int        rd_defer_index;
    longint    rd_defer_edge;
    longint    hold;
    bit        hold_known;

    // REGISTER ACCESS
    access_state_t access;
    bit        cfg_wr;
    bit [15:0] cfg_addr;
    bit [31:0] cfg_wdata;
    bit [31:0] cfg_rdata;
    bit        cfg_rknown;
    bit        cfg_waited;                     // accumulator read held for the engine's write
    longint    cfg_edge;
    longint    cfg_edge_last;                  // latest edge of the merged hypotheses

    function new();
      lane_count = LANES;
      coef_count = COEFS;
      ring_size = RING;
      memory_size = 512;
      in_reset = 1;
      r_edge = NEVER;
      f_edge = NEVER;
      r_floor = 0;
      track_corr = 1;
      access = ACCESS_NONE;
      loop_max = 0;
      loop_fail = 0;
      for (int i = 0; i < 512; i++) corr_known[i] = 0;
      hold_known = 0;
      reset_state();
    endfunction

    function dfe_model clone();
      dfe_model copy;
      copy = new this;
      return copy;
    endfunction

    // RESET VALUES
    function void reset_state();
      for (int e = 0; e < RING; e++) begin
        row_valid[e] = 0;
        for (int l = 0; l < LANES; l++) begin
          x_i[e][l] = 0;
          x_q[e][l] = 0;
          b_i[e][l] = 0;
          b_q[e][l] = 0;
          for (int j = 0; j < COEFS; j++) coef_hist[e][l][j] = coef_reset(j);
        end
      end
      o_valid = 0;
      p_valid = 0;
      o_edge = 0;
      p_edge = 0;
      for (int l = 0; l < LANES; l++) begin
        o_i[l] = 0;
        o_q[l] = 0;
        o_sq[l] = 0;
        p_i[l] = 0;
        p_q[l] = 0;
        p_sq[l] = 0;
        s1_valid[l] = 0;
        s2_valid[l] = 0;
        s1_edge[l] = 0;
        s2_edge[l] = 0;
        for (int j = 0; j < 7; j++) s1_term[l][j] = 0;
        for (int j = 0; j < COEFS; j++) begin
          est_acc[l][j] = {coef_reset(j), 16'h0000};
          s2_grad[l][j] = 0;
          mu[l][j] = 5'd16;
        end
        est_freeze[l] = 8'hff;
        pref[l] = 27'h0400000;
        log_ctrl[l] = 16'h0001;
      end
      cw_active = 0;
      corr_enable = 0;
      scratch = 0;
      sweeps = 0;
      s_valid = 0;
      pv_valid = 0;
      st_valid = 0;
      for (int l = 0; l < LANES; l++) begin
        st_i[l] = 0;
        st_q[l] = 0;
        s_i[l] = 0;
        s_q[l] = 0;
        pv_i[l] = 0;
        pv_q[l] = 0;
      end
      pos = 0;
      for (int k = 0; k < 4; k++) if_active[k] = 0;
      clr_wait = 0;
      clr_active = 0;
      clr_pos = 0;
      rd_slot_edge = NEVER;
      rd_defer = 0;
      hold_known = 0;
    endfunction

    // RESET EVENTS
    function void fall(longint edge_last);
      f_edge = edge_last;
      r_floor = edge_last + DRAIN + 1;
    endfunction

    function void release_at(longint t);
      reset_state();
      in_reset = 0;
      r_edge = t;
      f_edge = NEVER;
      if (access == ACCESS_DONE) access = ACCESS_PENDING;
    endfunction

    function bit h_edge(longint t);
      return !in_reset && t >= r_edge && ((t - r_edge) % 2 == 0);
    endfunction

    function bit q_edge(longint t);
      return !in_reset && t >= r_edge && ((t - r_edge) % 4 == 0);
    endfunction

    function bit done_high(longint t);
      return !in_reset && t > r_edge && t <= f_edge;
    endfunction

    function bit frozen(int l, int j);
      if (l == 0 && (j == C_SKEW_I || j == C_SKEW_Q)) return 1;
      return est_freeze[l][j];
    endfunction

    // ONE CLK_SMP EDGE
    function void step(longint t, bit adc_valid, logic [191:0] adc_data);
      int slot;
      bit valid;

      if (!in_reset && f_edge != NEVER && t > f_edge + DRAIN) in_reset = 1;

      // coefficient registers load the accumulators before this edge updates them
      slot = ring(t);
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < COEFS; j++)
          coef_hist[slot][l][j] = shortint'(est_acc[l][j] >>> 16);

      if (q_edge(t) && track_corr) corr_edge(t);
      if (q_edge(t + 1) && track_corr) stage_edge();
      if (h_edge(t)) est_edge(t);

      // OUT STAGE
      p_valid = o_valid;
      p_edge = o_edge;
      for (int l = 0; l < LANES; l++) begin
        p_i[l] = o_i[l];
        p_q[l] = o_q[l];
        p_sq[l] = o_sq[l];
      end
      out_row(t - 17);
      o_valid &= done_high(t);

      // CAPTURE
      valid = adc_valid && done_high(t);
      row_valid[slot] = valid;
      for (int l = 0; l < LANES; l++) begin
        x_i[slot][l] = valid ? shortint'($signed(adc_data[24*l +: 12])) : 16'sd0;
        x_q[slot][l] = valid ? shortint'($signed(adc_data[24*l+12 +: 12])) : 16'sd0;
      end

      // OFFSET AND GAIN OF THE ROW CAPTURED TWO EDGES AGO
      gain_row(t - 2);

      if (cw_active && t >= cw_last) cw_active = 0;
    endfunction

    function void gain_row(longint e);
      int slot;
      int off_slot;
      int gain_slot;
      longint a;
      slot = ring(e);
      off_slot = ring(e + 1);
      gain_slot = ring(e + 2);
      for (int l = 0; l < LANES; l++) begin
        a = saturate(longint'(x_i[slot][l]) - (longint'(coef_hist[off_slot][l][C_OFF_I]) >>> 4), 12);
        b_i[slot][l] = shortint'(saturate((a * coef_hist[gain_slot][l][C_GAIN_I] + 8192) >>> 14, 12));
        a = saturate(longint'(x_q[slot][l]) - (longint'(coef_hist[off_slot][l][C_OFF_Q]) >>> 4), 12);
        b_q[slot][l] = shortint'(saturate((a * coef_hist[gain_slot][l][C_GAIN_Q] + 8192) >>> 14, 12));
      end
    endfunction

    // full-rate sample m of one converter, rows counted from capture edges
    function longint full_rate(longint e, int m, bit q);
      longint row;
      int lane;
      row = e + ((m >= 0) ? m / 8 : -((7 - m) / 8));
      lane = m - 8 * int'(row - e);
      return q ? b_q[ring(row)][lane] : b_i[ring(row)][lane];
    endfunction

    function void out_row(longint e);
      int skew_slot;
      int iq_slot;
      int k;
      longint d;
      longint s_i_val;
      longint s_q_val;
      longint sum;
      k = deriv_shift();
      skew_slot = ring(e + 10);
      iq_slot = ring(e + 13);
      o_valid = row_valid[ring(e - 1)] && row_valid[ring(e)] && row_valid[ring(e + 1)];
      o_edge = e;
      for (int l = 0; l < LANES; l++) begin
        d = 0;
        for (int j = 1; j <= DERIV_HALF; j++)
          d += deriv_weight(j) * (full_rate(e, l + j, 0) - full_rate(e, l - j, 0));
        s_i_val = saturate(4 * longint'(b_i[ring(e)][l])
                           - ((d * coef_hist[skew_slot][l][C_SKEW_I] + (64'sd1 <<< (k - 3))) >>> (k - 2)), 14);
        d = 0;
        for (int j = 1; j <= DERIV_HALF; j++)
          d += deriv_weight(j) * (full_rate(e, l + j, 1) - full_rate(e, l - j, 1));
        s_q_val = saturate(4 * longint'(b_q[ring(e)][l])
                           - ((d * coef_hist[skew_slot][l][C_SKEW_Q] + (64'sd1 <<< (k - 3))) >>> (k - 2)), 14);
        sum = longint'(coef_hist[iq_slot][l][C_IQ_GAIN]) * s_q_val
            + longint'(coef_hist[iq_slot][l][C_IQ_PHASE]) * s_i_val + 8192;
        o_i[l] = shortint'(s_i_val);
        o_q[l] = shortint'(saturate(sum >>> 14, 14));
        o_sq[l] = shortint'(s_q_val);
      end
    endfunction

    // ESTIMATOR STAGES ON ONE CLK_H EDGE
    function void est_edge(longint t);
      longint next;
      longint yi;
      longint yq;
      longint qs;
      for (int l = 0; l < LANES; l++) begin

        // stage 3
        for (int j = 0; j < COEFS; j++) begin
          if (cw_active && cw_lane == l && cw_coef == j && t >= cw_first && t <= cw_last) begin
            est_acc[l][j] = {cw_value, 16'h0000};
          end else if (s2_valid[l] && !frozen(l, j)) begin
            next = longint'(est_acc[l][j]) + (longint'(s2_grad[l][j]) >>> mu[l][j]);
            est_acc[l][j] = int'(saturate(next, 32));
            if (t - s2_edge[l] > loop_max) loop_max = int'(t - s2_edge[l]);
            if (t - s2_edge[l] > LOOP_BOUND) loop_fail = 1;
          end
        end

        // stage 2
        yi = s1_term[l][0];
        yq = s1_term[l][1];
        qs = s1_term[l][2];
        s2_valid[l] = s1_valid[l];
        s2_edge[l] = s1_edge[l];
        s2_grad[l][C_OFF_I] = int'(yi * 65536);
        s2_grad[l][C_OFF_Q] = int'(qs * 65536);
        s2_grad[l][C_GAIN_I] = int'(longint'(pref[l]) - yi * yi);
        s2_grad[l][C_GAIN_Q] = int'(longint'(pref[l]) - qs * qs);
        s2_grad[l][C_SKEW_I] = int'(yi * (s1_term[l][3] - s1_term[l][4]));
        s2_grad[l][C_SKEW_Q] = int'(yq * (s1_term[l][5] - s1_term[l][6]));
        s2_grad[l][C_IQ_GAIN] = int'(yi * yi - yq * yq);
        s2_grad[l][C_IQ_PHASE] = int'(-(yi * yq));

        // stage 1
        if (l == 0) begin
          s1_set(l, o_i[0], o_q[0], o_sq[0], o_i[1], p_i[7], o_q[1], p_q[7]);
          s1_valid[l] = o_valid && p_valid;
          s1_edge[l] = p_edge;
        end else if (l == LANES - 1) begin
          s1_set(l, p_i[7], p_q[7], p_sq[7], o_i[0], p_i[6], o_q[0], p_q[6]);
          s1_valid[l] = o_valid && p_valid;
          s1_edge[l] = p_edge;
        end else begin
          s1_set(l, o_i[l], o_q[l], o_sq[l], o_i[l + 1], o_i[l - 1], o_q[l + 1], o_q[l - 1]);
          s1_valid[l] = o_valid;
          s1_edge[l] = o_edge;
        end
      end
    endfunction

    function void s1_set(int l, int yi, int yq, int qs, int ui, int li, int uq, int lq);
      s1_term[l][0] = yi;
      s1_term[l][1] = yq;
      s1_term[l][2] = qs;
      s1_term[l][3] = ui;
      s1_term[l][4] = li;
      s1_term[l][5] = uq;
      s1_term[l][6] = lq;
    endfunction

    // CORRELATION ENGINE ON ONE CLK_Q EDGE
    function void corr_edge(longint e);
      int slot;
      int a;
      int b;
      bit lag;
      bit busy;

      // issue for the cycle that ends here
      if (corr_enable && !clr_wait && !clr_active && s_valid && pv_valid && rd_slot_edge != e) begin
        slot = int'(((e - r_edge) / 4) % 4);
        lag = pos[6];
        a = pos[5:3];
        b = pos[2:0];
        if_active[slot] = 1;
        if_addr[slot] = pos;
        if_done[slot] = e + 8;
        if_delta[slot][0] = longint'(s_i[a]) * (lag ? pv_i[b] : s_i[b]);
        if_delta[slot][1] = longint'(s_q[a]) * (lag ? pv_q[b] : s_q[b]);
        if_delta[slot][2] = longint'(s_i[a]) * (lag ? pv_q[b] : s_q[b]);
        if_delta[slot][3] = longint'(s_q[a]) * (lag ? pv_i[b] : s_i[b]);
        if (pos == 127) begin
          pos = 0;
          if (sweeps != 32'hffff_ffff) sweeps++;
        end else begin
          pos++;
        end
      end

      // writes that complete here
      for (int k = 0; k < 4; k++)
        if (if_active[k] && if_done[k] == e) begin
          for (int r = 0; r < 4; r++) corr_mem[128 * r + if_addr[k]] += if_delta[k][r];
          if_active[k] = 0;
        end

      // clear sweep
      busy = 0;
      for (int k = 0; k < 4; k++) busy |= if_active[k];
      if (clr_active) begin
        for (int r = 0; r < 4; r++) begin
          corr_mem[128 * r + clr_pos] = 0;
          corr_known[128 * r + clr_pos] = 1;
        end
        clr_pos++;
        if (clr_pos == 128) clr_active = 0;
      end else if (clr_wait && !busy) begin
        clr_wait = 0;
        clr_active = 1;
        clr_pos = 0;
        sweeps = 0;
        pos = 0;
      end

      if (rd_slot_edge < e) rd_slot_edge = NEVER;

      // register read that waited for the engine's write
      if (rd_defer && rd_defer_edge == e) begin
        rd_defer = 0;
        corr_read(rd_defer_index);
      end

      // snapshots
      pv_valid = s_valid;
      s_valid = st_valid;
      for (int l = 0; l < LANES; l++) begin
        pv_i[l] = s_i[l];
        pv_q[l] = s_q[l];
        s_i[l] = st_i[l];
        s_q[l] = st_q[l];
      end
    endfunction

    // The snapshot takes the out stage on the clk_smp edge before each clk_q edge.
    function void stage_edge();
      st_valid = o_valid && corr_enable;
      for (int l = 0; l < LANES; l++) begin
        st_i[l] = o_i[l];
        st_q[l] = o_q[l];
      end
    endfunction

    function void corr_read(int index);
      hold = corr_mem[index];
      hold_known = corr_known[index];
      cfg_rdata = hold[31:0];
      cfg_rknown = hold_known;
    endfunction

    // REGISTER ACCESS IN THE CLK_Q CYCLE THAT STARTS AT EDGE C
    function void access_start(bit wr, bit [15:0] addr, bit [31:0] wdata);
      access = ACCESS_PENDING;
      cfg_wr = wr;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_rdata = 0;
      cfg_rknown = 1;
      cfg_waited = 0;
    endfunction

    function void access_apply(longint c);
      access = ACCESS_DONE;
      cfg_edge = c;
      cfg_edge_last = c;
      cfg_rdata = 0;
      cfg_rknown = 1;
      cfg_waited = 0;
      if (!cfg_addr[15]) top_access(c);
      else if (cfg_addr[14:13] == 2'b00) lane_access(c, cfg_addr[12:10], cfg_addr[9:0]);
    endfunction

    function void top_access(longint c);
      int index;
      bit found;
      if (cfg_addr[15:10] == 6'b010000) begin
        if (cfg_wr) return;
        if (!track_corr) begin
          cfg_rknown = 0;
          return;
        end
        index = cfg_addr[9:1];
        if (cfg_addr[0]) begin
          cfg_rdata = hold[63:32];
          cfg_rknown = hold_known;
          return;
        end
        found = 0;
        for (int k = 0; k < 4; k++)
          if (if_active[k] && if_done[k] == c + 4 && if_addr[k] == index % 128) found = 1;

        // the clear writes one address a cycle, and a read of that address waits as well
        cfg_waited = found || clr_active;

        // during a clear the read returns zero or the old value
        if (clr_wait || clr_active) begin
          rd_slot_edge = c + 4;
          hold_known = 0;
          cfg_rknown = 0;
          return;
        end
        if (found) begin
          rd_defer = 1;
          rd_defer_index = index;
          rd_defer_edge = c + 4;
          rd_slot_edge = c + 8;
          cfg_rknown = 0;
        end else begin
          rd_slot_edge = c + 4;
          corr_read(index);
        end
        return;
      end
      case (cfg_addr)
        16'h0000: cfg_rdata = TOP_ID;
        16'h0001: cfg_rdata = DERIV_TAPS;
        16'h0002: begin
          if (cfg_wr) begin
            corr_enable = cfg_wdata[0];
            if (cfg_wdata[1] && !clr_active) clr_wait = 1;
          end
          cfg_rdata = {30'd0, clr_wait || clr_active, corr_enable};
          cfg_rknown = track_corr;
        end
        16'h0003: begin
          cfg_rdata = sweeps;
          cfg_rknown = track_corr;
        end
        16'h0004: begin
          if (cfg_wr) scratch = cfg_wdata;
          cfg_rdata = scratch;
        end
        default: cfg_rdata = 0;
      endcase
    endfunction

    function void lane_access(longint c, int l, bit [9:0] offset);
      bit [31:0] value;
      value = cfg_wdata;
      if (offset >= 10'h010 && offset <= 10'h017) begin
        if (cfg_wr) begin
          cw_active = 1;
          cw_lane = l;
          cw_coef = offset - 10'h010;
          cw_value = value[15:0];
          cw_first = c + 2;
          cw_last = c + 4;
        end
        cfg_rdata = 32'(coef_hist[ring(c)][l][offset - 10'h010]);
        return;
      end
      if (offset >= 10'h200) begin
        cfg_rknown = 0;
        return;
      end
      case (offset)
        10'h000: cfg_rdata = {20'd0, 4'(DERIV_TAPS), 5'd0, 3'(l)};
        10'h001: begin
          if (cfg_wr) est_freeze[l] = value[7:0];
          cfg_rdata = est_freeze[l];
        end
        10'h002, 10'h003: begin
          for (int j = 0; j < 4; j++) begin
            if (cfg_wr) mu[l][4 * (offset - 2) + j] = value[8 * j +: 5];
            cfg_rdata[8 * j +: 5] = mu[l][4 * (offset - 2) + j];
          end
        end
        10'h004: begin
          if (cfg_wr) pref[l] = value[26:0];
          cfg_rdata = pref[l];
        end
        10'h005: begin
          if (cfg_wr) log_ctrl[l] = value[15:0] & 16'hff01;
          cfg_rdata = log_ctrl[l];
        end
        10'h006: cfg_rknown = 0;
        default: cfg_rdata = 0;
      endcase
    endfunction

    // EQUAL STATES MERGE
    // Loops run to a variable bound so that the simulator compiles them as loops.
    function bit same_as(dfe_model o);
      int n;
      if (in_reset != o.in_reset || access != o.access) return 0;
      if (in_reset && r_floor != o.r_floor) return 0;
      if (!in_reset && ((r_edge - o.r_edge) % 4 != 0 || f_edge != o.f_edge)) return 0;
      if (access == ACCESS_DONE && (cfg_rdata != o.cfg_rdata || cfg_rknown != o.cfg_rknown
          || cfg_waited != o.cfg_waited)) return 0;
      if (cw_active != o.cw_active || (cw_active && (cw_first != o.cw_first || cw_lane != o.cw_lane
          || cw_coef != o.cw_coef || cw_value != o.cw_value))) return 0;
      if (scratch != o.scratch || corr_enable != o.corr_enable || o_valid != o.o_valid || p_valid != o.p_valid)
        return 0;
      n = lane_count;
      for (int l = 0; l < n; l++) begin
        if (est_freeze[l] != o.est_freeze[l] || pref[l] != o.pref[l] || log_ctrl[l] != o.log_ctrl[l]) return 0;
        if (s1_valid[l] != o.s1_valid[l] || s2_valid[l] != o.s2_valid[l]) return 0;
        if (o_i[l] != o.o_i[l] || o_q[l] != o.o_q[l] || p_i[l] != o.p_i[l] || p_q[l] != o.p_q[l]) return 0;
        for (int j = 0; j < coef_count; j++) begin
          if (est_acc[l][j] != o.est_acc[l][j] || s2_grad[l][j] != o.s2_grad[l][j] || mu[l][j] != o.mu[l][j])
            return 0;
        end
        for (int j = 0; j < 7; j++) if (s1_term[l][j] != o.s1_term[l][j]) return 0;
      end
      n = ring_size;
      for (int e = 0; e < n; e++) begin
        if (row_valid[e] != o.row_valid[e]) return 0;
        for (int l = 0; l < lane_count; l++) begin
          if (x_i[e][l] != o.x_i[e][l] || x_q[e][l] != o.x_q[e][l]) return 0;
          for (int j = 0; j < coef_count; j++) if (coef_hist[e][l][j] != o.coef_hist[e][l][j]) return 0;
        end
      end
      if (track_corr) begin
        if (sweeps != o.sweeps || pos != o.pos || clr_wait != o.clr_wait || clr_active != o.clr_active) return 0;
        if (clr_pos != o.clr_pos || s_valid != o.s_valid || pv_valid != o.pv_valid || st_valid != o.st_valid)
          return 0;
        if (hold_known != o.hold_known || (hold_known && hold != o.hold)) return 0;
        if (rd_defer != o.rd_defer || rd_slot_edge != o.rd_slot_edge) return 0;
        for (int l = 0; l < lane_count; l++)
          if (s_i[l] != o.s_i[l] || s_q[l] != o.s_q[l] || pv_i[l] != o.pv_i[l] || pv_q[l] != o.pv_q[l]
              || st_i[l] != o.st_i[l] || st_q[l] != o.st_q[l]) return 0;
        for (int k = 0; k < 4; k++) begin
          if (if_active[k] != o.if_active[k]) return 0;
          if (if_active[k] && (if_addr[k] != o.if_addr[k] || if_done[k] != o.if_done[k])) return 0;
        end
        n = memory_size;
        for (int i = 0; i < n; i++)
          if (corr_known[i] != o.corr_known[i] || corr_mem[i] != o.corr_mem[i]) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
