// One detector tile: four owned symbols decided from a window of 4 + 2 DEPTH samples.
// The forward array runs DEPTH + 2 steps from the window's left edge and the backward array as many from its right edge, one step a cycle.
// Step k takes its sample through k - 1 delay registers and registers its branch metrics one cycle ahead of its ACS.
// The merge joins the two arrays between the second and third owned symbols. DEPTH may be 2 to 6.
module mlsd_tile #(
  parameter int DEPTH = mlsd_config_pkg::DEPTH
) (
  input  logic                       clk,
  input  logic [7*(4+2*DEPTH)-1:0]   win_data,
  input  logic [127:0]               lvl_data,
  input  logic [6:0]                 margin_thresh,
  output logic [7:0]                 dec_sym,
  output logic                       low_margin,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan is stitched in the layout
  input  logic                       scan_en,
  input  logic [5:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                 scan_out
);

  localparam int WIDTH = 4 + 2 * DEPTH;
  localparam int STEPS = DEPTH + 2;

  // Window, levels and threshold. The level and threshold registers load on every clock, so the first edge after the clock starts brings the current values.
  logic [WIDTH-1:0][6:0] window;
  logic [15:0][7:0] level;
  logic [6:0] margin_threshold;

  always_ff @(posedge clk) begin
    window <= win_data;
    level <= lvl_data;
    margin_threshold <= margin_thresh;
  end

  // Metric and survivor chains. Index 0 is the zero start of each array.
  logic [STEPS:0][3:0][8:0] forward_metric;
  logic [STEPS:0][3:0][8:0] backward_metric;
  logic [3:0][1:0] forward_survivor;
  logic [3:0][1:0] backward_winner;
  logic [3:0][3:0] backward_survivor;

  assign forward_metric[0] = '0;
  assign backward_metric[0] = '0;

  // forward array
  for (genvar k = 1; k <= STEPS; k++) begin : forward_step
    localparam int EXCHANGE = (k == STEPS) ? 1 : 0;

    logic [6:0] sample;
    logic [15:0][5:0] branch_metric;
    // the survivors of every step but the last are zero and not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][1:0] survivor;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 1) begin : direct
      assign sample = window[0];
    end else begin : delayed
      logic [k-2:0][6:0] sample_delay;

      always_ff @(posedge clk) begin
        sample_delay[0] <= window[k-1];
        for (int stage = 1; stage < k - 1; stage++) begin
          sample_delay[stage] <= sample_delay[stage-1];
        end
      end

      assign sample = sample_delay[k-2];
    end

    mlsd_bmu u_bmu (
      .clk           (clk),
      .sample        (sample),
      .level         (level),
      .branch_metric (branch_metric)
    );

    mlsd_acs #(
      .BACKWARD (1'b0),
      .EXCHANGE (EXCHANGE)
    ) u_acs (
      .clk            (clk),
      .path_metric_in (forward_metric[k-1]),
      .branch_metric  (branch_metric),
      .survivor_in    (8'h00),
      .path_metric    (forward_metric[k]),
      .survivor       (survivor)
    );

    if (k == STEPS) begin : last
      assign forward_survivor = survivor;
    end
  end

  // backward array
  for (genvar k = 1; k <= STEPS; k++) begin : backward_step
    localparam int EXCHANGE = (k == STEPS) ? 2 : (k == STEPS - 1) ? 1 : 0;
    localparam int SURVIVOR_BITS = (EXCHANGE == 2) ? 4 : 2;

    logic [6:0] sample;
    logic [15:0][5:0] branch_metric;
    // the survivors of steps before DEPTH + 1 are zero and not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][SURVIVOR_BITS-1:0] survivor;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 1) begin : direct
      assign sample = window[WIDTH-1];
    end else begin : delayed
      logic [k-2:0][6:0] sample_delay;

      always_ff @(posedge clk) begin
        sample_delay[0] <= window[WIDTH-k];
        for (int stage = 1; stage < k - 1; stage++) begin
          sample_delay[stage] <= sample_delay[stage-1];
        end
      end

      assign sample = sample_delay[k-2];
    end

    mlsd_bmu u_bmu (
      .clk           (clk),
      .sample        (sample),
      .level         (level),
      .branch_metric (branch_metric)
    );

    mlsd_acs #(
      .BACKWARD (1'b1),
      .EXCHANGE (EXCHANGE)
    ) u_acs (
      .clk            (clk),
      .path_metric_in (backward_metric[k-1]),
      .branch_metric  (branch_metric),
      .survivor_in    (backward_winner),
      .path_metric    (backward_metric[k]),
      .survivor       (survivor)
    );

    if (k == STEPS - 1) begin : winner
      assign backward_winner = survivor;
    end else if (k == STEPS) begin : last
      assign backward_survivor = survivor;
    end
  end

  mlsd_merge u_merge (
    .clk               (clk),
    .forward_metric    (forward_metric[STEPS]),
    .backward_metric   (backward_metric[STEPS]),
    .forward_survivor  (forward_survivor),
    .backward_survivor (backward_survivor),
    .margin_threshold  (margin_threshold),
    .decision          (dec_sym),
    .low_margin        (low_margin)
  );

  // driven by the stitched chains in the layout
  assign scan_out = '0;

endmodule
