// Behavioural model of the kit's clock gate ICGx1_ASAP7_75t_L, for the project's own simulations only.
// Never list this file for synthesis or sign-off: the kit cell is used there, and sign-off builds its own model from the Liberty.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
