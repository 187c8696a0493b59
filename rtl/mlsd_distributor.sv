// Sample distributor: input, history and tail registers, the twelve tile windows and the valid pipeline.
// A block is zeroed at the input register when smp_valid is low or the core is not ready, so its neighbours see zeros in their warm-up too.
// While the input register holds block t+1, the history register holds block t and the tail register the last DEPTH lanes of block t-1.
// Every window is a slice of that extended sequence: position i of tile j is lane 4j - DEPTH + i, for any DEPTH from 2 to 6.
module mlsd_distributor #(
  parameter int DEPTH = 4,
  localparam int WINDOW = 4 + 2 * DEPTH
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   core_ready,
  input  logic [335:0]           smp_data,
  input  logic                   smp_valid,
  output logic [12*7*WINDOW-1:0] win_data,
  output logic [335:0]           history_data,
  output logic                   block_valid
);

  logic accepted;
  logic [47:0][6:0] input_block;
  logic [47:0][6:0] history_block;
  logic [DEPTH-1:0][6:0] tail_block;

  assign accepted = smp_valid & core_ready;

  // input, history and tail registers
  always_ff @(posedge clk) begin
    input_block <= smp_data & {336{accepted}};
    history_block <= input_block;
    tail_block <= history_block[47:48-DEPTH];
  end

  assign history_data = history_block;

  // windows
  logic [2*DEPTH+47:0][6:0] extended;

  assign extended = {input_block[DEPTH-1:0], history_block, tail_block};

  for (genvar tile = 0; tile < 12; tile++) begin : window
    assign win_data[tile*7*WINDOW +: 7*WINDOW] = extended[4*tile +: WINDOW];
  end

  // Valid pipeline. Bit k - 1 goes with the block that a register loaded at edge k holds,
  // from the input register (edge 1) to the tile decisions (edge DEPTH + 7).
  logic [DEPTH+6:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH+5:0], accepted};
    end
  end

  assign block_valid = valid_pipe[DEPTH+6];

endmodule
