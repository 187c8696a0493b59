// Reset select of one domain: the pin reset in test mode (test_mode high), the synchronized reset otherwise.
// Built from kit cells so that synthesis keeps the select whole: reset_n = test_mode & pin_reset_n | !test_mode & synced_reset_n.
// With test_mode held at 0 the pin reset then has no structural path to the domain's registers except through its
// synchronizer. A mux left to synthesis was mapped with a redundant consensus term, (!pin_reset_n | synced_reset_n),
// which kept such a path open.
module mlsd_reset_mux (
  input  logic test_mode,
  input  logic pin_reset_n,
  input  logic synced_reset_n,
  output logic reset_n
);

  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (pin_reset_n),
    .B1 (test_mode_n),
    .B2 (synced_reset_n),
    .Y  (reset_n)
  );

endmodule
