// One add-compare-select step of the four-state trellis, forward or backward.
// Every state takes the smallest of its four candidates, path metric plus branch metric, with ties to the lower index.
// We take the six pairwise compares of a state from carry-save sums of the registered metrics and form the four candidate sums beside them,
// so the cycle holds only the compare carry, a one-hot decode and the select of the metric and survivor bits.
// EXCHANGE sets the survivors kept: 0 none, 1 the winning index, 2 the winning index and the previous step's survivor of the winner.
module mlsd_acs #(
  parameter bit BACKWARD = 1'b0,
  parameter int EXCHANGE = 0,
  localparam int SURVIVOR_BITS = (EXCHANGE == 2) ? 4 : 2
) (
  input  logic                          clk,
  input  logic [3:0][8:0]               path_metric_in,
  input  logic [15:0][5:0]              branch_metric,
  /* verilator lint_off UNUSEDSIGNAL */
  // read only when EXCHANGE is 2
  input  logic [3:0][1:0]               survivor_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0][8:0]               path_metric,
  output logic [3:0][SURVIVOR_BITS-1:0] survivor
);

  // Candidate b is smaller than candidate a when bit 8 of Mb + Bb - Ma - Ba is set, so a beats b, a tie included, when it is clear.
  // The four operands are compressed in two full-adder rows, and the +2 of the two inversions enters at the free carry-in bits.
  function automatic logic beats(
    input logic [8:0] metric_a,
    input logic [5:0] branch_a,
    input logic [8:0] metric_b,
    input logic [5:0] branch_b
  );
    logic [8:0] plus_branch;
    logic [8:0] minus_metric;
    logic [8:0] minus_branch;
    logic [8:0] first_sum;
    logic [8:0] first_carry;
    logic [8:0] second_sum;
    logic [8:0] second_carry;
    // only the sign bit is read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    plus_branch = {3'b000, branch_b};
    minus_metric = ~metric_a;
    minus_branch = ~{3'b000, branch_a};
    first_sum = metric_b ^ plus_branch ^ minus_metric;
    first_carry = {(metric_b[7:0] & plus_branch[7:0]) | (metric_b[7:0] & minus_metric[7:0]) | (plus_branch[7:0] & minus_metric[7:0]), 1'b1};
    second_sum = first_sum ^ first_carry ^ minus_branch;
    second_carry = {(first_sum[7:0] & first_carry[7:0]) | (first_sum[7:0] & minus_branch[7:0]) | (first_carry[7:0] & minus_branch[7:0]), 1'b1};
    total = second_sum + second_carry;
    return ~total[8];
  endfunction

  logic [3:0][8:0] next_metric;
  logic [3:0][3:0] select;

  for (genvar state = 0; state < 4; state++) begin : state_select
    logic [3:0][5:0] branch;
    logic [3:0][8:0] candidate;
    logic wins_01;
    logic wins_02;
    logic wins_03;
    logic wins_12;
    logic wins_13;
    logic wins_23;

    // Branch metrics are indexed 4p+c. A forward state c takes p from its predecessors, a backward state p takes c from its successors.
    for (genvar other = 0; other < 4; other++) begin : candidate_sum
      assign branch[other] = BACKWARD ? branch_metric[4 * state + other] : branch_metric[4 * other + state];
      assign candidate[other] = path_metric_in[other] + {3'b000, branch[other]};
    end

    // pairwise compares
    assign wins_01 = beats(path_metric_in[0], branch[0], path_metric_in[1], branch[1]);
    assign wins_02 = beats(path_metric_in[0], branch[0], path_metric_in[2], branch[2]);
    assign wins_03 = beats(path_metric_in[0], branch[0], path_metric_in[3], branch[3]);
    assign wins_12 = beats(path_metric_in[1], branch[1], path_metric_in[2], branch[2]);
    assign wins_13 = beats(path_metric_in[1], branch[1], path_metric_in[3], branch[3]);
    assign wins_23 = beats(path_metric_in[2], branch[2], path_metric_in[3], branch[3]);

    // one-hot winner
    assign select[state][0] = wins_01 & wins_02 & wins_03;
    assign select[state][1] = ~wins_01 & wins_12 & wins_13;
    assign select[state][2] = ~wins_02 & ~wins_12 & wins_23;
    assign select[state][3] = ~wins_03 & ~wins_13 & ~wins_23;

    assign next_metric[state] = ({9{select[state][0]}} & candidate[0]) | ({9{select[state][1]}} & candidate[1]) | ({9{select[state][2]}} & candidate[2]) | ({9{select[state][3]}} & candidate[3]);
  end

  always_ff @(posedge clk) begin
    path_metric <= next_metric;
  end

  // survivor register
  if (EXCHANGE == 0) begin : exchange_none
    assign survivor = '0;
  end else begin : exchange
    logic [3:0][SURVIVOR_BITS-1:0] next_survivor;

    for (genvar state = 0; state < 4; state++) begin : state_survivor
      logic [1:0] winner;

      assign winner = {select[state][2] | select[state][3], select[state][1] | select[state][3]};
      if (EXCHANGE == 2) begin : pair
        assign next_survivor[state] = {({2{select[state][0]}} & survivor_in[0]) | ({2{select[state][1]}} & survivor_in[1]) | ({2{select[state][2]}} & survivor_in[2]) | ({2{select[state][3]}} & survivor_in[3]), winner};
      end else begin : single
        assign next_survivor[state] = winner;
      end
    end

    always_ff @(posedge clk) begin
      survivor <= next_survivor;
    end
  end

endmodule
