// Output assembler: slicer on the history register, its delay line to the detector latency, source select and output register.
// The slicer decisions of a block are registered at edge 3 with the tile window registers, and DEPTH + 4 delay stages bring them
// to the output register at edge DEPTH + 8, beside the tile decisions of the same block, so the source can change on any block boundary.
module mlsd_assembler #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [335:0] history_data,
  input  logic [6:0]   slicer_threshold,
  input  logic [95:0]  tile_decisions,
  input  logic         block_valid,
  input  logic         source_slicer,
  output logic [95:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_from_slicer
);

  // slicer thresholds -t and t
  logic signed [7:0] threshold_high;
  logic signed [7:0] threshold_low;

  assign threshold_high = {1'b0, slicer_threshold};
  assign threshold_low = -threshold_high;

  // Gray decision of each lane: bit 1 is x >= 0, bit 0 is -t <= x < t
  logic [47:0][1:0] slicer_decision;

  for (genvar lane = 0; lane < 48; lane++) begin : slicer
    logic signed [7:0] sample;

    assign sample = {history_data[7*lane+6], history_data[7*lane +: 7]};
    assign slicer_decision[lane][1] = ~sample[7];
    assign slicer_decision[lane][0] = (sample >= threshold_low) & (sample < threshold_high);
  end

  // Slicer register (stage 0, edge 3) and delay line to edge DEPTH + 7
  logic [DEPTH+4:0][95:0] slicer_delay;

  always_ff @(posedge clk) begin
    slicer_delay <= {slicer_delay[DEPTH+3:0], slicer_decision};
  end

  // output register
  always_ff @(posedge clk) begin
    dec_data <= source_slicer ? slicer_delay[DEPTH+4] : tile_decisions;
    dec_from_slicer <= source_slicer;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= block_valid;
    end
  end

endmodule
