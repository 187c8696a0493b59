// Tile against a behavioural model of the fixed formats, on random windows and level sets.
// Every cycle loads a new window, and the levels and threshold change in mid-traffic, so the model follows the tile's registers cycle by cycle.
// Step k of the block loaded at edge t takes the levels loaded at edge t + k - 1, and the flag of that block takes the threshold loaded at edge t + DEPTH + 4.
// The model runs once with 9-bit modulo metrics as specified and once with unbounded ones, and the two must agree as well.
module tile_check #(
  parameter int DEPTH = 4
);

  localparam int WIDTH = 4 + 2 * DEPTH;
  localparam int STEPS = DEPTH + 2;
  localparam int DECISION_LATENCY = DEPTH + 4;
  localparam int FLAG_LATENCY = DEPTH + 5;

  // The windows that tell ACS compare changes apart hold for one depth only. They follow the random edges, each
  // loaded on CASE_HOLD edges in a row, so that every step and the flag of its first block see its own levels and
  // threshold.
  localparam bit PLAY_CASES = DEPTH == acs_compare_cases_pkg::ACS_CASE_DEPTH;
  localparam int CASE_HOLD = DEPTH + 5;
  // one more edge, so that the flag of the last case's first block is checked too
  localparam int CASE_EDGES = PLAY_CASES ? acs_compare_cases_pkg::ACS_CASE_COUNT * CASE_HOLD + 1 : 0;

  logic clk;
  logic [7*WIDTH-1:0] win_data;
  logic [127:0] lvl_data;
  logic [6:0] margin_thresh;
  logic [7:0] dec_sym;
  logic low_margin;
  logic [5:0] scan_out;

  mlsd_tile #(
    .DEPTH (DEPTH)
  ) dut (
    .clk           (clk),
    .win_data      (win_data),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (dec_sym),
    .low_margin    (low_margin),
    .scan_en       (1'b0),
    .scan_in       (6'b000000),
    .scan_out      (scan_out)
  );

  // xorshift32 random source, so a seed gives the same run in every simulator
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // expected levels from scale and alpha
  int amplitude [4] = '{-3, -1, 1, 3};

  function automatic int level_formula(input int scale, input int alpha, input int previous, input int current);
    int product;
    int magnitude;
    int rounded;
    product = scale * (32 * amplitude[current] + alpha * amplitude[previous]);
    magnitude = (product < 0) ? -product : product;
    rounded = (magnitude + 128) / 256;
    rounded = (product < 0) ? -rounded : rounded;
    return (rounded > 127) ? 127 : (rounded < -128) ? -128 : rounded;
  endfunction

  function automatic int level_of(input logic [127:0] levels, input int previous, input int current);
    return int'($signed(levels[8*(4*previous+current) +: 8]));
  endfunction

  function automatic int sample_of(input logic [7*WIDTH-1:0] window, input int position);
    return int'($signed(window[7*position +: 7]));
  endfunction

  function automatic int branch_metric(input int sample, input int level);
    int distance;
    distance = (sample > level) ? sample - level : level - sample;
    return (distance > 63) ? 63 : distance;
  endfunction

  // metric arithmetic, modulo 512 or unbounded
  function automatic int metric_add(input int a, input int b, input bit modulo);
    return modulo ? ((a + b) & 511) : a + b;
  endfunction

  function automatic bit metric_less(input int a, input int b, input bit modulo);
    return modulo ? (((a - b) & 256) != 0) : (a < b);
  endfunction

  // histories by the edge that loads them
  int cycles;
  logic [7*WIDTH-1:0] window_at [];
  logic [127:0] level_at [];
  logic [6:0] threshold_at [];

  // Decisions and margin of the block loaded into the window register at edge start.
  function automatic void model(input int start, input bit modulo, output logic [7:0] decision, output int margin, output int saturated);
    int forward [4];
    int backward [4];
    int next [4];
    int winner [4];
    int forward_survivor [4];
    int backward_winner [4];
    int backward_survivor [4];
    int backward_next [4];
    int sums [4];
    int best;
    int sample;
    int candidate;
    int best_value;
    int chosen;
    logic [127:0] levels;
    saturated = 0;

    // forward array
    forward = '{0, 0, 0, 0};
    for (int k = 1; k <= STEPS; k++) begin
      sample = sample_of(window_at[start], k - 1);
      levels = level_at[start + k - 1];
      for (int current = 0; current < 4; current++) begin
        chosen = 0;
        best_value = 0;
        for (int previous = 0; previous < 4; previous++) begin
          if (branch_metric(sample, level_of(levels, previous, current)) == 63) begin
            saturated++;
          end
          candidate = metric_add(forward[previous], branch_metric(sample, level_of(levels, previous, current)), modulo);
          if (previous == 0 || metric_less(candidate, best_value, modulo)) begin
            chosen = previous;
            best_value = candidate;
          end
        end
        next[current] = best_value;
        winner[current] = chosen;
      end
      forward = next;
      if (k == STEPS) begin
        forward_survivor = winner;
      end
    end

    // backward array
    backward = '{0, 0, 0, 0};
    for (int k = 1; k <= STEPS; k++) begin
      sample = sample_of(window_at[start], WIDTH - k);
      levels = level_at[start + k - 1];
      for (int previous = 0; previous < 4; previous++) begin
        chosen = 0;
        best_value = 0;
        for (int current = 0; current < 4; current++) begin
          candidate = metric_add(backward[current], branch_metric(sample, level_of(levels, previous, current)), modulo);
          if (current == 0 || metric_less(candidate, best_value, modulo)) begin
            chosen = current;
            best_value = candidate;
          end
        end
        next[previous] = best_value;
        winner[previous] = chosen;
      end
      backward = next;
      if (k == STEPS - 1) begin
        backward_winner = winner;
      end
      if (k == STEPS) begin
        backward_survivor = winner;
        for (int state = 0; state < 4; state++) begin
          backward_next[state] = backward_winner[winner[state]];
        end
      end
    end

    // merge
    for (int state = 0; state < 4; state++) begin
      sums[state] = metric_add(forward[state], backward[state], modulo);
    end
    best = 0;
    for (int state = 1; state < 4; state++) begin
      if (metric_less(sums[state], sums[best], modulo)) begin
        best = state;
      end
    end
    margin = -1;
    for (int state = 0; state < 4; state++) begin
      if (state != best) begin
        candidate = modulo ? ((sums[state] - sums[best]) & 511) : sums[state] - sums[best];
        if (margin < 0 || candidate < margin) begin
          margin = candidate;
        end
      end
    end
    decision[1:0] = gray(forward_survivor[best]);
    decision[3:2] = gray(best);
    decision[5:4] = gray(backward_survivor[best]);
    decision[7:6] = gray(backward_next[best]);
  endfunction

  function automatic logic [1:0] gray(input int index);
    case (index)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // stimulus
  function automatic logic [127:0] new_levels();
    logic [127:0] levels;
    int mode;
    int scale;
    int alpha;
    int value;
    // mostly levels of a usual scale, then random ones, saturating ones, equal ones and the zero scale
    mode = pick(0, 10);
    mode = (mode < 5) ? 1 : (mode == 5 || mode == 10) ? 0 : mode - 4;
    scale = (mode == 1) ? pick(56, 104) : (mode == 5) ? 0 : pick(0, 255);
    alpha = pick(0, 31);
    value = pick(-128, 127);
    for (int previous = 0; previous < 4; previous++) begin
      for (int current = 0; current < 4; current++) begin
        case (mode)
          2: levels[8*(4*previous+current) +: 8] = 8'(pick(-128, 127));
          3: levels[8*(4*previous+current) +: 8] = 8'((pick(0, 1) == 1) ? 127 : -128);
          4: levels[8*(4*previous+current) +: 8] = 8'(value);
          default: levels[8*(4*previous+current) +: 8] = 8'(level_formula(scale, alpha, previous, current));
        endcase
      end
    end
    return levels;
  endfunction

  function automatic logic [7*WIDTH-1:0] new_window(input logic [127:0] levels);
    logic [7*WIDTH-1:0] window;
    int mode;
    int value;
    int previous;
    int current;
    int noise;
    // mostly noisy symbols on the current levels, then uniform, extreme, constant and mixed samples
    mode = pick(0, 9);
    mode = (mode < 5) ? 1 : (mode < 7) ? 0 : mode - 5;
    value = pick(-64, 63);
    noise = pick(0, 12);
    previous = pick(0, 3);
    for (int position = 0; position < WIDTH; position++) begin
      current = pick(0, 3);
      case (mode)
        0: value = pick(-64, 63);
        1: begin
          value = level_of(levels, previous, current) + pick(-noise, noise);
          value = (value > 63) ? 63 : (value < -64) ? -64 : value;
        end
        2: value = (pick(0, 1) == 1) ? 63 : -64;
        4: begin
          case (pick(0, 4))
            0: value = -64;
            1: value = 63;
            2: value = 0;
            3: value = -1;
            default: value = pick(-64, 63);
          endcase
        end
        default: value = value;
      endcase
      window[7*position +: 7] = 7'(value);
      previous = current;
    end
    return window;
  endfunction

  function automatic logic [6:0] new_threshold();
    return (pick(0, 1) == 1) ? 7'(pick(0, 15)) : 7'(pick(0, 127));
  endfunction

  function automatic logic [127:0] case_levels(input int index);
    logic [127:0] levels;
    for (int previous = 0; previous < 4; previous++) begin
      for (int current = 0; current < 4; current++) begin
        levels[8*(4*previous+current) +: 8] = 8'(level_formula(acs_compare_cases_pkg::ACS_CASE_SCALE[index], acs_compare_cases_pkg::ACS_CASE_ALPHA[index], previous, current));
      end
    end
    return levels;
  endfunction

  function automatic logic [7*WIDTH-1:0] case_window(input int index);
    logic [7*WIDTH-1:0] window;
    window = '0;
    for (int position = 0; position < WIDTH && position < acs_compare_cases_pkg::ACS_CASE_WIDTH; position++) begin
      window[7*position +: 7] = 7'(acs_compare_cases_pkg::ACS_CASE_WINDOW[index][position]);
    end
    return window;
  endfunction

  // run
  int seed;
  int errors;
  int decisions_checked;
  int flags_checked;
  int flags_set;
  int ties;
  int saturated_metrics;
  int model_errors;

  initial begin
    logic [7:0] expected;
    logic [7:0] unbounded_decision;
    int margin;
    int unbounded_margin;
    int saturated;
    int start;
    int case_index;
    bit expected_flag;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end
    random_state = 32'h9e3779b9 ^ 32'(seed);
    void'(next_random());
    window_at = new[cycles + CASE_EDGES + 1];
    level_at = new[cycles + CASE_EDGES + 1];
    threshold_at = new[cycles + CASE_EDGES + 1];
    errors = 0;
    decisions_checked = 0;
    flags_checked = 0;
    flags_set = 0;
    ties = 0;
    saturated_metrics = 0;
    model_errors = 0;
    clk = 1'b0;
    lvl_data = new_levels();
    margin_thresh = new_threshold();

    for (int edge_index = 1; edge_index <= cycles + CASE_EDGES; edge_index++) begin
      // inputs that this edge loads, the case windows last
      if (edge_index <= cycles) begin
        if (pick(0, 7) == 0) begin
          lvl_data = new_levels();
        end
        if (pick(0, 3) == 0) begin
          margin_thresh = new_threshold();
        end
        win_data = new_window(lvl_data);
      end else begin
        case_index = (edge_index - cycles - 1) / CASE_HOLD;
        if (case_index >= acs_compare_cases_pkg::ACS_CASE_COUNT) begin
          case_index = acs_compare_cases_pkg::ACS_CASE_COUNT - 1;
        end
        lvl_data = case_levels(case_index);
        margin_thresh = 7'(acs_compare_cases_pkg::ACS_CASE_MARGIN[case_index]);
        win_data = case_window(case_index);
      end
      window_at[edge_index] = win_data;
      level_at[edge_index] = lvl_data;
      threshold_at[edge_index] = margin_thresh;
      #5;
      clk = 1'b1;
      #1;

      // decisions of the block loaded DEPTH + 4 edges ago
      start = edge_index - DECISION_LATENCY;
      if (start >= 1) begin
        model(start, 1'b1, expected, margin, saturated);
        model(start, 1'b0, unbounded_decision, unbounded_margin, saturated);
        saturated_metrics += saturated;
        if (margin == 0) begin
          ties++;
        end
        if (unbounded_decision != expected || unbounded_margin != margin) begin
          model_errors++;
          $display("MODEL MISMATCH block %0d: modulo %b margin %0d, unbounded %b margin %0d", start, expected, margin, unbounded_decision, unbounded_margin);
        end
        decisions_checked++;
        if (dec_sym !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH block %0d: dec_sym %b, expected %b", start, dec_sym, expected);
          end
        end
      end

      if (scan_out !== 6'b000000) begin
        errors++;
        $display("MISMATCH edge %0d: scan_out %b", edge_index, scan_out);
      end

      // flag of the block loaded DEPTH + 5 edges ago
      start = edge_index - FLAG_LATENCY;
      if (start >= 1) begin
        model(start, 1'b1, expected, margin, saturated);
        expected_flag = (margin <= int'(threshold_at[start + DEPTH + 4]));
        flags_checked++;
        if (expected_flag) begin
          flags_set++;
        end
        if (low_margin !== expected_flag) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH block %0d: low_margin %b, expected %b (margin %0d, threshold %0d)", start, low_margin, expected_flag, margin, threshold_at[start + DEPTH + 4]);
          end
        end
      end

      #4;
      clk = 1'b0;
    end

    $display("depth %0d seed %0d: %0d decisions and %0d flags checked, %0d flags set, %0d zero margins, %0d branch metrics at 63", DEPTH, seed, decisions_checked, flags_checked, flags_set, ties, saturated_metrics);
    if (PLAY_CASES) begin
      $display("depth %0d: %0d ACS compare case windows loaded on the last %0d edges", DEPTH, acs_compare_cases_pkg::ACS_CASE_COUNT, CASE_EDGES);
    end else begin
      $display("depth %0d: ACS compare case windows not loaded, they hold %0d samples for depth %0d", DEPTH, acs_compare_cases_pkg::ACS_CASE_WIDTH, acs_compare_cases_pkg::ACS_CASE_DEPTH);
    end
    if (errors == 0 && model_errors == 0 && decisions_checked > 0) begin
      $display("TILE CHECK PASS");
    end else begin
      $display("TILE CHECK FAIL: %0d tile mismatches, %0d model mismatches", errors, model_errors);
      $fatal(1, "tile check failed");
    end
    $finish;
  end

endmodule
