// Merge of the forward and backward arrays at the centre of the tile's four symbols.
// The forward and backward metrics of each state are summed, and the state with the smallest sum, the lower index on a tie, gives the four decisions from its survivors.
// We rank the states from six carry-save compares of the metric pairs, so the best and the second best state are both known without forming the sums first.
// The margin is the difference of those two sums, and its threshold test is registered one cycle after the decisions.
module mlsd_merge (
  input  logic            clk,
  input  logic [3:0][8:0] forward_metric,
  input  logic [3:0][8:0] backward_metric,
  input  logic [3:0][1:0] forward_survivor,
  input  logic [3:0][3:0] backward_survivor,
  input  logic [6:0]      margin_threshold,
  output logic [7:0]      decision,
  output logic            low_margin
);

  // Sum of state a less sum of state b, from a two-row carry-save compression of the four metrics.
  function automatic logic [8:0] difference(
    input logic [8:0] forward_a,
    input logic [8:0] backward_a,
    input logic [8:0] forward_b,
    input logic [8:0] backward_b
  );
    logic [8:0] minus_forward;
    logic [8:0] minus_backward;
    logic [8:0] first_sum;
    logic [8:0] first_carry;
    logic [8:0] second_sum;
    logic [8:0] second_carry;
    minus_forward = ~forward_b;
    minus_backward = ~backward_b;
    first_sum = forward_a ^ backward_a ^ minus_forward;
    first_carry = {(forward_a[7:0] & backward_a[7:0]) | (forward_a[7:0] & minus_forward[7:0]) | (backward_a[7:0] & minus_forward[7:0]), 1'b1};
    second_sum = first_sum ^ first_carry ^ minus_backward;
    second_carry = {(first_sum[7:0] & first_carry[7:0]) | (first_sum[7:0] & minus_backward[7:0]) | (first_carry[7:0] & minus_backward[7:0]), 1'b1};
    return second_sum + second_carry;
  endfunction

  function automatic logic [1:0] gray(input logic [1:0] index);
    return {index[1], index[1] ^ index[0]};
  endfunction

  // sum of a less sum of b, for every ordered pair
  logic [3:0][3:0][8:0] spread;

  for (genvar a = 0; a < 4; a++) begin : spread_row
    for (genvar b = 0; b < 4; b++) begin : spread_column
      if (a == b) begin : same
        assign spread[a][b] = '0;
      end else begin : other
        assign spread[a][b] = difference(forward_metric[a], backward_metric[a], forward_metric[b], backward_metric[b]);
      end
    end
  end

  // beaten[a][b] is set when state b beats state a. A higher state beats a lower one only when its sum is smaller.
  // Because the sums spread by less than 256, the modulo compare orders the four states without a cycle.
  logic [3:0][3:0] beaten;

  for (genvar a = 0; a < 4; a++) begin : beaten_row
    for (genvar b = 0; b < 4; b++) begin : beaten_column
      if (a == b) begin : same
        assign beaten[a][b] = 1'b0;
      end else if (a < b) begin : by_upper
        assign beaten[a][b] = spread[b][a][8];
      end else begin : by_lower
        assign beaten[a][b] = ~spread[a][b][8];
      end
    end
  end

  // The best state is beaten by none, the second best by exactly one.
  logic [3:0] best;
  logic [3:0] second;

  for (genvar state = 0; state < 4; state++) begin : rank
    assign best[state] = (beaten[state] == 4'b0000);
    assign second[state] = (beaten[state] == 4'b0001) | (beaten[state] == 4'b0010) | (beaten[state] == 4'b0100) | (beaten[state] == 4'b1000);
  end

  // decisions in Gray code
  logic [1:0] best_symbol;
  logic [1:0] first_symbol;
  logic [1:0] third_symbol;
  logic [1:0] fourth_symbol;
  logic [6:0] next_margin;

  assign best_symbol = {best[2] | best[3], best[1] | best[2]};
  assign first_symbol = ({2{best[0]}} & gray(forward_survivor[0])) | ({2{best[1]}} & gray(forward_survivor[1])) | ({2{best[2]}} & gray(forward_survivor[2])) | ({2{best[3]}} & gray(forward_survivor[3]));
  assign third_symbol = ({2{best[0]}} & gray(backward_survivor[0][1:0])) | ({2{best[1]}} & gray(backward_survivor[1][1:0])) | ({2{best[2]}} & gray(backward_survivor[2][1:0])) | ({2{best[3]}} & gray(backward_survivor[3][1:0]));
  assign fourth_symbol = ({2{best[0]}} & gray(backward_survivor[0][3:2])) | ({2{best[1]}} & gray(backward_survivor[1][3:2])) | ({2{best[2]}} & gray(backward_survivor[2][3:2])) | ({2{best[3]}} & gray(backward_survivor[3][3:2]));

  // margin of the second best state over the best
  always_comb begin
    next_margin = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        next_margin = next_margin | ({7{second[a] & best[b]}} & spread[a][b][6:0]);
      end
    end
  end

  logic [6:0] margin;

  always_ff @(posedge clk) begin
    decision <= {fourth_symbol, third_symbol, best_symbol, first_symbol};
    margin <= next_margin;
  end

  always_ff @(posedge clk) begin
    low_margin <= (margin <= margin_threshold);
  end

endmodule
