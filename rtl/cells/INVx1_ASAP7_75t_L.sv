// Behavioural model of the kit's inverter INVx1_ASAP7_75t_L, for the project's own simulations only.
// Never list this file for synthesis or sign-off: the kit cell is used there, and sign-off builds its own model from the Liberty.
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
