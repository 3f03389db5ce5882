// ============================================================================
// OR2x2_ASAP7_75t_R.sv
// Behavioural OR cell for local bench runs
// ============================================================================

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
