// Behavioural model of the kit's AND-OR cell AO22x1_ASAP7_75t_L, for the project's own simulations only.
// Never list this file for synthesis or sign-off: the kit cell is used there, and sign-off builds its own model from the Liberty.
module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
