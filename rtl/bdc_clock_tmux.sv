// ============================================================================
// bdc_clock_tmux.sv
// Test clock mux ahead of a clock root
// ============================================================================

module bdc_clock_tmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
