// ============================================================================
// bdc_clock_mux.sv
// Glitch-free channel clock select
// ============================================================================

// Each side's enable is registered on its own source and reaches the ICG
// latch, which only follows it while that source is low, so a side always
// finishes its current high phase. A side is enabled only after the other
// side's enable, seen through a synchronizer, has fallen.
//
// rst_n clears the mclk_lo enable at once and forces the select to the
// mclk_hi side, which then starts within three mclk_hi edges and keeps
// running through the reset. The mclk_hi enable has no reset of its own,
// because it must rise while the reset is still asserted.
//
// mclk_lo need not run during the reset, so rst_n also sets both
// synchronizers on the mclk_lo side directly, the select to 0 and the
// mclk_hi enable to 1. Their inputs hold the same values by the release,
// and the mclk_lo side then starts, whenever mclk_lo does, with the
// mclk_hi side seen on and its own enable's input low.

module bdc_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rst_n,
  input  logic select_lo,
  input  logic scan_mode,
  input  logic test_enable,
  output logic clk_out,
  output logic lo_active
);

  logic select;
  logic select_at_hi;
  logic select_at_lo;
  logic hi_enable;
  logic lo_enable;
  logic hi_enable_at_lo;
  logic lo_enable_at_hi;
  logic hi_gated;
  logic lo_gated;

  assign select = select_lo & ~scan_mode & rst_n;

  // ---------------------------------------------------------------- mclk_hi side
  bdc_sync u_select_sync_hi (
    .clk (clk_hi),
    .d   (select),
    .q   (select_at_hi)
  );

  bdc_sync u_lo_enable_sync (
    .clk (clk_hi),
    .d   (lo_enable),
    .q   (lo_enable_at_hi)
  );

  always_ff @(posedge clk_hi) begin
    hi_enable <= ~select_at_hi & ~lo_enable_at_hi;
  end

  // ---------------------------------------------------------------- mclk_lo side
  bdc_sync_async_reset #(
    .RESET_VALUE (1'b0)
  ) u_select_sync_lo (
    .clk   (clk_lo),
    .rst_n (rst_n),
    .d     (select),
    .q     (select_at_lo)
  );

  bdc_sync_async_reset #(
    .RESET_VALUE (1'b1)
  ) u_hi_enable_sync (
    .clk   (clk_lo),
    .rst_n (rst_n),
    .d     (hi_enable),
    .q     (hi_enable_at_lo)
  );

  always_ff @(posedge clk_lo or negedge rst_n) begin
    if (!rst_n) begin
      lo_enable <= 1'b0;
    end else begin
      lo_enable <= select_at_lo & ~hi_enable_at_lo;
    end
  end

  // ---------------------------------------------------------------- gates and output
  bdc_clock_gate u_gate_hi (
    .clk         (clk_hi),
    .enable      (hi_enable),
    .test_enable (test_enable),
    .gclk        (hi_gated)
  );

  bdc_clock_gate u_gate_lo (
    .clk         (clk_lo),
    .enable      (lo_enable),
    .test_enable (test_enable),
    .gclk        (lo_gated)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A (hi_gated),
    .B (lo_gated),
    .Y (clk_out)
  );

  assign lo_active = lo_enable;

endmodule
