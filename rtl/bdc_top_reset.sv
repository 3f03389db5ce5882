// ============================================================================
// bdc_top_reset.sv
// Top-level clock roots and domain resets
// ============================================================================

module bdc_top_reset (
  input  logic fclk,
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic f_rst_n,
  input  logic m_rst_n,
  input  logic cfg_rst_n,

  output logic fclk_root,
  output logic cfg_root,

  output logic fclk_rst_n,
  output logic fclk_mrst_n,
  output logic cfg_rst_sync_n,
  output logic cfg_mrst_n
);

  // ---------------------------------------------------------------- clock roots
  bdc_clock_tmux u_fclk_tmux (
    .clk_func  (fclk),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (fclk_root)
  );

  bdc_clock_tmux u_cfg_tmux (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (cfg_root)
  );

  // The top takes only the timed outputs. A port closed by a reset term
  // that falls between clock edges could be seen open on one side of a
  // handshake and closed on the other.
  // verilator lint_off PINCONNECTEMPTY

  // ---------------------------------------------------------------- fclk domain
  bdc_reset_sync u_fclk_reset (
    .clk        (fclk_root),
    .rst_n_in   (f_rst_n),
    .port_rst_n (),
    .rst_n      (fclk_rst_n)
  );

  // Channel reset seen on fclk, which closes the L2 port
  bdc_reset_sync u_fclk_mreset (
    .clk        (fclk_root),
    .rst_n_in   (m_rst_n),
    .port_rst_n (),
    .rst_n      (fclk_mrst_n)
  );

  // ---------------------------------------------------------------- cfg_clk domain
  bdc_reset_sync u_cfg_reset (
    .clk        (cfg_root),
    .rst_n_in   (cfg_rst_n),
    .port_rst_n (),
    .rst_n      (cfg_rst_sync_n)
  );

  // The rate select follows m_rst_n alone, so a register-port reset never
  // switches a channel clock.
  bdc_reset_sync u_cfg_mreset (
    .clk        (cfg_root),
    .rst_n_in   (m_rst_n),
    .port_rst_n (),
    .rst_n      (cfg_mrst_n)
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
