// Reference arithmetic of the detector for the testbench
package mlsd_ref_pkg;

  localparam int LANES = 48;
  localparam int TILES = 12;
  localparam int MAX_DEPTH = 6;
  localparam int MAX_WINDOW = 4 + 2 * MAX_DEPTH;
  localparam int MAX_STEPS = MAX_DEPTH + 2;

  // Static methods, so that every call site shares one copy
  class mlsd_reference;

    static function automatic int amplitude(int s);
      return 2 * s - 3;
    endfunction

    // Level formats

    static function automatic int level_value(int alpha, int scale, int p, int c);
      int n;
      int mag;
      int e;
      n = scale * (32 * amplitude(c) + alpha * amplitude(p));
      mag = ((n < 0 ? -n : n) + 128) / 256;
      e = n < 0 ? -mag : mag;
      if (e > 127) e = 127;
      if (e < -128) e = -128;
      return e;
    endfunction

    static function automatic logic [127:0] level_bus(int alpha, int scale);
      logic [127:0] bus;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++)
          bus[8 * (4 * p + c) +: 8] = 8'(level_value(alpha, scale, p, c));
      return bus;
    endfunction

    static function automatic int slicer_threshold(int scale);
      return (scale + 2) / 4;
    endfunction

    static function automatic int slice(int x, int t);
      if (x >= t) return 3;
      if (x >= 0) return 2;
      if (x >= -t) return 1;
      return 0;
    endfunction

    static function automatic logic [1:0] gray(int s);
      case (s)
        0: return 2'b00;
        1: return 2'b01;
        2: return 2'b11;
        default: return 2'b10;
      endcase
    endfunction

    static function automatic int sample_of(logic [335:0] block, int lane);
      logic [6:0] field;
      field = 7'(block >> (7 * lane));
      return int'($signed(field));
    endfunction

    // Modulo compare of path metrics; the plain compare is kept only to show that a test needs the modulo one
    static bit plain_compare = 1'b0;

    static function automatic bit metric_less(int a, int b);
      if (plain_compare) return (a & 511) < (b & 511);
      return ((a - b) & 256) != 0;
    endfunction

    static function automatic int branch_metric(int x, logic [127:0] levels, int p, int c);
      int e;
      int d;
      e = int'($signed(levels[8 * (4 * p + c) +: 8]));
      d = x - e;
      if (d < 0) d = -d;
      return d > 63 ? 63 : d;
    endfunction

    // One tile: window positions 0 to 3+2D, levels of step k in step_levels[k]

    static function automatic void tile_decide(input int window[MAX_WINDOW], input int depth,
                                        input logic [127:0] step_levels[MAX_STEPS + 1],
                                        input int margin_threshold, output int symbols[4],
                                        output int margin, output bit low_margin);
      int forward[4];
      int backward[4];
      int next_metric[4];
      int forward_survivor[4];
      int backward_survivor[MAX_STEPS + 1][4];
      int steps;
      int sum[4];
      int best;
      int c_star;

      steps = depth + 2;
      for (int s = 0; s < 4; s++) begin
        forward[s] = 0;
        backward[s] = 0;
      end

      // forward array
      for (int k = 1; k <= steps; k++) begin
        int x;
        x = window[k - 1];
        for (int c = 0; c < 4; c++) begin
          int winner;
          int best_metric;
          winner = 0;
          best_metric = (forward[0] + branch_metric(x, step_levels[k], 0, c)) & 511;
          for (int p = 1; p < 4; p++) begin
            int candidate;
            candidate = (forward[p] + branch_metric(x, step_levels[k], p, c)) & 511;
            if (metric_less(candidate, best_metric)) begin
              best_metric = candidate;
              winner = p;
            end
          end
          next_metric[c] = best_metric;
          forward_survivor[c] = winner;
        end
        forward = next_metric;
      end

      // backward array
      for (int k = 1; k <= steps; k++) begin
        int x;
        x = window[4 + 2 * depth - k];
        for (int p = 0; p < 4; p++) begin
          int winner;
          int best_metric;
          winner = 0;
          best_metric = (branch_metric(x, step_levels[k], p, 0) + backward[0]) & 511;
          for (int c = 1; c < 4; c++) begin
            int candidate;
            candidate = (branch_metric(x, step_levels[k], p, c) + backward[c]) & 511;
            if (metric_less(candidate, best_metric)) begin
              best_metric = candidate;
              winner = c;
            end
          end
          next_metric[p] = best_metric;
          backward_survivor[k][p] = winner;
        end
        backward = next_metric;
      end

      // merge
      for (int s = 0; s < 4; s++) sum[s] = (forward[s] + backward[s]) & 511;
      best = 0;
      for (int s = 1; s < 4; s++) if (metric_less(sum[s], sum[best])) best = s;
      margin = 511;
      for (int s = 0; s < 4; s++)
        if (s != best && ((sum[s] - sum[best]) & 511) < margin) margin = (sum[s] - sum[best]) & 511;
      low_margin = margin <= margin_threshold;

      c_star = backward_survivor[steps][best];
      symbols[0] = forward_survivor[best];
      symbols[1] = best;
      symbols[2] = c_star;
      symbols[3] = backward_survivor[steps - 1][c_star];
    endfunction

    // Window of tile j from the extended sequence of three blocks

    static function automatic void tile_window(input logic [335:0] previous, input logic [335:0] current,
                                        input logic [335:0] following, input int depth, input int tile,
                                        output int window[MAX_WINDOW]);
      logic [1007:0] extended;
      extended = {following, current, previous};
      for (int i = 0; i < MAX_WINDOW; i++) begin
        logic [6:0] field;
        field = 7'(extended >> (7 * (LANES + 4 * tile - depth + i)));
        window[i] = i < 4 + 2 * depth ? int'($signed(field)) : 0;
      end
    endfunction

    // Whole block: decisions, low-margin flags and margins of the twelve tiles

    static function automatic void block_decide(input logic [335:0] previous, input logic [335:0] current,
                                         input logic [335:0] following, input int depth,
                                         input logic [127:0] step_levels[MAX_STEPS + 1],
                                         input int margin_threshold, output logic [95:0] decisions,
                                         output logic [TILES-1:0] flags, output int margins[TILES]);
      for (int j = 0; j < TILES; j++) begin
        int window[MAX_WINDOW];
        int symbols[4];
        int margin;
        bit low_margin;
        tile_window(previous, current, following, depth, j, window);
        tile_decide(window, depth, step_levels, margin_threshold, symbols, margin, low_margin);
        for (int q = 0; q < 4; q++) decisions[2 * (4 * j + q) +: 2] = gray(symbols[q]);
        flags[j] = low_margin;
        margins[j] = margin;
      end
    endfunction

    static function automatic logic [95:0] block_slice(logic [335:0] block, int t);
      logic [95:0] decisions;
      for (int k = 0; k < LANES; k++) decisions[2 * k +: 2] = gray(slice(sample_of(block, k), t));
      return decisions;
    endfunction

  endclass

endpackage
