// Sequences, checks and the cycle-level model of the top-level testbench
package mlsd_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import mlsd_ref_pkg::*;
  import acs_compare_cases_pkg::*;

  localparam int RING = 16384;
  localparam int CUM_RING = 262144;
  localparam int NEVER = 32'h3fff_ffff;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_ALPHA = 12'h010;
  localparam logic [11:0] A_SCALE = 12'h014;
  localparam logic [11:0] A_MARGIN = 12'h018;
  localparam logic [11:0] A_SNAPSHOT = 12'h01C;
  localparam logic [11:0] A_SLICER = 12'h020;
  localparam logic [11:0] A_LEVEL = 12'h040;
  localparam logic [11:0] A_COUNT = 12'h080;

  localparam int RESET_ALPHA = 0;
  localparam int RESET_SCALE = 8'h50;
  localparam int RESET_MARGIN = 4;
  localparam logic [31:0] CONFIG_VALUE = 32'h0030_0C05;

  // Traffic kinds
  localparam int T_IDLE = 0;
  localparam int T_ISI = 1;
  localparam int T_INDEPENDENT = 2;
  localparam int T_UNIFORM = 3;
  localparam int T_EXTREME = 4;
  localparam int T_QUEUE = 5;
  localparam int T_BAND = 6;

  // Valid patterns
  localparam int V_PERCENT = 0;
  localparam int V_ALTERNATE = 1;
  localparam int V_BURSTS = 2;

  class mlsd_bench;

    virtual mlsd_pins pins;

    function new(virtual mlsd_pins pins);
      this.pins = pins;
    endfunction

    // Run options and totals
    string test_name = "workload";
    int seed = 1;
    real period_ns = 0.9035;
    real core_high_ns;
    real core_low_ns;
    real pclk_phase_ns;
    int sweep_step = 0;
    int errors = 0;
    int depth = 4;
    int latency = 12;
    int cyc = 0;
    bit clocks_on = 1'b0;
    bit apb_monitor_on = 1'b0;

    int blocks_checked = 0;
    int valid_compared = 0;
    int mlsd_compared = 0;
    int slicer_compared = 0;
    int snapshots_checked = 0;
    int snapshots_skipped = 0;
    int level_switches = 0;
    int source_switches = 0;
    int resets_checked = 0;
    longint events_counted = 0;

    // Recorded pins and the model's view of every core edge, indexed by edge modulo RING
    logic [335:0] in_data[RING];
    bit in_valid[RING];
    bit zero_block[RING];
    bit out_expect[RING];
    logic out_valid[RING];
    logic [95:0] out_data[RING];
    int tl_level[RING];
    int tl_slicer[RING];
    bit tl_source[RING];
    bit lost_count[RING];
    logic signed [1:0] open_source[RING];
    logic [383:0] cum[CUM_RING];
    int checked = 0;
    int hold_block = NEVER;

    // Level configurations seen by the detector
    int cfg_alpha[$];
    int cfg_scale[$];
    int cfg_margin[$];
    logic [127:0] cfg_levels[$];
    int cur_level_cfg = 0;
    int cur_slicer_t = 20;
    bit cur_source = 1'b0;
    int reset_cfg = 0;

    // Register values as written
    int prog_alpha = RESET_ALPHA;
    int prog_scale = RESET_SCALE;
    int prog_margin = RESET_MARGIN;
    bit prog_bypass = 1'b0;

    // Pending level transfers
    int pend_cfgs[$];
    int pend_t[$];
    int pend_lo = 0;
    int pend_mid_hi = NEVER;
    bit pend_strict = 1'b0;

    // Pending bypass switches
    bit pend_bypass = 1'b0;
    bit pend_bypass_to = 1'b0;
    int pend_bypass_lo = 0;
    int pend_bypass_hi = 0;

    // Counter bases and clears
    int base_edges[$];
    int clear_edges[$];

    // Traffic
    int traffic = T_IDLE;
    int valid_mode = V_PERCENT;
    int valid_pct = 100;
    int channel_alpha = 0;
    int channel_scale = RESET_SCALE;
    int noise = 0;
    int band_low = 0;
    int band_high = 63;
    int stream_prev = 0;
    int burst_left = 0;
    bit burst_on = 1'b0;
    int force_valid_at = -1;
    logic [335:0] queue_data[$];
    bit queue_valid[$];

    // APB access record
    int apb_lo_cyc;
    int apb_hi_cyc;
    realtime apb_start_time;
    realtime apb_done_time;
    int apb_waits;
    int apb_relaxed = 0;
    bit apb_back_to_back = 1'b0;

    function int r(int x);
      return x & (RING - 1);
    endfunction

    function int rc(int x);
      return x & (CUM_RING - 1);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("ERROR %s: %s", test_name, message);
      if (errors == 40) $display("ERROR %s: further errors are counted only", test_name);
    endfunction

    function void note(string message);
      $display("note %s: %s", test_name, message);
    endfunction

    // Clocks

    task core_clock();
      wait (clocks_on);
      forever begin
        #(core_low_ns) pins.core_clk = 1'b1;
        #(core_high_ns) pins.core_clk = 1'b0;
      end
    endtask

    task apb_clock();
      wait (clocks_on);
      #(pclk_phase_ns);
      forever begin
        #5.0 pins.pclk = 1'b1;
        #5.0 pins.pclk = 1'b0;
      end
    endtask

    task edge_counter();
      forever @(posedge pins.core_clk) cyc = cyc + 1;
    endtask

    // Stimulus helpers

    function logic [335:0] random_bits();
      logic [335:0] value;
      for (int i = 0; i < 10; i++) value[32 * i +: 32] = $urandom;
      value[335:320] = 16'($urandom);
      return value;
    endfunction

    function int clamp_sample(int x);
      if (x > 63) return 63;
      if (x < -64) return -64;
      return x;
    endfunction

    function int noise_sample();
      int total;
      total = 0;
      if (noise == 0) return 0;
      for (int i = 0; i < 3; i++) total += int'($urandom_range(2 * noise)) - noise;
      return total;
    endfunction

    function logic [335:0] isi_block(bit continuous);
      logic [335:0] block;
      int previous;
      previous = continuous ? stream_prev : int'($urandom_range(3));
      for (int k = 0; k < LANES; k++) begin
        int symbol;
        int x;
        symbol = int'($urandom_range(3));
        x = clamp_sample(mlsd_reference::level_value(channel_alpha, channel_scale, previous, symbol) + noise_sample());
        block[7 * k +: 7] = 7'(x);
        previous = symbol;
      end
      if (continuous) stream_prev = previous;
      return block;
    endfunction

    function logic [335:0] extreme_block();
      logic [335:0] block;
      for (int k = 0; k < LANES; k++) begin
        int x;
        case ($urandom_range(5))
          0, 1: x = -64;
          2, 3: x = 63;
          4: x = int'($urandom_range(1)) == 0 ? -63 : 62;
          default: x = int'($urandom_range(127)) - 64;
        endcase
        block[7 * k +: 7] = 7'(x);
      end
      return block;
    endfunction

    function logic [335:0] band_block();
      logic [335:0] block;
      for (int k = 0; k < LANES; k++) begin
        int x;
        x = int'($urandom_range(band_high, band_low));
        if ($urandom_range(1) == 0) x = -x;
        block[7 * k +: 7] = 7'(clamp_sample(x));
      end
      return block;
    endfunction

    function bit next_valid();
      case (valid_mode)
        V_ALTERNATE: begin
          burst_on = !burst_on;
          return burst_on;
        end
        V_BURSTS: begin
          if (burst_left == 0) begin
            burst_on = !burst_on;
            burst_left = burst_on ? int'($urandom_range(12, 1)) : ($urandom_range(3) == 0 ? int'($urandom_range(60, 20)) : int'($urandom_range(3, 1)));
          end
          burst_left--;
          return burst_on;
        end
        default: return int'($urandom_range(99)) < valid_pct;
      endcase
    endfunction

    task next_block(input int edge_index, output logic [335:0] data, output bit valid);
      if (traffic == T_QUEUE) begin
        if (queue_data.size() > 0) begin
          data = queue_data.pop_front();
          valid = queue_valid.pop_front();
        end else begin
          data = random_bits();
          valid = 1'b0;
        end
        return;
      end
      valid = traffic != T_IDLE && next_valid();
      if (edge_index == force_valid_at && traffic != T_IDLE) valid = 1'b1;
      case (traffic)
        T_ISI: data = isi_block(1'b1);
        T_INDEPENDENT: data = isi_block(1'b0);
        T_UNIFORM: data = random_bits();
        T_EXTREME: data = extreme_block();
        T_BAND: data = band_block();
        default: data = random_bits();
      endcase

      // Garbage on invalid blocks checks that they are taken as zero
      if (!valid) data = random_bits();
    endtask

    // Recorder: outputs of the last edge, then the block for the next edge

    task recorder();
      forever begin
        @(negedge pins.core_clk);
        record_edge();
      end
    endtask

    task record_edge();
      logic [335:0] data;
      bit valid;
      int n;
      out_valid[r(cyc)] = pins.dec_valid;
      out_data[r(cyc)] = pins.dec_data;
      n = cyc + 1;
      next_block(n, data, valid);
      pins.smp_data = data;
      pins.smp_valid = valid;
      in_data[r(n)] = data;
      in_valid[r(n)] = valid;
      zero_block[r(n)] = !valid;
      out_expect[r(n)] = valid;
      tl_level[r(n)] = cur_level_cfg;
      tl_slicer[r(n)] = cur_slicer_t;
      tl_source[r(n)] = cur_source;
      lost_count[r(n)] = 1'b0;
      open_source[r(n)] = 2'sd0;
    endtask

    // Level configurations

    function int config_id(int alpha, int scale, int margin);
      for (int i = 0; i < cfg_alpha.size(); i++)
        if (cfg_alpha[i] == alpha && cfg_scale[i] == scale && cfg_margin[i] == margin) return i;
      cfg_alpha.push_back(alpha);
      cfg_scale.push_back(scale);
      cfg_margin.push_back(margin);
      cfg_levels.push_back(mlsd_reference::level_bus(alpha, scale));
      return cfg_alpha.size() - 1;
    endfunction

    function string cfg_name(int id);
      return $sformatf("alpha %0d scale %0d margin %0d", cfg_alpha[id], cfg_scale[id], cfg_margin[id]);
    endfunction

    // Model predictions

    function logic [335:0] effective_block(int n);
      return zero_block[r(n)] ? '0 : in_data[r(n)];
    endfunction

    function void mlsd_with(input int n, input int step_cfg[MAX_STEPS + 1], input int margin_cfg,
                                      output logic [95:0] decisions, output logic [TILES-1:0] flags);
      logic [127:0] levels[MAX_STEPS + 1];
      int margins[TILES];
      for (int k = 0; k <= MAX_STEPS; k++) levels[k] = cfg_levels[step_cfg[k]];
      mlsd_reference::block_decide(effective_block(n - 1), effective_block(n), effective_block(n + 1), depth, levels,
                   cfg_margin[margin_cfg], decisions, flags, margins);
    endfunction

    function void mlsd_predict(input int n, output logic [95:0] decisions, output logic [TILES-1:0] flags);
      int step_cfg[MAX_STEPS + 1];
      for (int k = 0; k <= MAX_STEPS; k++) step_cfg[k] = tl_level[r(n + (k == 0 ? 1 : k))];
      mlsd_with(n, step_cfg, tl_level[r(n + depth + 5)], decisions, flags);
    endfunction

    function logic [95:0] mlsd_split(int n, int cfg0, int cfg1, int cfg2, int j1, int j2);
      int step_cfg[MAX_STEPS + 1];
      logic [95:0] decisions;
      logic [TILES-1:0] flags;
      for (int k = 0; k <= MAX_STEPS; k++) step_cfg[k] = k <= j1 ? cfg0 : (k <= j2 ? cfg1 : cfg2);
      step_cfg[0] = step_cfg[1];
      mlsd_with(n, step_cfg, cfg2, decisions, flags);
      return decisions;
    endfunction

    function logic [95:0] slicer_predict(int n, int t);
      return mlsd_reference::block_slice(effective_block(n), t);
    endfunction

    function string lane_diff(logic [95:0] expected, logic [95:0] got);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int k = 0; k < LANES; k++)
        if (expected[2 * k +: 2] !== got[2 * k +: 2]) begin
          if (shown < 4) text = {text, $sformatf(" lane %0d (tile %0d) expected %b got %b", k, k / 4, expected[2 * k +: 2], got[2 * k +: 2])};
          shown++;
        end
      if (shown > 4) text = {text, $sformatf(" and %0d more lanes", shown - 4)};
      return text;
    endfunction

    // Checker: blocks in order, dec_valid, data from the expected source, counter events

    function void check_upto(int last);
      if (last > hold_block) last = hold_block;
      if (last > cyc - latency - 1) last = cyc - latency - 1;
      for (int n = checked + 1; n <= last; n++) begin
        int e;
        logic [383:0] events;
        e = n + latency - 1;
        events = '0;
        if (out_valid[r(e)] !== logic'(out_expect[r(n)]))
          fail($sformatf("dec_valid at edge %0d (block sampled at edge %0d) is %b, expected %b", e, n, out_valid[r(e)], out_expect[r(n)]));
        else if (out_expect[r(n)]) begin
          logic [95:0] expected;
          logic [TILES-1:0] flags;
          valid_compared++;
          if (tl_source[r(e)]) begin
            expected = slicer_predict(n, tl_slicer[r(n)]);
            slicer_compared++;
            flags = '0;
          end else begin
            mlsd_predict(n, expected, flags);
            mlsd_compared++;
          end
          if (out_data[r(e)] !== expected) begin
            fail($sformatf("dec_data at edge %0d (block sampled at edge %0d, %s, %s):%s", e, n,
                           tl_source[r(e)] ? "slicer" : "MLSD", cfg_name(tl_level[r(n + depth + 2)]),
                           lane_diff(expected, out_data[r(e)])));
            if (errors <= 12) explain_block(n, e);
          end
          if (!tl_source[r(e)] && !lost_count[r(e + 1)])
            for (int j = 0; j < TILES; j++) begin
              events[32 * j +: 32] = 32'(flags[j]);
              events_counted += flags[j];
            end

          // A count at the edge of a core reset, or at an open source switch, may or may not be in COUNT
          if (open_source[r(e)] != 0 || (!tl_source[r(e)] && lost_count[r(e + 1)])) begin
            logic [95:0] mlsd_decisions;
            logic [TILES-1:0] mlsd_flags;
            logic [383:0] delta;
            mlsd_predict(n, mlsd_decisions, mlsd_flags);
            for (int j = 0; j < TILES; j++) delta[32 * j +: 32] = open_source[r(e)] < 0 ? -32'(mlsd_flags[j]) : 32'(mlsd_flags[j]);
            add_optional(e + 1, delta);
          end
        end
        for (int j = 0; j < TILES; j++)
          cum[rc(e + 2)][32 * j +: 32] = cum[rc(e + 1)][32 * j +: 32] + events[32 * j +: 32];
        blocks_checked++;
      end
      if (last > checked) checked = last;
    endfunction

    // For a wrong block, name every known configuration and threshold that would give the output
    function void explain_block(int n, int e);
      string text;
      text = "";
      for (int id = 0; id < cfg_alpha.size(); id++)
        if (mlsd_split(n, id, id, id, depth + 2, depth + 2) === out_data[r(e)]) text = {text, " MLSD with ", cfg_name(id), ";"};
      for (int t = 0; t <= 64; t++)
        if (slicer_predict(n, t) === out_data[r(e)]) text = {text, $sformatf(" slicer t %0d;", t)};
      if (text == "") text = " none of the known configurations or slicer thresholds";
      note($sformatf("output at edge %0d matches:%s", e, text));
    endfunction

    task check_now();
      check_upto(cyc - latency - 2);
    endtask

    // Level switch search. Step k of block n uses epoch i of the chain when n + k has passed i switch edges.

    function int resolve_levels(int cfgs[$], bit strict, int lo, int hi, string what);
      int m;
      int steps;
      int nbase;
      int ns[$];
      int position[$];
      int bad0[$];
      int bad1[$];
      int bad2[$];
      bit cache[longint];
      int found;
      int first1;
      int first2;
      int last1;
      int last2;

      m = cfgs.size() - 1;
      if (m <= 0) return 0;
      if (m > 2) begin
        fail($sformatf("%s: internal, %0d level changes pending at once", what, m));
        return 0;
      end
      steps = depth + 2;
      nbase = lo - depth - 5;

      // Blocks that carry MLSD decisions, with running counts of mismatches on each whole configuration
      bad0.push_back(0);
      bad1.push_back(0);
      bad2.push_back(0);
      for (int n = nbase; n <= hi + 1; n++) begin
        position.push_back(ns.size());
        if (n <= hi && out_expect[r(n)] && !tl_source[r(n + latency - 1)]) begin
          logic [95:0] got;
          int i;
          got = out_data[r(n + latency - 1)];
          i = ns.size();
          ns.push_back(n);
          bad0.push_back(bad0[i] + (mlsd_split(n, cfgs[0], cfgs[0], cfgs[0], steps, steps) !== got));
          bad1.push_back(bad1[i] + (mlsd_split(n, cfgs[1], cfgs[1], cfgs[1], steps, steps) !== got));
          bad2.push_back(bad2[i] + (m == 2 ? mlsd_split(n, cfgs[2], cfgs[2], cfgs[2], steps, steps) !== got : 1'b0));
        end
      end

      found = 0;
      first1 = -1;
      first2 = -1;
      for (int s1 = lo; s1 <= (m == 2 && pend_mid_hi < hi + 1 ? pend_mid_hi : hi + 1); s1++) begin
        int s2_low;
        int s2_high;
        s2_low = m == 2 ? (strict ? s1 + 1 : s1) : NEVER;
        s2_high = m == 2 ? hi + 1 : NEVER;
        for (int s2 = s2_low; s2 <= s2_high; s2++) begin
          bit good;
          good = range_ok(bad0, position, nbase, hi, nbase, s1 - steps - 1) &&
                 range_ok(bad1, position, nbase, hi, s1 - 1, s2 - steps - 1) &&
                 range_ok(bad2, position, nbase, hi, s2 - 1, hi);

          // Blocks that straddle a switch
          for (int n = s1 - steps; good && n <= (m == 2 ? s2 - 2 : s1 - 2); n++) begin
            int b;
            int j1;
            int j2;
            if (n < nbase || n > hi) continue;
            if (n >= s1 - 1 && n <= s2 - steps - 1) continue;
            b = position[n - nbase];
            if (b >= ns.size() || ns[b] != n) continue;
            j1 = s1 - n - 1;
            if (j1 < 0) j1 = 0;
            if (j1 > steps) j1 = steps;
            j2 = m == 2 ? s2 - n - 1 : steps;
            if (j2 < 0) j2 = 0;
            if (j2 > steps) j2 = steps;
            begin
              longint key;
              key = longint'(b) * 4096 + j1 * 64 + j2;
              if (!cache.exists(key))
                cache[key] = mlsd_split(n, cfgs[0], cfgs[1], m == 2 ? cfgs[2] : cfgs[1], j1, j2) === out_data[r(n + latency - 1)];
              good = cache[key];
            end
          end
          if (good) begin
            found++;
            if (first1 < 0) begin
              first1 = s1;
              first2 = s2;
            end
            last1 = s1;
            last2 = s2;
          end
          if (m == 1) break;
        end
      end

      if (found == 0) begin
        int best;
        int best_bad;
        int bad_n;
        fail($sformatf("%s: no switch edge in %0d..%0d makes every block match (%0d blocks, chain %s -> %s%s)",
                       what, lo, hi + 1, ns.size(), cfg_name(cfgs[0]), cfg_name(cfgs[1]), m == 2 ? {" -> ", cfg_name(cfgs[2])} : ""));

        // Best single switch to the last configuration, for the report
        best = lo;
        best_bad = NEVER;
        bad_n = -1;
        for (int s = lo; s <= hi + 1; s++) begin
          int bad;
          int first_bad;
          bad = 0;
          first_bad = -1;
          foreach (ns[b]) begin
            int j;
            j = s - ns[b] - 1;
            if (j < 0) j = 0;
            if (j > steps) j = steps;
            if (mlsd_split(ns[b], cfgs[0], cfgs[m], cfgs[m], j, steps) !== out_data[r(ns[b] + latency - 1)]) begin
              bad++;
              if (first_bad < 0) first_bad = ns[b];
            end
          end
          if (bad < best_bad) begin
            best_bad = bad;
            best = s;
            bad_n = first_bad;
          end
        end
        if (bad_n >= 0) begin
          int j;
          j = best - bad_n - 1;
          if (j < 0) j = 0;
          if (j > steps) j = steps;
          fail($sformatf("%s: the best single switch, at edge %0d, leaves %0d blocks wrong, first the block sampled at edge %0d (%0d of its steps on the old levels):%s",
                         what, best, best_bad, bad_n, j,
                         lane_diff(mlsd_split(bad_n, cfgs[0], cfgs[m], cfgs[m], j, steps), out_data[r(bad_n + latency - 1)])));
        end
        first1 = best;
        first2 = best;
      end else if (m == 1) begin
        note($sformatf("%s: levels switch at edge %0d (%0d of %0d candidate edges fit, %0d blocks)", what, first1, found, hi - lo + 2, ns.size()));
      end else begin
        note($sformatf("%s: levels switch at edges %0d and %0d (%0d pairs fit, %0d blocks)", what, first1, first2, found, ns.size()));
      end

      if (found > 1) flag_alternatives(ns, cfgs, first1, first2, last1, last2);

      for (int x = nbase; x <= cyc + 1; x++) begin
        if (x < first1) tl_level[r(x)] = cfgs[0];
        else if (m == 1 || x < first2) tl_level[r(x)] = cfgs[1];
        else tl_level[r(x)] = cfgs[2];
      end
      level_switches += m;
      return found;
    endfunction

    function int chain_cfg(int cfgs[$], int s1, int s2, int x);
      if (x < s1) return cfgs[0];
      if (cfgs.size() == 2 || x < s2) return cfgs[1];
      return cfgs[2];
    endfunction

    // Flags of the blocks under the last fitting switch edges, where they differ from the first, are open
    function void flag_alternatives(int ns[$], int cfgs[$], int a1, int a2, int b1, int b2);
      foreach (ns[i]) begin
        int step_a[MAX_STEPS + 1];
        int step_b[MAX_STEPS + 1];
        logic [95:0] decisions;
        logic [TILES-1:0] flags_a;
        logic [TILES-1:0] flags_b;
        logic [383:0] delta;
        for (int k = 0; k <= MAX_STEPS; k++) begin
          step_a[k] = chain_cfg(cfgs, a1, a2, ns[i] + (k == 0 ? 1 : k));
          step_b[k] = chain_cfg(cfgs, b1, b2, ns[i] + (k == 0 ? 1 : k));
        end
        mlsd_with(ns[i], step_a, chain_cfg(cfgs, a1, a2, ns[i] + depth + 5), decisions, flags_a);
        mlsd_with(ns[i], step_b, chain_cfg(cfgs, b1, b2, ns[i] + depth + 5), decisions, flags_b);
        for (int j = 0; j < TILES; j++) delta[32 * j +: 32] = 32'(int'(flags_b[j]) - int'(flags_a[j]));
        if (!lost_count[r(ns[i] + latency)]) add_optional(ns[i] + latency, delta);
      end
    endfunction

    // No mismatch among the blocks sampled at edges first..last
    function bit range_ok(int bad[$], int position[$], int nbase, int nmax, int first, int last);
      int from;
      int to;
      if (first < nbase) first = nbase;
      if (last > nmax) last = nmax;
      if (last < first) return 1'b1;
      from = position[first - nbase];
      to = position[last + 1 - nbase];
      return bad[to] == bad[from];
    endfunction

    // Slicer threshold switch search, by block

    function void resolve_slicer(int thresholds[$], int lo, int hi, string what);
      int m;
      int found;
      int first1;
      int first2;
      int nbase;
      int position[$];
      int bad0[$];
      int bad1[$];
      int bad2[$];
      int slicer_blocks[$];
      int count;
      m = thresholds.size() - 1;
      if (m <= 0) return;
      if (m > 2) begin
        fail($sformatf("%s: internal, %0d slicer changes pending", what, m));
        return;
      end
      nbase = lo - 4;
      bad0.push_back(0);
      bad1.push_back(0);
      bad2.push_back(0);
      count = 0;
      for (int n = nbase; n <= hi + 1; n++) begin
        position.push_back(count);
        if (n <= hi && out_expect[r(n)] && tl_source[r(n + latency - 1)]) begin
          logic [95:0] got;
          got = out_data[r(n + latency - 1)];
          bad0.push_back(bad0[count] + (slicer_predict(n, thresholds[0]) !== got));
          bad1.push_back(bad1[count] + (slicer_predict(n, thresholds[1]) !== got));
          bad2.push_back(bad2[count] + (m == 2 && slicer_predict(n, thresholds[m]) !== got));
          slicer_blocks.push_back(n);
          count++;
        end
      end
      found = 0;
      first1 = -1;
      first2 = -1;
      for (int s1 = lo; s1 <= hi + 1; s1++)
        for (int s2 = (m == 2 ? s1 : NEVER); s2 <= (m == 2 ? hi + 1 : NEVER); s2++)
          if (range_ok(bad0, position, nbase, hi, nbase, s1 - 1) && range_ok(bad1, position, nbase, hi, s1, s2 - 1) &&
              range_ok(bad2, position, nbase, hi, s2, hi)) begin
            found++;
            if (first1 < 0) begin
              first1 = s1;
              first2 = s2;
            end
          end
      if (found == 0) begin
        string map;
        map = "";
        foreach (slicer_blocks[b]) begin
          bit old_ok;
          bit new_ok;
          old_ok = slicer_predict(slicer_blocks[b], thresholds[0]) === out_data[r(slicer_blocks[b] + latency - 1)];
          new_ok = slicer_predict(slicer_blocks[b], thresholds[m]) === out_data[r(slicer_blocks[b] + latency - 1)];
          map = {map, old_ok ? (new_ok ? "b" : "o") : (new_ok ? "n" : "x")};
        end
        fail($sformatf("%s: no block edge in %0d..%0d switches the slicer threshold %0d to %0d consistently; blocks from edge %0d match old/new/both/neither: %s",
                       what, lo, hi + 1, thresholds[0], thresholds[m], slicer_blocks.size() > 0 ? slicer_blocks[0] : 0, map));
        first1 = hi;
        first2 = hi;
      end
      for (int n = nbase; n <= cyc + 1; n++)
        tl_slicer[r(n)] = n < first1 ? thresholds[0] : (m == 1 || n < first2 ? thresholds[1] : thresholds[2]);
    endfunction

    // Source switch search: the first output edge that takes the new source

    // Loose matching accepts any configuration or threshold of the pending level chain, so that the source
    // switch can be found before the level switch is resolved
    function bit output_matches(int e, bit slicer_source, bit loose);
      int n;
      logic [95:0] expected;
      logic [TILES-1:0] flags;
      n = e - latency + 1;
      if (!out_expect[r(n)]) return 1'b1;
      if (slicer_source) begin
        if (slicer_predict(n, tl_slicer[r(n)]) === out_data[r(e)]) return 1'b1;
        if (loose) foreach (pend_t[i]) if (slicer_predict(n, pend_t[i]) === out_data[r(e)]) return 1'b1;
        return 1'b0;
      end
      mlsd_predict(n, expected, flags);
      if (expected === out_data[r(e)]) return 1'b1;
      if (!loose) return 1'b0;
      for (int a = 0; a < pend_cfgs.size(); a++)
        for (int b = a; b < pend_cfgs.size(); b++)
          for (int j = 0; j <= (a == b ? 0 : depth + 2); j++)
            if (mlsd_split(n, pend_cfgs[a], pend_cfgs[b], pend_cfgs[b], j, depth + 2) === out_data[r(e)]) return 1'b1;
      return 1'b0;
    endfunction

    function int resolve_source(bit to_slicer, int lo, int hi, int allowed_lo, int allowed_hi, bit loose, string what);
      bit ok_from[$];
      bit ok_to[$];
      int chosen;
      int last_fit;
      int fits;
      int fits_outside;
      for (int e = lo; e <= hi; e++) begin
        ok_from.push_back(output_matches(e, !to_slicer, loose));
        ok_to.push_back(output_matches(e, to_slicer, loose));
      end
      chosen = -1;
      fits = 0;
      fits_outside = 0;
      for (int s = lo; s <= hi + 1; s++) begin
        bit good;
        good = 1'b1;
        for (int e = lo; e <= hi; e++)
          if (e < s ? !ok_from[e - lo] : !ok_to[e - lo]) begin
            good = 1'b0;
            break;
          end
        if (!good) continue;
        if (s >= allowed_lo && s <= allowed_hi) begin
          fits++;
          if (chosen < 0) chosen = s;
          last_fit = s;
        end else fits_outside++;
      end
      if (chosen < 0) begin
        int bad_e;
        bad_e = -1;
        for (int e = lo; e <= hi; e++)
          if (!ok_from[e - lo] && !ok_to[e - lo]) begin
            bad_e = e;
            break;
          end
        if (bad_e >= 0)
          fail($sformatf("%s: the output block at edge %0d matches neither the slicer nor the MLSD decisions of the block sampled at edge %0d (%s)",
                         what, bad_e, bad_e - latency + 1, output_diff_text(bad_e)));
        else
          fail($sformatf("%s: no switch of the output source to %s at an edge in %0d..%0d (%0d switch edges fit outside that window)",
                         what, to_slicer ? "the slicer" : "MLSD", allowed_lo, allowed_hi, fits_outside));
        chosen = allowed_lo;
      end else begin
        note($sformatf("%s: output takes %s from edge %0d (window %0d..%0d, %0d edges fit)", what,
                       to_slicer ? "the slicer" : "MLSD", chosen, allowed_lo, allowed_hi, fits));
      end
      for (int e = lo; e <= cyc + 1; e++) tl_source[r(e)] = e >= chosen ? to_slicer : !to_slicer;

      // Outputs between the first and the last fitting edge may have come from either source
      if (fits > 1)
        for (int e = chosen; e < last_fit; e++) open_source[r(e)] = to_slicer ? 2'sd1 : -2'sd1;
      source_switches++;
      return chosen;
    endfunction

    function string output_diff_text(int e);
      logic [95:0] expected;
      logic [TILES-1:0] flags;
      int n;
      n = e - latency + 1;
      mlsd_predict(n, expected, flags);
      return {"against MLSD:", lane_diff(expected, out_data[r(e)]), "; against the slicer:",
              lane_diff(slicer_predict(n, tl_slicer[r(n)]), out_data[r(e)])};
    endfunction

    // Counters: a snapshot reading must equal the model's events between a base edge and one edge X in its window.
    // A snapshot taken at the edge where a core reset clears the counters still copies their old value.

    function int latest_clear(int x);
      int c;
      c = -NEVER;
      foreach (clear_edges[i]) if (clear_edges[i] < x && clear_edges[i] > c) c = clear_edges[i];
      return c;
    endfunction

    // Events whose counting the outputs leave open: a block at a bypass switch whose two sources agree,
    // a block whose flag depends on which of several fitting level switch edges is taken, and the count
    // of the cycle in which a core reset clears the counters. Each may or may not be in a reading.
    int opt_edge[$];
    logic [383:0] opt_delta[$];
    bit opt_overflow = 1'b0;

    function void add_optional(int counter_edge, logic [383:0] delta);
      if (delta == '0) return;
      opt_edge.push_back(counter_edge);
      opt_delta.push_back(delta);
    endfunction

    function bit counts_fit(int base, int x, int reading[TILES]);
      int b;
      int residual[TILES];
      int in_range[$];
      bit zero;
      b = base;
      if (latest_clear(x) > b) b = latest_clear(x);
      zero = 1'b1;
      for (int j = 0; j < TILES; j++) begin
        residual[j] = reading[j] - int'(cum[rc(x)][32 * j +: 32] - cum[rc(b)][32 * j +: 32]);
        if (residual[j] != 0) zero = 1'b0;
      end
      if (zero) return 1'b1;
      foreach (opt_edge[i]) if (opt_edge[i] >= b && opt_edge[i] < x) in_range.push_back(i);
      if (in_range.size() > 12) begin
        opt_overflow = 1'b1;
        return 1'b0;
      end
      for (int subset = 1; subset < (1 << in_range.size()); subset++) begin
        bit good;
        good = 1'b1;
        for (int j = 0; j < TILES && good; j++) begin
          int total;
          total = 0;
          foreach (in_range[i]) if (subset[i]) total += int'($signed(opt_delta[in_range[i]][32 * j +: 32]));
          if (total != residual[j]) good = 1'b0;
        end
        if (good) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void add_base(int x);
      foreach (base_edges[i]) if (cum[rc(base_edges[i])] == cum[rc(x)]) return;
      base_edges.push_back(x);
    endfunction

    // A snapshot cut short by presetn may or may not have cleared the counters
    int lost_lo[$];
    int lost_hi[$];


    function void check_snapshot(int reading[TILES], int lo, int hi, string what);
      int fits[$];
      int limit;
      while (lost_lo.size() > 0) begin
        int first;
        int last;
        first = lost_lo.pop_front();
        last = lost_hi.pop_front();
        for (int x = first; x <= last; x++) add_base(x);
      end
      foreach (base_edges[i])
        if (base_edges[i] < hi - CUM_RING + 2 * latency + 64)
          fail($sformatf("%s: internal, counter base edge %0d is older than the record", what, base_edges[i]));
      limit = checked + latency + 1;
      if (hi > limit) begin
        fail($sformatf("%s: internal, snapshot window ends at edge %0d beyond the checked edge %0d", what, hi, limit));
        hi = limit;
      end
      opt_overflow = 1'b0;
      for (int x = lo; x <= hi; x++) begin
        bit good;
        good = 1'b0;
        foreach (base_edges[i]) if (counts_fit(base_edges[i], x, reading)) good = 1'b1;
        if (good) fits.push_back(x);
      end
      if (fits.size() == 0 && opt_overflow) begin
        note($sformatf("%s: COUNT not compared, more than 12 blocks have open low-margin counts", what));
        snapshots_skipped++;
        for (int x = lo; x <= hi; x++) fits.push_back(x);
      end
      if (fits.size() == 0) begin
        string text;
        int b_lo;
        int b_hi;
        b_lo = base_edges.size() > 0 ? base_edges[0] : 0;
        b_hi = b_lo;
        if (latest_clear(lo) > b_lo) b_lo = latest_clear(lo);
        if (latest_clear(hi) > b_hi) b_hi = latest_clear(hi);
        text = "";
        for (int j = 0; j < TILES; j++)
          text = {text, $sformatf(" %0d/%0d/%0d", reading[j], int'(cum[rc(lo)][32 * j +: 32] - cum[rc(b_lo)][32 * j +: 32]),
                                  int'(cum[rc(hi)][32 * j +: 32] - cum[rc(b_hi)][32 * j +: 32]))};
        fail($sformatf("%s: COUNT fits no snapshot edge in %0d..%0d (%0d base edges, first %0d); tile by tile read/model at %0d/model at %0d:%s",
                       what, lo, hi, base_edges.size(), base_edges.size() > 0 ? base_edges[0] : 0, lo, hi, text));
        text = "";
        for (int j = 0; j < TILES; j++) begin
          int first;
          int last;
          first = -1;
          last = -1;
          for (int x = lo; x <= hi; x++) begin
            int b;
            b = base_edges.size() > 0 ? base_edges[0] : 0;
            if (latest_clear(x) > b) b = latest_clear(x);
            if (int'(cum[rc(x)][32 * j +: 32] - cum[rc(b)][32 * j +: 32]) == reading[j]) begin
              if (first < 0) first = x;
              last = x;
            end
          end
          text = {text, $sformatf(" %0d..%0d", first, last)};
        end
        note($sformatf("%s: snapshot edges that fit each tile alone:%s; core resets at edges %p", what, text, clear_edges));
        begin
          int around;
          around = latest_clear(hi) >= lo ? latest_clear(hi) : lo + 12;
          for (int x = around - 12; x <= around + 3; x++) begin
            int b;
            b = base_edges.size() > 0 ? base_edges[0] : 0;
            if (latest_clear(x) > b) b = latest_clear(x);
            text = "";
            for (int j = 0; j < TILES; j++)
              text = {text, $sformatf(" %0d", reading[j] - int'(cum[rc(x)][32 * j +: 32] - cum[rc(b)][32 * j +: 32]))};
            note($sformatf("%s: read minus model at edge %0d:%s", what, x, text));
            text = "";
            for (int j = 0; j < TILES; j++) text = {text, $sformatf(" %0d", int'(cum[rc(x + 1)][32 * j +: 32] - cum[rc(x)][32 * j +: 32]))};
            note($sformatf("%s: model events at counter edge %0d:%s", what, x, text));
          end
          foreach (opt_edge[i]) if (opt_edge[i] >= lo - 200) note($sformatf("%s: open count at edge %0d: %h", what, opt_edge[i], opt_delta[i]));
        end
        base_edges.delete();
        for (int x = lo; x <= hi; x++) add_base(x);
      end else begin
        base_edges.delete();
        foreach (fits[i]) add_base(fits[i]);
      end
      begin
        int oldest;
        oldest = NEVER;
        foreach (base_edges[i]) if (base_edges[i] < oldest) oldest = base_edges[i];
        for (int i = opt_edge.size() - 1; i >= 0; i--)
          if (opt_edge[i] < oldest) begin
            opt_edge.delete(i);
            opt_delta.delete(i);
          end
      end
      snapshots_checked++;
    endfunction

    // APB master

    task apb_monitor();
      forever begin
        @(posedge pins.pclk);
        if (apb_monitor_on && !(pins.psel && pins.penable && pins.pready && !pins.pwrite) && pins.prdata !== 32'h0)
          fail($sformatf("prdata is %h outside the completing cycle of a read", pins.prdata));
      end
    endtask

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
      int waits;
      if (!apb_back_to_back || !pins.psel) @(posedge pins.pclk);
      #1;
      apb_start_time = $realtime;
      pins.psel = 1'b1;
      pins.penable = 1'b0;
      pins.pwrite = write;
      pins.paddr = address;
      pins.pwdata = write ? wdata : $urandom;
      @(posedge pins.pclk);
      apb_lo_cyc = cyc;
      #1;
      pins.penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pins.pclk);
        if (pins.pready === 1'b1) break;
        if (pins.pready !== 1'b0) fail($sformatf("pready is %b in an access to %h", pins.pready, address));
        waits++;
        if (waits > 40) begin
          fail($sformatf("APB access to %h never completes", address));
          break;
        end
      end
      apb_hi_cyc = cyc;
      apb_done_time = $realtime;
      apb_waits = waits;
      rdata = pins.prdata;
      error = pins.pslverr;
      if (apb_relaxed == 0 && waits != 1)
        fail($sformatf("APB %s of %h took %0d wait states, expected exactly 1", write ? "write" : "read", address, waits));
      if (apb_relaxed > 0 && (waits < 1 || waits > apb_relaxed))
        fail($sformatf("APB %s of %h took %0d wait states, expected 1 to %0d", write ? "write" : "read", address, waits, apb_relaxed));
      #1;
      pins.penable = 1'b0;
      if (!apb_back_to_back) begin
        pins.psel = 1'b0;
        pins.pwrite = 1'b0;
        pins.paddr = 12'($urandom);
        pins.pwdata = $urandom;
      end
    endtask

    task apb_idle();
      @(posedge pins.pclk);
      #1;
      pins.psel = 1'b0;
      pins.penable = 1'b0;
      pins.pwrite = 1'b0;
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      apb_access(1'b0, address, 32'h0, data, error);
      if (error !== 1'b0) fail($sformatf("read of %h gave pslverr %b", address, error));
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      apb_access(1'b1, address, data, unused, error);
      if (error !== 1'b0) fail($sformatf("write of %h to %h gave pslverr %b", data, address, error));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    endtask

    task status_read(output logic [31:0] status);
      reg_read(A_STATUS, status);
      if (status[31:4] !== 28'h0) fail($sformatf("STATUS reads %h, bits 31 to 4 must be 0", status));
    endtask

    // Waits

    task wait_core(input int count);
      repeat (count) @(negedge pins.core_clk);
    endtask

    task wait_status(input int bit_index, input logic value, input int max_reads, input string what, output int at_cyc);
      logic [31:0] status;
      at_cyc = -1;
      for (int i = 0; i < max_reads; i++) begin
        status_read(status);
        if (status[bit_index] === value) begin
          at_cyc = apb_hi_cyc;
          return;
        end
      end
      fail($sformatf("%s: STATUS bit %0d did not read %b within %0d reads", what, bit_index, value, max_reads));
      at_cyc = cyc;
    endtask

    // Level programming

    bit reset_open = 1'b0;

    function void open_hold(int edge_index);
      if (edge_index - latency - 8 < hold_block) hold_block = edge_index - latency - 8;
    endfunction

    function void close_hold();
      if (pend_cfgs.size() == 0 && !pend_bypass && !reset_open) hold_block = NEVER;
    endfunction

    task level_write(input logic [11:0] address, input logic [31:0] value);
      int id;
      if (pend_cfgs.size() == 0) begin
        pend_cfgs.push_back(cur_level_cfg);
        pend_t.push_back(cur_slicer_t);
        pend_lo = cyc;
        open_hold(cyc);
      end
      reg_write(address, value);
      case (address & 12'hFFC)
        A_ALPHA: prog_alpha = value[4:0];
        A_SCALE: prog_scale = value[7:0];
        A_MARGIN: prog_margin = value[6:0];
        default: ;
      endcase
      id = config_id(prog_alpha, prog_scale, prog_margin);
      if (id != pend_cfgs[pend_cfgs.size() - 1]) pend_cfgs.push_back(id);
      if (mlsd_reference::slicer_threshold(prog_scale) != pend_t[pend_t.size() - 1]) pend_t.push_back(mlsd_reference::slicer_threshold(prog_scale));
      cur_level_cfg = id;
      cur_slicer_t = mlsd_reference::slicer_threshold(prog_scale);
    endtask

    // Keep the first and last configurations, and the middle one only where a strict chain needs it
    function void trim_chain();
      while (pend_cfgs.size() > 3) pend_cfgs.delete(1);
      while (pend_t.size() > 3) pend_t.delete(1);
    endfunction

    task level_settle(input string what);
      int hi;
      wait_status(0, 1'b0, 60, what, hi);
      wait_core(latency + 12);
      resolve_pending(hi + 2, what);
      check_now();
      spot_check_levels(what);
    endtask

    // After every transfer: SLICER and one LEVEL register; the full set is read at chosen points
    task spot_check_levels(input string what);
      logic [127:0] bus;
      int i;
      bus = mlsd_reference::level_bus(prog_alpha, prog_scale);
      i = int'($urandom_range(15));
      reg_expect(A_SLICER, 32'(mlsd_reference::slicer_threshold(prog_scale)), {what, ": SLICER"});
      reg_expect(A_LEVEL + 12'(4 * i), 32'($signed(bus[8 * i +: 8])), $sformatf("%s: LEVEL %0d", what, i));
    endtask

    function void resolve_pending(int hi, string what);
      trim_chain();
      if (pend_cfgs.size() > 1) void'(resolve_levels(pend_cfgs, pend_strict, pend_lo, hi, what));
      if (pend_t.size() > 1) resolve_slicer(pend_t, pend_lo, hi, what);
      pend_cfgs.delete();
      pend_t.delete();
      pend_strict = 1'b0;
      pend_mid_hi = NEVER;
      close_hold();
    endfunction

    task check_level_registers(input string what);
      logic [127:0] bus;
      bus = mlsd_reference::level_bus(prog_alpha, prog_scale);
      reg_expect(A_ALPHA, 32'(prog_alpha), {what, ": ALPHA"});
      reg_expect(A_SCALE, 32'(prog_scale), {what, ": SCALE"});
      reg_expect(A_MARGIN, 32'(prog_margin), {what, ": MARGIN"});
      reg_expect(A_SLICER, 32'(mlsd_reference::slicer_threshold(prog_scale)), {what, ": SLICER"});
      for (int i = 0; i < 16; i++)
        reg_expect(A_LEVEL + 12'(4 * i), 32'($signed(bus[8 * i +: 8])), $sformatf("%s: LEVEL %0d", what, i));
    endtask

    task program_levels(input int alpha, input int scale, input int margin, input string what);
      if (alpha != prog_alpha) level_write(A_ALPHA, 32'(alpha));
      if (scale != prog_scale) begin
        if (pend_cfgs.size() > 0) begin
          level_settle(what);
        end
        level_write(A_SCALE, 32'(scale));
      end
      if (margin != prog_margin) begin
        if (pend_cfgs.size() > 0) level_settle(what);
        level_write(A_MARGIN, 32'(margin));
      end
      if (pend_cfgs.size() > 0) level_settle(what);
    endtask

    // Bypass

    task bypass_write(input bit on);
      if (on == prog_bypass) begin
        reg_write(A_CTRL, 32'(on));
        return;
      end
      if (pend_bypass) fail("internal: bypass write while a bypass switch is pending");
      open_hold(cyc);
      reg_write(A_CTRL, 32'(on));
      prog_bypass = on;
      pend_bypass = 1'b1;
      pend_bypass_to = on;
      pend_bypass_lo = apb_lo_cyc;
      pend_bypass_hi = apb_hi_cyc;
      cur_source = on;
    endtask

    // The switch is seen at edge b, two flops after CTRL changes, and the output follows at b+1 or b+D+6
    task bypass_settle(input string what);
      int allowed_lo;
      int allowed_hi;
      int chosen;
      if (!pend_bypass) return;
      wait_core(latency + depth + 50);
      allowed_lo = pend_bypass_lo + (pend_bypass_to ? 2 : depth + 7);
      allowed_hi = pend_bypass_hi + (pend_bypass_to ? 4 : depth + 9);
      chosen = resolve_source(pend_bypass_to, pend_bypass_lo - 4, allowed_hi + 30, allowed_lo, allowed_hi,
                              pend_cfgs.size() > 1 || pend_t.size() > 1, what);
      pend_bypass = 1'b0;
      close_hold();
      check_bypass_active(what, chosen);
    endtask

    task check_bypass_active(input string what, input int switch_edge);
      logic [31:0] status;
      status_read(status);
      if (status[3] !== logic'(prog_bypass))
        fail($sformatf("%s: STATUS.BYPASS_ACTIVE reads %b %0d core cycles after the output switched at edge %0d", what, status[3], apb_hi_cyc - switch_edge, switch_edge));
    endtask

    // Tile clocks

    // We check every tile clock pin at every core edge against a copy of the bypass control that the bench builds
    // from the pins alone (the edge that completes a CTRL write, presetn, core_rst_n and scan_mode, each through the
    // two-flop synchronizer that the interface gives it). Nothing inside the detector feeds the copy, so a wrong
    // clock-gate enable cannot move the window that it is judged by.
    // A pin that changes exactly on a clock edge may be taken at that edge or the next. Copy 0 takes it at once and
    // copy 1 an edge later, and an edge where the two disagree is not judged.
    bit clock_watch_on = 1'b0;
    logic [11:0] tile_rose = '0;
    logic [11:0] tile_clk_last = '0;
    int stopped_edges = 0;
    int running_edges = 0;
    int clock_faults = 0;
    int bypass_edge = 0;

    realtime presetn_time = -1.0;
    bit presetn_before = 1'b0;
    realtime scan_mode_time = -1.0;
    bit scan_mode_before = 1'b0;

    bit apb_sync_first[2] = '{1'b0, 1'b0};
    bit apb_sync_second[2] = '{1'b0, 1'b0};
    bit ctrl_before[2] = '{1'b0, 1'b0};
    bit ctrl_now[2] = '{1'b0, 1'b0};
    realtime ctrl_time[2] = '{-1.0, -1.0};

    bit core_sync_first = 1'b0;
    bit core_sync_second = 1'b0;
    bit bypass_first[2] = '{1'b0, 1'b0};
    bit bypass_second[2] = '{1'b0, 1'b0};
    bit bypass_held[2] = '{1'b0, 1'b0};

    // These processes wait for the probe, so that sign-off's runs, which have none, pay nothing for them
    task pin_change_times();
      wait (pins.tile_clk_probed);
      fork
        forever begin
          @(pins.presetn);
          presetn_before = !pins.presetn;
          presetn_time = $realtime;
        end
        forever begin
          @(pins.scan_mode);
          scan_mode_before = !pins.scan_mode;
          scan_mode_time = $realtime;
        end
      join
    endtask

    // Value of a pin as copy v takes it at a clock edge
    function bit seen_at(realtime edge_time, int v, realtime changed, bit old_value, bit new_value);
      if (changed > edge_time) return old_value;
      if (changed == edge_time) return v == 0 ? new_value : old_value;
      return new_value;
    endfunction

    // CTRL.BYPASS changes at the pclk edge that completes the write, and presetn clears it
    task bypass_register_copy();
      wait (pins.tile_clk_probed);
      forever begin
        realtime edge_time;
        bit ctrl_write;
        bit write_value;
        @(posedge pins.pclk);
        edge_time = $realtime;
        ctrl_write = pins.psel && pins.penable && pins.pwrite && pins.pready === 1'b1 && pins.pslverr === 1'b0 &&
                     pins.paddr[11:2] == 10'd2;
        write_value = pins.pwdata[0];
        #0.1;
        for (int v = 0; v < 2; v++) begin
          bit reset_pin;
          bit in_reset;
          bit next;
          reset_pin = seen_at(edge_time, v, presetn_time, presetn_before, pins.presetn);
          if (!reset_pin) begin
            apb_sync_first[v] = 1'b0;
            apb_sync_second[v] = 1'b0;
          end
          in_reset = seen_at(edge_time, v, scan_mode_time, scan_mode_before, pins.scan_mode) ? !reset_pin : !apb_sync_second[v];
          next = in_reset ? 1'b0 : ctrl_write ? write_value : ctrl_now[v];
          if (reset_pin) begin
            apb_sync_second[v] = apb_sync_first[v];
            apb_sync_first[v] = 1'b1;
          end
          if (next != ctrl_now[v]) begin
            ctrl_before[v] = ctrl_now[v];
            ctrl_now[v] = next;
            ctrl_time[v] = edge_time;
          end
        end
      end
    endtask

    task tile_clock_edges();
      wait (pins.tile_clk_probed);
      forever begin
        @(pins.tile_clk);
        tile_rose = tile_rose | (pins.tile_clk & ~tile_clk_last);
        tile_clk_last = pins.tile_clk;
      end
    endtask

    // Entering, the tiles take edge b+1 and none after it. Leaving, they restart at edge b+1. A core reset clears
    // the control, so the tiles run from the edge after the first reset edge. With BYPASS still set, the edge at
    // which the core leaves reset then acts as edge b of an entry.
    task tile_clock_watch();
      wait (pins.tile_clk_probed);
      forever begin
        realtime edge_time;
        bit reset_pin;
        bit test_mode;
        bit shift;
        bit in_reset;
        bit running[2];
        logic [11:0] rose;
        @(posedge pins.core_clk);
        edge_time = $realtime;
        reset_pin = pins.core_rst_n;
        test_mode = pins.scan_mode;
        shift = pins.scan_en;
        #0.2;
        rose = tile_rose;
        tile_rose = '0;
        if (!reset_pin) begin
          core_sync_first = 1'b0;
          core_sync_second = 1'b0;
        end
        in_reset = test_mode ? !reset_pin : !core_sync_second;
        for (int v = 0; v < 2; v++) begin
          bit sampled;
          running[v] = shift || !(bypass_second[v] && bypass_held[v]);
          sampled = seen_at(edge_time, v, ctrl_time[v], ctrl_before[v], ctrl_now[v]);
          if (v == 0 && bypass_first[v] != bypass_second[v]) bypass_edge = cyc;
          bypass_held[v] = in_reset ? 1'b0 : bypass_second[v];
          bypass_second[v] = bypass_first[v];
          bypass_first[v] = sampled;
        end
        if (reset_pin) begin
          core_sync_second = core_sync_first;
          core_sync_first = 1'b1;
        end
        if (clock_watch_on && running[0] == running[1]) check_tile_clocks(running[0], rose);
      end
    endtask

    function void check_tile_clocks(bit running, logic [11:0] rose);
      string tiles;
      tiles = "";
      for (int j = 0; j < TILES; j++)
        if (rose[j] !== logic'(running)) tiles = {tiles, tiles == "" ? "" : " ", $sformatf("u_tile_%0d", j)};
      if (running) running_edges++;
      else stopped_edges++;
      if (tiles == "") return;
      errors++;
      clock_faults++;
      if (clock_faults > 10) return;
      if (running) $error("%s: no clock edge at %s at core edge %0d, while the tiles run", test_name, tiles, cyc);
      else $error("%s: clock edge at %s at core edge %0d, while the tiles are stopped (synchronized BYPASS changed at edge %0d)",
                  test_name, tiles, cyc, bypass_edge);
    endfunction

    // Snapshots

    int snap_lo = 0;
    bit snap_pending = 1'b0;

    task snapshot_request();
      reg_write(A_SNAPSHOT, 32'h1);
      if (!snap_pending) snap_lo = apb_lo_cyc;
      snap_pending = 1'b1;
    endtask

    task read_counts(output int reading[TILES]);
      logic [31:0] data;
      apb_back_to_back = 1'b1;
      for (int j = 0; j < TILES; j++) begin
        reg_read(A_COUNT + 12'(4 * j), data);
        if (data[31:16] !== 16'h0) fail($sformatf("COUNT %0d reads %h, bits 31 to 16 must be 0", j, data));
        reading[j] = int'(data[15:0]);
      end
      apb_back_to_back = 1'b0;
      apb_idle();
    endtask

    task snapshot_settle(input string what);
      int hi;
      int reading[TILES];
      if (!snap_pending) return;
      wait_status(1, 1'b0, 40, what, hi);
      read_counts(reading);
      wait_core(latency + 4);
      check_now();
      check_snapshot(reading, snap_lo - 1, hi + 1, what);
      snap_pending = 1'b0;
    endtask

    task snapshot(input string what);
      snapshot_request();
      snapshot_settle(what);
    endtask

    // Resets

    task core_reset_pulse(input int cycles, output int r_edge, output int release_edge);
      @(negedge pins.core_clk);
      #0.05;
      pins.core_rst_n = 1'b0;
      r_edge = cyc + 1;
      force_valid_at = r_edge + cycles;
      reset_open = 1'b1;
      open_hold(r_edge);
      repeat (cycles) @(negedge pins.core_clk);
      #0.05;
      pins.core_rst_n = 1'b1;
      release_edge = cyc + 1;
    endtask

    // Set by a caller whose reset outlasted the APB side's reaction, so a level request waits at the release
    bit reload_waiting = 1'b0;

    // Blocks in flight are dropped, blocks until the reload are discarded as zeros, then the programmed levels apply
    task core_reset_settle(input int r_edge, input int release_edge, input int post_cfg, input string what);
      int ready_cyc;
      int first_e;
      int first_n;
      wait_status(2, 1'b1, 60, {what, ": CORE_READY"}, ready_cyc);
      wait_core(latency + 8);
      first_e = -1;
      for (int e = r_edge; e <= cyc - 1; e++) begin
        if (out_valid[r(e)] === 1'b1) begin
          first_e = e;
          break;
        end
        if (out_valid[r(e)] !== 1'b0) begin
          fail($sformatf("%s: dec_valid is %b at edge %0d after the core reset", what, out_valid[r(e)], e));
          break;
        end
      end
      if (first_e < 0) begin
        fail($sformatf("%s: no decision block in %0d core cycles after the core reset", what, cyc - r_edge));
        first_n = cyc;
      end else begin
        first_n = first_e - latency + 1;
        if (first_n <= release_edge)
          fail($sformatf("%s: the block sampled at edge %0d is output, but core_rst_n rose only before edge %0d", what, first_n, release_edge));
        if (first_n > ready_cyc + 1)
          fail($sformatf("%s: CORE_READY read high at edge %0d, but the first block accepted was sampled at edge %0d", what, ready_cyc, first_n));

        // The core leaves reset at the second edge after core_rst_n rises and loads the waiting request at the next one,
        // so the block presented at the edge after that is accepted
        if (reload_waiting && first_n > release_edge + 3)
          fail($sformatf("%s: a level request waited through the reset, but the first block accepted was sampled at edge %0d, edge %0d after core_rst_n rose (at most 4)",
                         what, first_n, first_n - release_edge + 1));
      end
      reload_waiting = 1'b0;
      for (int n = r_edge - latency + 1; n < first_n; n++) out_expect[r(n)] = 1'b0;
      for (int n = r_edge; n < first_n; n++) zero_block[r(n)] = 1'b1;
      for (int c = r_edge; c <= release_edge + 3; c++) lost_count[r(c)] = 1'b1;
      // With a level write pending, the reload may carry the values before it, so the caller resolves the chain
      if (pend_cfgs.size() == 0) begin
        for (int x = first_n; x <= cyc + 1; x++) tl_level[r(x)] = post_cfg;
        for (int x = first_n; x <= cyc + 1; x++) tl_slicer[r(x)] = mlsd_reference::slicer_threshold(cfg_scale[post_cfg]);
      end
      clear_edges.push_back(r_edge);
      while (clear_edges.size() > 4) void'(clear_edges.pop_front());
      reset_open = 1'b0;
      close_hold();
      resets_checked++;
      note($sformatf("%s: core reset at edge %0d, released before edge %0d, first block accepted at edge %0d", what, r_edge, release_edge, first_n));
    endtask

    task apb_reset_pulse(input int cycles, output int assert_cyc, output int release_cyc);
      @(posedge pins.pclk);
      #2;
      pins.presetn = 1'b0;
      assert_cyc = cyc;
      repeat (cycles) @(posedge pins.pclk);
      #2;
      pins.presetn = 1'b1;
      release_cyc = cyc;
    endtask

    // APB side after presetn: reset values, COUNT cleared, a transfer of the reset levels and BYPASS cleared
    function void apb_reset_effects(int assert_cyc, int release_cyc);
      int id;
      if (pend_cfgs.size() == 0) begin
        pend_cfgs.push_back(cur_level_cfg);
        pend_t.push_back(cur_slicer_t);
        pend_lo = assert_cyc;
        open_hold(assert_cyc);
      end
      // A transfer in flight is loaded only if the core took it before presetn gated the request
      if (pend_cfgs.size() > 1) pend_mid_hi = assert_cyc + 4;
      prog_alpha = RESET_ALPHA;
      prog_scale = RESET_SCALE;
      prog_margin = RESET_MARGIN;
      id = config_id(prog_alpha, prog_scale, prog_margin);
      if (id != pend_cfgs[pend_cfgs.size() - 1]) pend_cfgs.push_back(id);
      if (mlsd_reference::slicer_threshold(prog_scale) != pend_t[pend_t.size() - 1]) pend_t.push_back(mlsd_reference::slicer_threshold(prog_scale));
      cur_level_cfg = id;
      cur_slicer_t = mlsd_reference::slicer_threshold(prog_scale);
      if (prog_bypass) begin
        open_hold(assert_cyc);
        prog_bypass = 1'b0;
        pend_bypass = 1'b1;
        pend_bypass_to = 1'b0;
        pend_bypass_lo = assert_cyc;
        pend_bypass_hi = assert_cyc + 13;
        cur_source = 1'b0;
      end
      if (snap_pending) begin
        lost_lo.push_back(snap_lo - 1);
        lost_hi.push_back(release_cyc + 40);
        snap_pending = 1'b0;
      end
    endfunction

    task expect_reset_registers(input string what);
      reg_expect(A_CTRL, 32'h0, {what, ": CTRL"});
      for (int j = 0; j < TILES; j++) reg_expect(A_COUNT + 12'(4 * j), 32'h0, $sformatf("%s: COUNT %0d", what, j));
      check_level_registers(what);
    endtask

    // Start-up: both resets from time zero, then wait for the core

    task start_up();
      logic [31:0] config_value;
      int ready_cyc;
      reset_cfg = config_id(RESET_ALPHA, RESET_SCALE, RESET_MARGIN);
      cur_level_cfg = reset_cfg;
      cur_slicer_t = mlsd_reference::slicer_threshold(RESET_SCALE);
      for (int i = 0; i < RING; i++) begin
        tl_level[i] = reset_cfg;
        tl_slicer[i] = cur_slicer_t;
      end
      for (int i = 0; i < CUM_RING; i++) cum[i] = '0;
      base_edges.push_back(0);
      clocks_on = 1'b1;
      repeat (6) @(posedge pins.pclk);
      @(negedge pins.core_clk);
      pins.core_rst_n = 1'b1;
      repeat (int'($urandom_range(3))) @(posedge pins.pclk);
      #2;
      pins.presetn = 1'b1;
      repeat (3) @(posedge pins.pclk);
      apb_monitor_on = 1'b1;
      clock_watch_on = 1'b1;
      reg_read(A_CONFIG, config_value);
      depth = int'(config_value[3:0]);
      if (depth < 2 || depth > 6) begin
        fail($sformatf("CONFIG reads %h, warm-up depth %0d is outside 2 to 6; taking 4", config_value, depth));
        depth = 4;
      end
      latency = depth + 8;
      wait_status(2, 1'b1, 60, "start-up CORE_READY", ready_cyc);
      wait_status(0, 1'b0, 60, "start-up LEVEL_BUSY", ready_cyc);
    endtask

    // Per-lane latency: the offset at which each lane's decisions follow the model over a stretch of blocks
    task measure_latency(input int first, input int count, output int worst);
      logic [95:0] expected[$];
      logic [TILES-1:0] flags;
      worst = 0;
      for (int n = first; n < first + count; n++) begin
        logic [95:0] decisions;
        mlsd_predict(n, decisions, flags);
        expected.push_back(decisions);
      end
      for (int k = 0; k < LANES; k++) begin
        int lane_latency;
        lane_latency = -1;
        for (int offset = 1; offset <= 2 * latency; offset++) begin
          bit good;
          good = 1'b1;
          for (int n = first; n < first + count; n++) begin
            if (!in_valid[r(n)]) continue;
            if (out_valid[r(n + offset - 1)] !== 1'b1 || out_data[r(n + offset - 1)][2 * k +: 2] !== expected[n - first][2 * k +: 2]) begin
              good = 1'b0;
              break;
            end
          end
          if (good) begin
            lane_latency = offset;
            break;
          end
        end
        if (lane_latency < 0) fail($sformatf("lane %0d follows the model at no latency up to %0d cycles", k, 2 * latency));
        if (lane_latency > worst) worst = lane_latency;
      end
    endtask

    // Common steps

    task run_cycles(input int count);
      while (count > 0) begin
        int chunk;
        chunk = count > 200 ? 200 : count;
        wait_core(chunk);
        count -= chunk;
        check_now();
      end
    endtask

    task set_channel(input int alpha, input int scale, input int noise_level);
      channel_alpha = alpha;
      channel_scale = scale;
      noise = noise_level;
    endtask

    task queue_block(input logic [335:0] data, input bit valid);
      queue_data.push_back(data);
      queue_valid.push_back(valid);
    endtask

    task drain_queue();
      while (queue_data.size() > 0) wait_core(16);
      wait_core(latency + 4);
      check_now();
    endtask

    // First valid block sampled at or after an edge
    function int first_valid_from(int from);
      for (int n = from; n <= cyc; n++) if (in_valid[r(n)]) return n;
      return -1;
    endfunction

    // MLSD blocks in a range whose decisions would differ on one other configuration
    function int level_sensitivity(int first, int last, int other_cfg);
      int count;
      count = 0;
      for (int n = first; n <= last; n++) begin
        logic [95:0] expected;
        logic [TILES-1:0] flags;
        if (!out_expect[r(n)] || tl_source[r(n + latency - 1)]) continue;
        mlsd_predict(n, expected, flags);
        if (mlsd_split(n, other_cfg, other_cfg, other_cfg, depth + 2, depth + 2) !== expected) count++;
      end
      return count;
    endfunction

    task bulk_read_levels(input string what);
      apb_back_to_back = 1'b1;
      check_level_registers(what);
      apb_back_to_back = 1'b0;
      apb_idle();
    endtask

    // Random state: register accesses and traffic of several kinds
    task random_prelude(input string what);
      traffic = $urandom_range(1) == 0 ? T_ISI : T_UNIFORM;
      valid_mode = V_PERCENT;
      valid_pct = int'($urandom_range(100, 60));
      set_channel(int'($urandom_range(24)), int'($urandom_range(110, 60)), int'($urandom_range(6, 1)));
      for (int i = 0; i < 4; i++) begin
        case ($urandom_range(3))
          0: begin
            level_write(A_ALPHA, $urandom);
            if ($urandom_range(1) == 0) level_write(A_MARGIN, $urandom);
            level_settle({what, " prelude levels"});
          end
          1: begin
            bypass_write(!prog_bypass);
            bypass_settle({what, " prelude bypass"});
          end
          2: snapshot({what, " prelude snapshot"});
          default: begin
            level_write(A_SCALE, 32'($urandom_range(140, 40)));
            level_settle({what, " prelude scale"});
          end
        endcase
        run_cycles(int'($urandom_range(200, 40)));
      end
    endtask

    task bypass_off(input string what);
      if (prog_bypass) begin
        bypass_write(1'b0);
        bypass_settle(what);
      end
    endtask

    // 1. Sustained workload

    task test_workload();
      int alpha;
      int scale;
      int mark;
      int first_n;
      int first_e;
      int worst;
      int valid_count;
      int window_first;
      int window_last;
      int symbols;
      int tail_sensitive;
      int head_sensitive;
      int independent_first;
      int independent_last;

      alpha = int'($urandom_range(20, 8));
      scale = int'($urandom_range(96, 64));
      set_channel(alpha, scale, 3);
      program_levels(alpha, scale, int'($urandom_range(12, 6)), "workload setup");
      snapshot("workload baseline");

      // Continuous channel stream
      mark = cyc + 1;
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(1500);
      snapshot_request();
      run_cycles(500);
      snapshot_settle("workload mid-traffic snapshot");
      run_cycles(500);

      first_n = first_valid_from(mark);
      first_e = -1;
      for (int e = first_n; e <= cyc; e++)
        if (out_valid[r(e)] === 1'b1) begin
          first_e = e;
          break;
        end
      if (first_e - first_n + 1 != latency)
        fail($sformatf("first dec_valid %0d cycles after the first smp_valid, expected %0d", first_e - first_n + 1, latency));
      window_first = first_n + latency + 8;
      window_last = cyc - 2;
      valid_count = 0;
      for (int e = window_first; e <= window_last; e++) valid_count += out_valid[r(e)] === 1'b1;
      symbols = LANES * valid_count / (window_last - window_first + 1);
      measure_latency(first_n + 40, 256, worst);

      // Independent random blocks, so every tail and head differs from its block
      independent_first = cyc + 2;
      traffic = T_INDEPENDENT;
      run_cycles(1000);
      independent_last = cyc - latency - 2;
      tail_sensitive = 0;
      head_sensitive = 0;
      for (int n = independent_first; n <= independent_last; n++) begin
        logic [95:0] expected;
        logic [95:0] wrong;
        logic [TILES-1:0] flags;
        int margins[TILES];
        logic [127:0] levels[MAX_STEPS + 1];
        if (!out_expect[r(n)]) continue;
        for (int k = 0; k <= MAX_STEPS; k++) levels[k] = cfg_levels[cur_level_cfg];
        mlsd_reference::block_decide(effective_block(n - 1), effective_block(n), effective_block(n + 1), depth, levels, 0, expected, flags, margins);
        mlsd_reference::block_decide(effective_block(n), effective_block(n), effective_block(n + 1), depth, levels, 0, wrong, flags, margins);
        if (wrong[7:0] !== expected[7:0]) tail_sensitive++;
        mlsd_reference::block_decide(effective_block(n - 1), effective_block(n), effective_block(n), depth, levels, 0, wrong, flags, margins);
        if (wrong[95:88] !== expected[95:88]) head_sensitive++;
      end
      note($sformatf("independent blocks %0d..%0d: %0d blocks where a tail from the same block changes lanes 0 to 3, %0d where a head from the same block changes lanes 44 to 47",
                     independent_first, independent_last, tail_sensitive, head_sensitive));
      if (tail_sensitive == 0 || head_sensitive == 0) fail("independent blocks did not exercise the block edges");

      traffic = T_IDLE;
      wait_core(latency + 8);
      check_now();
      snapshot("workload final snapshot");

      $display("FIGURE symbols_per_cycle %0d", symbols);
      $display("FIGURE latency_cycles %0d", worst);
      $display("FIGURE warmup_depth %0d", depth);
      $display("FIGURE cycles %0d", cyc - mark);
      if (symbols < LANES) fail($sformatf("sustained throughput %0d decisions a cycle, expected %0d", symbols, LANES));
      if (worst != latency) fail($sformatf("worst lane latency %0d cycles, expected %0d", worst, latency));
    endtask

    // 2. Core reset alone

    task core_reset_cycle(input int offset, input bit level_transfer, input bit snapshot_transfer, input string what);
      int r_edge;
      int release_edge;
      int busy_cyc;
      if (level_transfer) begin
        if ($urandom_range(1) == 0) level_write(A_ALPHA, 32'(prog_alpha == 20 ? 7 : 20));
        else level_write(A_SCALE, 32'(prog_scale == 112 ? 88 : 112));
      end
      if (snapshot_transfer) snapshot_request();
      wait_core(offset);
      core_reset_pulse(4, r_edge, release_edge);
      status_read(apb_dummy);
      core_reset_settle(r_edge, release_edge, cur_level_cfg, what);
      if (pend_cfgs.size() > 0) begin
        wait_status(0, 1'b0, 60, {what, ": LEVEL_BUSY"}, busy_cyc);
        wait_core(latency + 12);
        resolve_pending(busy_cyc + 2, what);
      end
      check_now();
      if (snapshot_transfer) snapshot_settle(what);
    endtask

    logic [31:0] apb_dummy;

    task test_core_reset();
      int r_edge;
      int release_edge;
      int start;
      int sensitive;
      int transfer_cycles;
      int t0;
      int t1;
      int step;

      random_prelude("core_reset");
      bypass_off("core_reset prelude end");

      // Reload after a core reset alone uses the programmed levels
      set_channel(22, 112, 4);
      program_levels(22, 112, 10, "core_reset reload setup");
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(300);
      start = cyc;
      core_reset_pulse(4, r_edge, release_edge);
      status_read(apb_dummy);
      core_reset_settle(r_edge, release_edge, cur_level_cfg, "core_reset reload");
      run_cycles(200);
      sensitive = level_sensitivity(release_edge, cyc - latency - 2, reset_cfg);
      note($sformatf("%0d blocks after the reload would differ on the reset levels", sensitive));
      if (sensitive == 0) fail("core_reset reload: traffic does not tell the programmed levels from the reset levels");
      bulk_read_levels("core_reset reload");

      // Length of one level transfer
      level_write(A_ALPHA, 32'(5));
      t0 = apb_hi_cyc;
      wait_status(0, 1'b0, 60, "transfer length", t1);
      transfer_cycles = t1 - t0;
      level_settle("core_reset transfer length");
      note($sformatf("a level transfer ends within %0d core cycles of its write", transfer_cycles));

      // Reset in every cycle of a level transfer and of a snapshot, which run side by side; the
      // step between offsets is two core cycles unless +step says otherwise, with a random offset inside it
      snapshot("core_reset snapshot baseline");
      valid_pct = 100;
      step = sweep_step > 0 ? sweep_step : 2;
      for (int start = 0; start <= transfer_cycles + 30; start += step) begin
        int offset;
        offset = start + int'($urandom_range(step - 1));
        core_reset_cycle(offset, 1'b1, 1'b1, $sformatf("core_reset in level transfer and snapshot +%0d", offset));
      end
      bulk_read_levels("core_reset after the sweep");

      // Long core reset with accesses during it
      begin
        int busy;
        logic [31:0] status;
        int reading[TILES];
        @(negedge pins.core_clk);
        #0.05;
        pins.core_rst_n = 1'b0;
        r_edge = cyc + 1;
        reset_open = 1'b1;
        open_hold(r_edge);
        wait_core(2);
        level_write(A_SCALE, 32'(prog_scale == 96 ? 104 : 96));
        status_read(status);
        if (status[0] !== 1'b1) fail("core_reset long: LEVEL_BUSY low while the core is in reset");
        repeat (4) @(posedge pins.pclk);
        status_read(status);
        if (status[2] !== 1'b0) fail("core_reset long: CORE_READY high while the core is in reset");
        snapshot_request();
        wait_status(1, 1'b0, 20, "core_reset long: snapshot answered in reset", busy);
        read_counts(reading);
        foreach (reading[j]) if (reading[j] != 0) fail($sformatf("core_reset long: snapshot in reset gives COUNT %0d = %0d", j, reading[j]));
        snap_pending = 1'b0;
        base_edges.delete();
        base_edges.push_back(r_edge);
        status_read(status);
        if (status[0] !== 1'b1) fail("core_reset long: LEVEL_BUSY fell while the core is in reset");
        @(negedge pins.core_clk);
        #0.05;
        force_valid_at = cyc + 1;
        pins.core_rst_n = 1'b1;
        release_edge = cyc + 1;
        status_read(apb_dummy);
        reload_waiting = 1'b1;
        core_reset_settle(r_edge, release_edge, cur_level_cfg, "core_reset long");
        wait_status(0, 1'b0, 60, "core_reset long: LEVEL_BUSY", busy);
        wait_core(latency + 12);
        resolve_pending(busy + 2, "core_reset long");
        check_now();
        bulk_read_levels("core_reset long");
      end

      // Core reset in bypass: the core comes back on the slicer
      bypass_write(1'b1);
      bypass_settle("core_reset bypass on");
      run_cycles(100);
      core_reset_pulse(4, r_edge, release_edge);
      status_read(apb_dummy);
      core_reset_settle(r_edge, release_edge, cur_level_cfg, "core_reset in bypass");
      run_cycles(100);
      bypass_write(1'b0);
      bypass_settle("core_reset bypass off");
      run_cycles(200);
      snapshot("core_reset final");
    endtask

    // 3. APB reset alone

    task apb_reset_settle(input string what);
      int busy;
      repeat (16) @(posedge pins.pclk);
      wait_status(0, 1'b0, 60, {what, ": LEVEL_BUSY"}, busy);
      wait_core(latency + 12);
      bypass_settle(what);
      resolve_pending(busy + 2, what);
      check_now();
    endtask

    // An access begun in the last cycle of the reset waits for it and completes with one wait state after
    task apb_reset_with_access(input string what, output int assert_cyc, output int release_cyc);
      logic [31:0] data;
      logic error;
      realtime release_time;
      fork
        begin
          apb_reset_pulse(4, assert_cyc, release_cyc);
          release_time = $realtime;
        end
        begin
          repeat (3) @(posedge pins.pclk);
          apb_relaxed = 6;
          apb_access(1'b0, A_SCALE, 32'h0, data, error);
          apb_relaxed = 0;
        end
      join
      if (apb_done_time < release_time + 15.0)
        fail($sformatf("%s: an access begun in reset completed at %0.1f ns, presetn rose at %0.1f ns", what, apb_done_time, release_time));
      if (data !== 32'(RESET_SCALE) || error !== 1'b0)
        fail($sformatf("%s: access across the reset read SCALE %h pslverr %b", what, data, error));
      apb_reset_effects(assert_cyc, release_cyc);

      // Access in the first cycle after the reset
      apb_relaxed = 4;
      reg_read(A_SCALE, data);
      apb_relaxed = 0;
      if (data !== 32'(RESET_SCALE)) fail($sformatf("%s: SCALE reads %h right after presetn", what, data));
    endtask

    task test_apb_reset();
      int assert_cyc;
      int release_cyc;
      int transfer_pclk;
      int t0;
      int t1;
      int reading[TILES];

      random_prelude("apb_reset");

      // Programmed levels, then presetn alone: the core changes to the reset levels in mid-traffic
      set_channel(18, 100, 4);
      program_levels(18, 100, 9, "apb_reset setup");
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(200);
      apb_reset_with_access("apb_reset alone", assert_cyc, release_cyc);
      apb_reset_settle("apb_reset alone");
      expect_reset_registers("apb_reset alone");
      run_cycles(200);

      // Length of one level transfer in pclk cycles
      level_write(A_ALPHA, 32'(12));
      t0 = cyc;
      wait_status(0, 1'b0, 60, "apb_reset transfer length", t1);
      transfer_pclk = int'($ceil(real'(t1 - t0) * period_ns / 10.0));
      level_settle("apb_reset transfer length");
      note($sformatf("a level transfer ends within %0d pclk cycles of its write", transfer_pclk));

      // presetn in every pclk cycle of a level transfer, at a random phase to the core clock
      for (int offset = 0; offset <= transfer_pclk + 3; offset++) begin
        string what;
        what = $sformatf("apb_reset in level transfer +%0d", offset);
        program_levels(offset % 2 == 0 ? 26 : 10, offset % 3 == 0 ? 120 : 92, 9, {what, " setup"});
        level_write(A_SCALE, 32'(prog_scale + 8));
        repeat (offset) @(posedge pins.pclk);
        #(real'($urandom_range(7000)) / 1000.0);
        apb_reset_pulse(4, assert_cyc, release_cyc);
        apb_reset_effects(assert_cyc, release_cyc);
        apb_reset_settle(what);
        if (offset % 4 == 0) expect_reset_registers(what);
      end

      // presetn in every pclk cycle of a snapshot transfer; reset levels so that presetn changes no level
      set_channel(0, RESET_SCALE, 3);
      program_levels(RESET_ALPHA, RESET_SCALE, RESET_MARGIN, "apb_reset snapshot setup");
      snapshot("apb_reset snapshot baseline");
      for (int offset = 0; offset <= 10; offset++) begin
        string what;
        what = $sformatf("apb_reset in snapshot +%0d", offset);
        program_levels(RESET_ALPHA, RESET_SCALE, RESET_MARGIN, {what, " setup"});
        run_cycles(int'($urandom_range(60, 20)));
        snapshot_request();
        repeat (offset) @(posedge pins.pclk);
        #(real'($urandom_range(7000)) / 1000.0);
        apb_reset_pulse(4, assert_cyc, release_cyc);
        apb_reset_effects(assert_cyc, release_cyc);
        repeat (3) @(posedge pins.pclk);
        read_counts(reading);
        foreach (reading[j]) if (reading[j] != 0) fail($sformatf("%s: COUNT %0d reads %0d after presetn", what, j, reading[j]));
        apb_reset_settle(what);
        run_cycles(int'($urandom_range(60, 20)));
        snapshot({what, " next snapshot"});
      end

      // presetn in bypass clears BYPASS, and the output returns to MLSD after the refill
      set_channel(14, 88, 4);
      program_levels(14, 88, 6, "apb_reset bypass setup");
      bypass_write(1'b1);
      bypass_settle("apb_reset bypass on");
      run_cycles(150);
      apb_reset_with_access("apb_reset in bypass", assert_cyc, release_cyc);
      apb_reset_settle("apb_reset in bypass");
      expect_reset_registers("apb_reset in bypass");
      run_cycles(200);
      snapshot("apb_reset final");
    endtask

    // 4. Both resets

    task test_both_resets();
      for (int i = 0; i < 9; i++) begin
        string what;
        int r_edge;
        int release_edge;
        int assert_cyc;
        int release_cyc;
        int busy;
        int variant;
        variant = i % 3;
        what = $sformatf("both_resets %0d (variant %0d)", i, variant);
        random_prelude(what);
        traffic = T_ISI;
        valid_pct = 100;
        if (i % 2 == 0) level_write(A_ALPHA, 32'(prog_alpha ^ 5'h15));
        if (i % 4 == 1) snapshot_request();
        wait_core(int'($urandom_range(90)));

        // Both asserted together; released at their minimum lengths, together, or APB first
        @(negedge pins.core_clk);
        #0.05;
        pins.core_rst_n = 1'b0;
        pins.presetn = 1'b0;
        r_edge = cyc + 1;
        assert_cyc = cyc;
        fork
          begin
            if (variant == 0) repeat (4) @(negedge pins.core_clk);
            else repeat (4) @(posedge pins.pclk);
            if (variant == 2) repeat (3) @(negedge pins.core_clk);
            if (variant != 0) @(negedge pins.core_clk);
            #0.05;
            force_valid_at = cyc + 1;
            pins.core_rst_n = 1'b1;
            release_edge = cyc + 1;
          end
          begin
            repeat (4) @(posedge pins.pclk);
            #2;
            pins.presetn = 1'b1;
            release_cyc = cyc;
          end
        join
        apb_reset_effects(assert_cyc, release_cyc);
        apb_relaxed = 4;
        status_read(apb_dummy);
        apb_relaxed = 0;
        core_reset_settle(r_edge, release_edge, reset_cfg, what);
        wait_status(0, 1'b0, 60, {what, ": LEVEL_BUSY"}, busy);
        wait_core(latency + 12);
        bypass_settle(what);
        resolve_pending(busy + 2, what);
        check_now();
        expect_reset_registers(what);
        run_cycles(150);
        snapshot({what, " snapshot"});
      end
    endtask

    // 5. Level changes in mid-traffic, and a level write in bypass

    task test_level_change();
      int old_cfg;
      int start;
      int sensitive;

      set_channel(16, 88, 5);
      program_levels(4, 72, 8, "level_change setup");
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(300);

      level_write(A_ALPHA, 32'(16));
      level_settle("level_change alpha");
      run_cycles(200);
      level_write(A_SCALE, 32'(88));
      level_settle("level_change scale");
      run_cycles(200);
      level_write(A_ALPHA, 32'(28));
      level_write(A_SCALE, 32'(120));
      level_settle("level_change alpha and scale");
      run_cycles(200);
      for (int i = 0; i < 5; i++) begin
        if ($urandom_range(1) == 0) level_write(A_ALPHA, 32'($urandom_range(31)));
        else level_write(A_SCALE, 32'($urandom_range(130, 50)));
        level_settle($sformatf("level_change random %0d", i));
        run_cycles(int'($urandom_range(150, 60)));
      end
      level_write(A_SCALE, 32'(88));
      level_write(A_ALPHA, 32'(16));
      level_settle("level_change back to the channel");
      run_cycles(200);

      // Levels written in bypass are used by the first MLSD block after it
      bypass_write(1'b1);
      bypass_settle("level_change bypass on");
      run_cycles(100);
      old_cfg = cur_level_cfg;
      level_write(A_ALPHA, 32'(4));
      level_write(A_SCALE, 32'(64));
      level_settle("level_change write in bypass");
      run_cycles(100);
      bypass_write(1'b0);
      start = cyc;
      bypass_settle("level_change bypass off");
      run_cycles(300);
      sensitive = level_sensitivity(start, cyc - latency - 2, old_cfg);
      note($sformatf("%0d MLSD blocks after bypass would differ on the levels before the write", sensitive));
      if (sensitive == 0) fail("level_change: traffic after bypass does not tell the new levels from the old");
    endtask

    // 6. Bypass in mid-traffic and the counters around it

    task test_bypass();
      set_channel(12, 80, 4);
      program_levels(12, 80, 14, "bypass setup");
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(100);
      snapshot("bypass baseline");
      for (int i = 0; i < 5; i++) begin
        string what;
        what = $sformatf("bypass %0d", i);
        valid_mode = i == 3 ? V_BURSTS : V_PERCENT;
        run_cycles(int'($urandom_range(300, 80)));
        bypass_write(1'b1);
        bypass_settle({what, " on"});
        run_cycles(int'($urandom_range(300, 20)));
        if (i == 2) begin
          level_write(A_SCALE, 32'(prog_scale == 80 ? 100 : 80));
          level_settle({what, " scale in bypass"});
        end
        snapshot({what, " after the bypass period"});
        bypass_write(1'b0);
        bypass_settle({what, " off"});
        run_cycles(int'($urandom_range(100, 30)));
        snapshot({what, " after the refill"});
      end
      valid_mode = V_PERCENT;
      run_cycles(200);
    endtask

    // 7. Registers

    task expect_error(input bit write, input logic [11:0] address, input string what);
      logic [31:0] data;
      logic error;
      apb_access(write, address, $urandom, data, error);
      if (error !== 1'b1) fail($sformatf("%s of %h: pslverr %b, expected 1", what, address, error));
    endtask

    task check_rw_registers(input string what);
      reg_expect(A_CTRL, 32'(prog_bypass), {what, ": CTRL"});
      reg_expect(A_ALPHA, 32'(prog_alpha), {what, ": ALPHA"});
      reg_expect(A_SCALE, 32'(prog_scale), {what, ": SCALE"});
      reg_expect(A_MARGIN, 32'(prog_margin), {what, ": MARGIN"});
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] old_count;
      logic [31:0] count_reads[$];
      int reading[TILES];
      int busy;

      // Reset values
      reg_expect(A_ID, 32'h4D4C5344, "ID");
      reg_expect(12'h001, 32'h4D4C5344, "ID at byte offset 1");
      reg_expect(12'h003, 32'h4D4C5344, "ID at byte offset 3");
      reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG");
      reg_expect(A_CTRL, 32'h0, "CTRL");
      reg_expect(A_STATUS, 32'h4, "STATUS");
      reg_expect(A_SNAPSHOT, 32'h0, "SNAPSHOT");
      reg_expect(A_SLICER, 32'd20, "SLICER");
      check_level_registers("reset values");
      for (int j = 0; j < TILES; j++) reg_expect(A_COUNT + 12'(4 * j), 32'h0, $sformatf("COUNT %0d", j));

      // Read and write, unlisted fields
      for (int i = 0; i < 6; i++) begin
        level_write(A_ALPHA, $urandom);
        status_read(status);
        if (status[0] !== 1'b1) fail("LEVEL_BUSY low right after an ALPHA write");
        level_settle($sformatf("registers alpha %0d", i));
        level_write(A_SCALE | 12'(i % 4), $urandom);
        level_settle($sformatf("registers scale %0d", i));
        level_write(A_MARGIN, $urandom);
        level_settle($sformatf("registers margin %0d", i));
      end
      level_write(A_SCALE, 32'hFFFF_FF00);
      level_settle("registers scale 0");
      level_write(A_ALPHA, 32'hFFFF_FFFF);
      level_write(A_SCALE, 32'h0000_00FF);
      level_settle("registers scale 255 alpha 31");
      bypass_write(1'b1);
      reg_write(A_CTRL, 32'hFFFF_FFFF);
      bypass_settle("registers CTRL all ones");
      check_rw_registers("registers CTRL all ones");
      bypass_write(1'b0);
      reg_write(A_CTRL, 32'hFFFF_FFFE);
      bypass_settle("registers CTRL bit 0 clear");
      check_rw_registers("registers CTRL bit 0 clear");

      // Writes to CTRL and SNAPSHOT start no level transfer
      bypass_write(1'b0);
      status_read(status);
      if (status[0] !== 1'b0) fail("LEVEL_BUSY high right after a CTRL write");
      snapshot_request();
      status_read(status);
      if (status[0] !== 1'b0) fail("LEVEL_BUSY high right after a SNAPSHOT write");
      snapshot_settle("registers SNAPSHOT write");
      status_read(status);
      if (status[0] !== 1'b0) fail("LEVEL_BUSY high after a snapshot");

      // Read-only registers: PSLVERR on writes, nothing changes
      expect_error(1'b1, A_ID, "write to ID");
      expect_error(1'b1, A_CONFIG, "write to CONFIG");
      expect_error(1'b1, A_STATUS, "write to STATUS");
      expect_error(1'b1, A_SLICER, "write to SLICER");
      for (int i = 0; i < 16; i++) expect_error(1'b1, A_LEVEL + 12'(4 * i), "write to LEVEL");
      for (int j = 0; j < TILES; j++) expect_error(1'b1, A_COUNT + 12'(4 * j), "write to COUNT");
      reg_expect(A_ID, 32'h4D4C5344, "ID after writes");
      reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG after writes");
      reg_expect(A_STATUS, 32'h4, "STATUS after writes");
      check_level_registers("read-only writes");
      for (int j = 0; j < TILES; j++) reg_expect(A_COUNT + 12'(4 * j), 32'h0, $sformatf("COUNT %0d after writes", j));

      // Unmapped offsets: PSLVERR on reads and writes, which change nothing
      for (logic [11:0] a = 12'h024; a < 12'h040; a += 4) expect_error(1'b0, a, "read of an unmapped offset");
      for (logic [11:0] a = 12'h0B0; a < 12'h100; a += 4) expect_error(1'b0, a, "read of an unmapped offset");
      for (int i = 0; i < 24; i++) expect_error(1'b0, 12'($urandom_range(12'hFFF, 12'h100)), "read of an unmapped offset");
      for (int i = 0; i < 24; i++)
        expect_error(1'b1, i < 8 ? 12'h024 + 12'(4 * i) : 12'($urandom_range(12'hFFF, 12'h0B0)), "write to an unmapped offset");
      check_rw_registers("unmapped writes");
      check_level_registers("unmapped writes");
      reg_expect(A_STATUS, 32'h4, "STATUS after unmapped writes");

      // Collisions, with traffic
      set_channel(10, 84, 4);
      program_levels(10, 84, 12, "registers traffic setup");
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(200);
      snapshot("registers baseline");

      // A write during a transfer is carried by a second one
      level_write(A_ALPHA, 32'(24));
      repeat (2) @(posedge pins.pclk);
      level_write(A_ALPHA, 32'(2));
      pend_strict = 1'b1;
      level_settle("registers write during a transfer");
      run_cycles(100);

      // Two writes in one transfer's time share the following transfer
      apb_back_to_back = 1'b1;
      level_write(A_MARGIN, 32'(9));
      level_write(A_ALPHA, 32'(20));
      level_write(A_SCALE, 32'(104));
      apb_back_to_back = 1'b0;
      apb_idle();
      pend_cfgs.delete(2);
      pend_t.delete();
      pend_t.push_back(mlsd_reference::slicer_threshold(84));
      pend_t.push_back(mlsd_reference::slicer_threshold(104));
      pend_strict = 1'b1;
      level_settle("registers two writes in one transfer");
      run_cycles(100);

      // The margin change above leaves some flags open, so the next snapshot only sets the base
      snapshot("registers base after the margin change");
      run_cycles(50);

      // SNAPSHOT while SNAP_BUSY is high is merged, and SNAPSHOT of 0 does nothing
      reg_write(A_SNAPSHOT, 32'h0);
      status_read(status);
      if (status[1] !== 1'b0) fail("SNAP_BUSY high after writing 0 to SNAPSHOT");
      run_cycles(100);
      apb_back_to_back = 1'b1;
      snapshot_request();
      snapshot_request();
      apb_back_to_back = 1'b0;
      apb_idle();
      snapshot_settle("registers merged snapshot");
      run_cycles(150);

      // COUNT read while a snapshot completes gives the old or the new value
      reg_read(A_COUNT, old_count);
      run_cycles(100);
      snapshot_request();
      for (int i = 0; i < 8; i++) begin
        reg_read(A_COUNT, data);
        count_reads.push_back(data);
      end
      snapshot_settle("registers COUNT during a snapshot");
      reg_read(A_COUNT, data);
      begin
        bit seen_new;
        seen_new = 1'b0;
        foreach (count_reads[i]) begin
          if (count_reads[i] === data) seen_new = 1'b1;
          else if (count_reads[i] !== old_count || seen_new)
            fail($sformatf("COUNT 0 read %h during a snapshot, old %h new %h", count_reads[i], old_count, data));
        end
      end

      // BYPASS changed during a level transfer and during a snapshot
      begin
        level_write(A_ALPHA, 32'(6));
        bypass_write(1'b1);
        bypass_settle("registers bypass during a level transfer");
        level_settle("registers level transfer during bypass");
        status_read(status);
        if (status[3] !== 1'b1) fail("BYPASS_ACTIVE low in bypass");
        run_cycles(150);
        snapshot_request();
        bypass_write(1'b0);
        bypass_settle("registers bypass off during a snapshot");
        snapshot_settle("registers snapshot during bypass off");
        status_read(status);
        if (status[3] !== 1'b0) fail("BYPASS_ACTIVE high after bypass");
      end
      run_cycles(200);
      snapshot("registers final");
      snapshot_edges();
    endtask

    // An APB access that completes exactly `edges` pclk edges after the last one did, called right after it
    task access_after(input int edges, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      output logic [31:0] rdata);
      realtime last;
      logic error;
      last = apb_done_time;
      repeat (edges - 4) @(posedge pins.pclk);
      apb_access(write, address, wdata, rdata, error);
      if (error !== 1'b0) fail($sformatf("access to %h gave pslverr %b", address, error));
      if (edges < 4 || $rtoi((apb_done_time - last) / 10.0 + 0.5) != edges)
        fail($sformatf("internal: access to %h completed %0.1f ns after the last one, wanted %0d pclk cycles", address, apb_done_time - last, edges));
    endtask

    // A second SNAPSHOT write at each pclk edge around the end of a snapshot. A write that meets SNAP_BUSY high is
    // merged, and one that meets it low starts a snapshot of its own. Valid all-zero blocks give every tile a count
    // on every edge, so a merged and a separate snapshot read differently.
    task snapshot_edges();
      int busy_last;
      int idle_first;
      logic [31:0] data;

      traffic = T_BAND;
      band_low = 0;
      band_high = 0;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(100);
      snapshot("snapshot edges baseline");

      // Where SNAP_BUSY falls, as a write completing o edges after the SNAPSHOT write would meet it
      busy_last = 0;
      idle_first = NEVER;
      for (int o = 3; o <= 9; o++)
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          run_cycles(int'($urandom_range(80, 30)));
          snapshot_request();
          access_after(o + 1, 1'b0, A_STATUS, 32'h0, data);
          if (data[1] === 1'b1 && o > busy_last) busy_last = o;
          if (data[1] === 1'b0 && o < idle_first) idle_first = o;
          snapshot_settle($sformatf("snapshot edges, STATUS %0d edges after", o));
        end
      note($sformatf("snapshot edges: SNAP_BUSY last read high %0d and first read low %0d pclk edges after the SNAPSHOT write", busy_last, idle_first));
      if (busy_last < 3 || idle_first == NEVER || idle_first <= 3) begin
        fail("snapshot edges: SNAP_BUSY did not read high and then low after a SNAPSHOT write");
        return;
      end

      // Second write at each edge from two before the fall to two after it
      for (int k = idle_first - 2; k <= busy_last + 2; k++) begin
        int first_lo;
        string what;
        if (k < 4) continue;
        what = $sformatf("snapshot edges, second write %0d edges after", k);
        run_cycles(600);
        snapshot_request();
        first_lo = snap_lo;
        access_after(k, 1'b1, A_SNAPSHOT, 32'h1, data);
        if (k < idle_first) begin
          note({what, ": merged"});
        end else if (k > busy_last) begin
          note({what, ": a snapshot of its own"});
          base_edges.delete();
          lost_lo.push_back(first_lo - 1);
          lost_hi.push_back(apb_lo_cyc);
          snap_lo = apb_lo_cyc;
        end else begin
          note({what, ": merged or separate"});
          lost_lo.push_back(first_lo - 1);
          lost_hi.push_back(apb_lo_cyc);
        end
        snapshot_settle(what);
      end
      traffic = T_IDLE;
      wait_core(latency + 4);
    endtask

    // 8. Valid gaps, extreme samples and levels, ties, wrap-around and the margin threshold

    task margin_threshold_blocks(input int threshold, input string what);
      int at_threshold;
      int above;
      int tries;
      logic [127:0] levels[MAX_STEPS + 1];
      for (int k = 0; k <= MAX_STEPS; k++) levels[k] = cfg_levels[cur_level_cfg];
      at_threshold = 0;
      above = 0;
      tries = 0;
      while ((at_threshold < 6 || above < 6) && tries < 4000) begin
        logic [335:0] block;
        logic [95:0] decisions;
        logic [TILES-1:0] flags;
        int margins[TILES];
        int hits;
        tries++;
        block = isi_block(1'b0);
        mlsd_reference::block_decide('0, block, '0, depth, levels, threshold, decisions, flags, margins);
        hits = 0;
        foreach (margins[j]) begin
          if (margins[j] == threshold) hits++;
          if (margins[j] == threshold + 1) hits++;
        end
        if (hits == 0) continue;
        foreach (margins[j]) begin
          if (margins[j] == threshold) at_threshold++;
          if (margins[j] == threshold + 1) above++;
        end
        queue_block(block, 1'b1);
        queue_block(random_bits(), 1'b0);
        queue_block(random_bits(), 1'b0);
      end
      note($sformatf("%s: %0d tiles with margin %0d and %0d with margin %0d", what, at_threshold, threshold, above, threshold + 1));
      if (at_threshold == 0 || above == 0) fail($sformatf("%s: no blocks found on both sides of the threshold", what));
      traffic = T_QUEUE;
      drain_queue();
      snapshot(what);
    endtask

    // Level changes with no traffic, so that the counts stay exact
    task idle_levels(input int alpha, input int scale, input int margin, input string what);
      traffic = T_IDLE;
      wait_core(latency + 4);
      program_levels(alpha, scale, margin, what);
    endtask

    task test_gaps_extremes();
      int naive;
      int threshold;

      // Valid gaps of one cycle and of many
      set_channel(14, 84, 4);
      program_levels(14, 84, 10, "gaps setup");
      snapshot("gaps baseline");
      traffic = T_ISI;
      valid_mode = V_ALTERNATE;
      run_cycles(300);
      valid_mode = V_BURSTS;
      run_cycles(800);
      valid_mode = V_PERCENT;
      valid_pct = 50;
      run_cycles(300);
      traffic = T_IDLE;
      wait_core(latency + 4);
      snapshot("gaps");

      // Saturated levels and branch metrics
      valid_mode = V_BURSTS;
      idle_levels(31, 255, 20, "saturated levels");
      traffic = T_EXTREME;
      run_cycles(400);
      idle_levels(0, 0, 0, "zero levels");
      traffic = T_EXTREME;
      run_cycles(200);
      traffic = T_UNIFORM;
      run_cycles(200);
      idle_levels(16, 8, 0, "tie levels");
      traffic = T_UNIFORM;
      run_cycles(200);

      // SCALE 3 and a strong tap give levels of -2 to 2 with two equal levels in a row, and samples of -1 to 1
      // then order the four candidates of a state in every way the compares can see, ties included
      idle_levels(int'($urandom_range(31, 25)), 3, 0, "scale 3 levels");
      traffic = T_BAND;
      band_low = 0;
      band_high = 1;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(400);
      valid_mode = V_BURSTS;
      traffic = T_IDLE;
      wait_core(latency + 4);
      snapshot("extreme levels");

      // All-zero and constant windows
      idle_levels(0, RESET_SCALE, RESET_MARGIN, "zero windows");
      traffic = T_QUEUE;
      for (int i = 0; i < 12; i++) queue_block('0, 1'b1);
      for (int i = 0; i < 4; i++) queue_block(random_bits(), 1'b0);
      for (int i = 0; i < 12; i++) queue_block({LANES{7'(i % 2 == 0 ? 10 : -10)}}, 1'b1);
      for (int i = 0; i < 6; i++) queue_block({LANES{7'(i * 11 - 33)}}, 1'b1);
      drain_queue();
      snapshot("zero windows");

      // Merge sums on both sides of 512
      // Each sum adds 2(D+2) branch metrics, so samples near 512 / (2(D+2)) put the sums around 512
      idle_levels(int'($urandom_range(6)), 8, 12, "wrap-around");
      band_low = 512 / (2 * (depth + 2)) - 3;
      band_high = 512 / (2 * (depth + 2)) + 7;
      traffic = T_BAND;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(500);
      naive = 0;
      mlsd_reference::plain_compare = 1'b1;
      for (int n = cyc - latency - 450; n <= cyc - latency - 2; n++) begin
        logic [95:0] modulo_decisions;
        logic [95:0] plain_decisions;
        logic [TILES-1:0] flags;
        mlsd_reference::plain_compare = 1'b0;
        mlsd_predict(n, modulo_decisions, flags);
        mlsd_reference::plain_compare = 1'b1;
        mlsd_predict(n, plain_decisions, flags);
        if (plain_decisions !== modulo_decisions) naive++;
      end
      mlsd_reference::plain_compare = 1'b0;
      note($sformatf("wrap-around: %0d blocks decide differently under a plain compare", naive));
      if (naive == 0) fail("wrap-around traffic never needs the modulo compare");
      traffic = T_IDLE;
      wait_core(latency + 4);
      snapshot("wrap-around");

      // Margin exactly at the threshold
      threshold = int'($urandom_range(12, 3));
      set_channel(10, 72, 5);
      idle_levels(10, 72, threshold, "margin threshold");
      margin_threshold_blocks(threshold, "margin at the threshold");
      idle_levels(10, 72, 0, "margin 0");
      margin_threshold_blocks(0, "margin 0");
      idle_levels(10, 72, 127, "margin 127");
      traffic = T_ISI;
      run_cycles(200);
      traffic = T_IDLE;
      wait_core(latency + 4);
      snapshot("margin 127");

      // Slicer thresholds at their ends, in bypass
      traffic = T_EXTREME;
      valid_mode = V_BURSTS;
      bypass_write(1'b1);
      bypass_settle("extreme slicer on");
      for (int i = 0; i < 5; i++) begin
        int scale;
        scale = i == 0 ? 255 : (i == 4 ? 6 : i - 1);
        level_write(A_SCALE, 32'(scale));
        level_settle($sformatf("slicer at scale %0d", scale));
        run_cycles(150);
      end
      bypass_write(1'b0);
      bypass_settle("extreme slicer off");
      run_cycles(200);
    endtask

    // 9. Block tails and heads

    task test_tail();
      int covered[8];
      int tries;
      string names[8];
      logic [127:0] levels[MAX_STEPS + 1];
      names = '{"tail from the same block", "zero tail", "tail one lane early", "tail of an invalid block not zeroed",
                "head from the same block", "zero head", "head one lane late", "head of an invalid block not zeroed"};
      set_channel(31, 80, 2);
      program_levels(31, 80, 10, "tail setup");
      for (int k = 0; k <= MAX_STEPS; k++) levels[k] = cfg_levels[cur_level_cfg];
      foreach (covered[i]) covered[i] = 0;
      tries = 0;
      while (tries < 3000) begin
        logic [335:0] previous;
        logic [335:0] current;
        logic [335:0] following;
        logic [335:0] previous_eff;
        logic [335:0] following_eff;
        logic [335:0] alternatives[8];
        logic [95:0] expected;
        logic [95:0] wrong;
        logic [TILES-1:0] flags;
        int margins[TILES];
        bit previous_valid;
        bit following_valid;
        bit useful;
        bit done;
        tries++;
        previous_valid = $urandom_range(3) != 0;
        following_valid = $urandom_range(3) != 0;
        previous = $urandom_range(1) ? extreme_block() : random_bits();
        following = $urandom_range(1) ? extreme_block() : random_bits();
        noise = 6;
        set_channel(31, 40, 6);
        current = isi_block(1'b0);
        set_channel(31, 80, 2);
        previous_eff = previous_valid ? previous : '0;
        following_eff = following_valid ? following : '0;
        mlsd_reference::block_decide(previous_eff, current, following_eff, depth, levels, 10, expected, flags, margins);
        alternatives[0] = current;
        alternatives[1] = '0;
        alternatives[2] = previous_eff << 7;
        alternatives[3] = previous;
        alternatives[4] = current;
        alternatives[5] = '0;
        alternatives[6] = following_eff >> 7;
        alternatives[7] = following;
        useful = 1'b0;
        for (int a = 0; a < 8; a++) begin
          if (a == 3 && previous_valid) continue;
          if (a == 7 && following_valid) continue;
          if (a < 4) mlsd_reference::block_decide(alternatives[a], current, following_eff, depth, levels, 10, wrong, flags, margins);
          else mlsd_reference::block_decide(previous_eff, current, alternatives[a], depth, levels, 10, wrong, flags, margins);
          if (a < 4 ? wrong[7:0] !== expected[7:0] : wrong[95:88] !== expected[95:88]) begin
            if (covered[a] < 4) useful = 1'b1;
            covered[a]++;
          end
        end
        if (useful) begin
          queue_block(previous, previous_valid);
          queue_block(current, 1'b1);
          queue_block(following, following_valid);
        end
        done = 1'b1;
        foreach (covered[a]) if (covered[a] < 4) done = 1'b0;
        if (done) break;
      end
      foreach (covered[a]) begin
        note($sformatf("%0d directed blocks tell apart: %s", covered[a], names[a]));
        if (covered[a] == 0) fail($sformatf("no directed block tells apart: %s", names[a]));
      end
      traffic = T_QUEUE;
      drain_queue();

      // The same blocks back to back without idle neighbours, and in random order
      set_channel(31, 80, 3);
      traffic = T_INDEPENDENT;
      valid_mode = V_BURSTS;
      run_cycles(600);
      traffic = T_IDLE;
      wait_core(latency + 4);
      snapshot("tail");
    endtask

    // 10. Counter alignment with idle neighbours and after a bypass refill

    task test_margin_align();
      logic [335:0] clean[4];
      logic [335:0] noisy[4];
      set_channel(8, 96, 0);
      program_levels(8, 96, 10, "margin_align setup");
      for (int i = 0; i < 4; i++) clean[i] = isi_block(1'b0);
      noise = 8;
      for (int i = 0; i < 4; i++) noisy[i] = isi_block(1'b0);
      noise = 0;
      snapshot("margin_align baseline");
      traffic = T_QUEUE;

      // One clean valid block between idle blocks
      for (int i = 0; i < 20; i++) queue_block(random_bits(), 1'b0);
      queue_block(clean[0], 1'b1);
      for (int i = 0; i < 20; i++) queue_block(random_bits(), 1'b0);
      drain_queue();
      snapshot("one clean block between idle blocks");

      // Clean and noisy neighbours in both orders
      queue_block(clean[1], 1'b1);
      queue_block(noisy[0], 1'b1);
      for (int i = 0; i < 8; i++) queue_block(random_bits(), 1'b0);
      queue_block(noisy[1], 1'b1);
      queue_block(clean[2], 1'b1);
      for (int i = 0; i < 8; i++) queue_block(random_bits(), 1'b0);
      for (int i = 0; i < 10; i++) begin
        queue_block(i % 2 == 0 ? clean[3] : noisy[2], 1'b1);
        queue_block(random_bits(), 1'b0);
      end
      for (int i = 0; i < 8; i++) queue_block(random_bits(), 1'b0);
      drain_queue();
      snapshot("clean and noisy neighbours");

      // Blocks just after a bypass refill; noisy traffic so the switch edge is seen
      set_channel(8, 96, 6);
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      bypass_write(1'b1);
      bypass_settle("margin_align bypass on");
      run_cycles(100);
      bypass_write(1'b0);
      bypass_settle("margin_align bypass off");
      traffic = T_IDLE;
      wait_core(latency + 4);
      snapshot("blocks after the refill");

      // The same with valid blocks only around the switch
      traffic = T_ISI;
      bypass_write(1'b1);
      bypass_settle("margin_align bypass on again");
      traffic = T_IDLE;
      run_cycles(60);
      traffic = T_ISI;
      bypass_write(1'b0);
      bypass_settle("margin_align bypass off again");
      traffic = T_QUEUE;
      queue_block(clean[0], 1'b1);
      for (int i = 0; i < 8; i++) queue_block(random_bits(), 1'b0);
      drain_queue();
      snapshot("clean block after the refill");
    endtask

    // 11. Test mode with scan_en low, in which the pin resets act on the registers of their domain directly

    task set_test_mode(input bit on);
      @(negedge pins.core_clk);
      #0.1;
      pins.scan_en = 1'b0;
      pins.scan_mode = on;
    endtask

    task test_test_mode();
      int assert_cyc;
      int release_cyc;
      int r_edge;
      int release_edge;
      int sensitive;
      logic [31:0] status;

      set_channel(20, 96, 4);
      program_levels(20, 96, 9, "test_mode setup");
      traffic = T_ISI;
      valid_mode = V_PERCENT;
      valid_pct = 100;
      run_cycles(200);
      snapshot("test_mode baseline");

      // Entering test mode in mid-traffic, with both resets high, changes nothing
      set_test_mode(1'b1);
      run_cycles(200);
      snapshot("test_mode traffic");

      // presetn in test mode and in bypass: reset values, COUNT zero, bypass left and the reset levels in mid-traffic
      bypass_write(1'b1);
      bypass_settle("test_mode bypass on");
      run_cycles(100);
      apb_reset_pulse(4, assert_cyc, release_cyc);
      apb_reset_effects(assert_cyc, release_cyc);
      apb_reset_settle("test_mode presetn");
      expect_reset_registers("test_mode presetn");
      run_cycles(200);
      snapshot("test_mode after presetn");

      // core_rst_n in test mode, at its minimum length: the core reloads the programmed levels
      program_levels(20, 96, 9, "test_mode levels");
      run_cycles(150);
      core_reset_pulse(4, r_edge, release_edge);
      status_read(apb_dummy);
      core_reset_settle(r_edge, release_edge, cur_level_cfg, "test_mode core_rst_n");
      run_cycles(200);
      sensitive = level_sensitivity(release_edge, cyc - latency - 2, reset_cfg);
      note($sformatf("test_mode: %0d blocks after the reload would differ on the reset levels", sensitive));
      if (sensitive == 0) fail("test_mode: traffic does not tell the programmed levels from the reset levels");

      // A long core_rst_n in test mode, with a level request waiting at the release
      @(negedge pins.core_clk);
      #0.05;
      pins.core_rst_n = 1'b0;
      r_edge = cyc + 1;
      reset_open = 1'b1;
      open_hold(r_edge);
      repeat (12) @(posedge pins.pclk);
      status_read(status);
      if (status[2] !== 1'b0 || status[0] !== 1'b1)
        fail($sformatf("test_mode: STATUS reads %h in a long core reset, CORE_READY must be low and LEVEL_BUSY high", status));
      @(negedge pins.core_clk);
      #0.05;
      force_valid_at = cyc + 1;
      pins.core_rst_n = 1'b1;
      release_edge = cyc + 1;
      status_read(apb_dummy);
      reload_waiting = 1'b1;
      core_reset_settle(r_edge, release_edge, cur_level_cfg, "test_mode long core_rst_n");
      run_cycles(150);

      // Both resets together in test mode
      @(negedge pins.core_clk);
      #0.05;
      pins.core_rst_n = 1'b0;
      pins.presetn = 1'b0;
      r_edge = cyc + 1;
      assert_cyc = cyc;
      reset_open = 1'b1;
      open_hold(r_edge);
      fork
        begin
          repeat (4) @(negedge pins.core_clk);
          #0.05;
          force_valid_at = cyc + 1;
          pins.core_rst_n = 1'b1;
          release_edge = cyc + 1;
        end
        begin
          repeat (4) @(posedge pins.pclk);
          #2;
          pins.presetn = 1'b1;
          release_cyc = cyc;
        end
      join
      apb_reset_effects(assert_cyc, release_cyc);
      apb_relaxed = 4;
      status_read(apb_dummy);
      apb_relaxed = 0;
      core_reset_settle(r_edge, release_edge, reset_cfg, "test_mode both resets");
      apb_reset_settle("test_mode both resets");
      expect_reset_registers("test_mode both resets");
      run_cycles(150);
      snapshot("test_mode after both resets");

      // Back in functional mode, each reset alone acts through its synchronizer again
      set_test_mode(1'b0);
      program_levels(20, 96, 9, "functional levels after test mode");
      run_cycles(150);
      core_reset_pulse(4, r_edge, release_edge);
      status_read(apb_dummy);
      core_reset_settle(r_edge, release_edge, cur_level_cfg, "core_rst_n after test mode");
      run_cycles(150);
      apb_reset_with_access("presetn after test mode", assert_cyc, release_cyc);
      apb_reset_settle("presetn after test mode");
      expect_reset_registers("presetn after test mode");
      run_cycles(200);
      snapshot("test_mode final");
    endtask

    // 12. Windows on which a single-bit change of an ACS compare decides differently

    logic [335:0] case_blocks[$];
    logic [47:0] case_lanes[$];

    // Window position i of tile j in block b is lane 48b + 4j - D + i of the run of case blocks
    function void place_window(int block_index, int tile, int case_index);
      for (int i = 0; i < ACS_CASE_WIDTH; i++) begin
        int lane;
        int b;
        int k;
        logic [335:0] block;
        logic [47:0] taken;
        lane = LANES * block_index + 4 * tile - depth + i;
        b = lane / LANES;
        k = lane % LANES;

        // Read, change and write back: a part select written straight into a queue element does not compile in Verilator
        block = case_blocks[b];
        taken = case_lanes[b];
        if (taken[k]) fail($sformatf("internal: lane %0d of case block %0d taken twice", k, b));
        taken[k] = 1'b1;
        block[7 * k +: 7] = 7'(ACS_CASE_WINDOW[case_index][i]);
        case_blocks[b] = block;
        case_lanes[b] = taken;
      end
    endfunction

    task test_acs_compare();
      int first;
      int placed;

      if (depth != ACS_CASE_DEPTH) begin
        fail($sformatf("the case windows hold %0d samples for warm-up depth %0d, the detector is built at %0d", ACS_CASE_WIDTH, ACS_CASE_DEPTH, depth));
        return;
      end
      placed = 0;
      first = 0;
      while (first < ACS_CASE_COUNT) begin
        int last;
        int count;
        string what;
        last = first;
        while (last + 1 < ACS_CASE_COUNT && ACS_CASE_ALPHA[last + 1] == ACS_CASE_ALPHA[first] && ACS_CASE_SCALE[last + 1] == ACS_CASE_SCALE[first]
               && ACS_CASE_MARGIN[last + 1] == ACS_CASE_MARGIN[first])
          last++;
        count = last - first + 1;
        what = $sformatf("acs_compare windows %0d to %0d", first, last);
        set_channel(ACS_CASE_ALPHA[first], ACS_CASE_SCALE[first], 2);
        idle_levels(ACS_CASE_ALPHA[first], ACS_CASE_SCALE[first], ACS_CASE_MARGIN[first], what);

        // Each window goes to all twelve tiles, three tiles a block (j, j + 4, j + 8), whose windows do not
        // overlap. Tiles 0 and 1 take their first samples from the block before, tiles 10 and 11 their last
        // from the block after, so a channel block leads and one trails.
        case_blocks.delete();
        case_lanes.delete();
        for (int b = 0; b < 4 * count + 2; b++) begin
          case_blocks.push_back(isi_block(1'b0));
          case_lanes.push_back('0);
        end
        for (int group = 0; group < 4; group++)
          for (int c = 0; c < count; c++)
            for (int tile = group; tile < TILES; tile += 4) begin
              place_window(1 + group * count + c, tile, first + c);
              placed++;
            end

        // The bench's own window cut must find each case window where it was placed
        for (int group = 0; group < 4; group++)
          for (int c = 0; c < count; c++) begin
            int b;
            b = 1 + group * count + c;
            for (int tile = group; tile < TILES; tile += 4) begin
              int window[MAX_WINDOW];
              mlsd_reference::tile_window(case_blocks[b - 1], case_blocks[b], case_blocks[b + 1], depth, tile, window);
              for (int i = 0; i < ACS_CASE_WIDTH; i++)
                if (window[i] != ACS_CASE_WINDOW[first + c][i])
                  fail($sformatf("internal: %s, tile %0d of case block %0d reads sample %0d at position %0d, placed %0d", what, tile, b, window[i], i, ACS_CASE_WINDOW[first + c][i]));
            end
          end

        traffic = T_QUEUE;
        foreach (case_blocks[b]) queue_block(case_blocks[b], 1'b1);
        for (int i = 0; i < 4; i++) queue_block(random_bits(), 1'b0);
        drain_queue();
        snapshot(what);
        first = last + 1;
      end
      note($sformatf("%0d case windows placed at every tile, %0d tile windows in all", ACS_CASE_COUNT, placed));
    endtask

    // Watchdog

    task watchdog();
      real limit_ns;
      limit_ns = 2_000_000.0;
      void'($value$plusargs("watchdog_ns=%f", limit_ns));
      #(limit_ns);
      fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
      $display("BENCH FAIL %s (watchdog, %0d errors)", test_name, errors);
      $finish;
    endtask

    // Main

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("step=%d", sweep_step));
      void'($urandom(seed));
      core_high_ns = period_ns / 2.0;
      core_low_ns = period_ns - core_high_ns;
      pclk_phase_ns = 0.5 + real'($urandom_range(8999)) / 1000.0;
      fork
        core_clock();
        apb_clock();
        edge_counter();
        recorder();
        apb_monitor();
        pin_change_times();
        bypass_register_copy();
        tile_clock_edges();
        tile_clock_watch();
        watchdog();
      join_none
      $display("mlsd_tb: test %s seed %0d core period %0.4f ns pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);

      start_up();
      note($sformatf("warm-up depth %0d from CONFIG, latency %0d core cycles", depth, latency));

      case (test_name)
        "workload": test_workload();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "both_resets": test_both_resets();
        "level_change": test_level_change();
        "bypass": test_bypass();
        "registers": test_registers();
        "gaps_extremes": test_gaps_extremes();
        "tail": test_tail();
        "margin_align": test_margin_align();
        "test_mode": test_test_mode();
        "acs_compare": test_acs_compare();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      traffic = T_IDLE;
      wait_core(latency + 10);
      if (pend_cfgs.size() > 0 || pend_bypass) fail("internal: events left unresolved at the end");
      check_now();
      if (pins.tile_clk_probed)
        note($sformatf("tile clocks checked at %0d core edges with the tiles stopped and %0d with them running", stopped_edges, running_edges));
      $display("mlsd_tb: %0d core cycles, %0d blocks checked, %0d valid compared (%0d MLSD, %0d slicer), %0d low-margin events, %0d snapshots (%0d not compared), %0d level switches, %0d source switches, %0d resets",
               cyc, blocks_checked, valid_compared, mlsd_compared, slicer_compared, events_counted, snapshots_checked, snapshots_skipped,
               level_switches, source_switches, resets_checked);
      // sign-off reads the last line, so it carries the verdict alone
      $display("mlsd_tb: run %s ends", test_name);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s (%0d errors)", test_name, errors);
      $finish;
    endtask

  endclass

endpackage
