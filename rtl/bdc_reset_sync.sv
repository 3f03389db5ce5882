// ============================================================================
// bdc_reset_sync.sv
// Domain reset: asynchronous assertion, timed release
// ============================================================================

// The first two stages clear asynchronously and release synchronously. Two
// more stages without an asynchronous clear follow, and every synchronous
// reset in the domain is driven from the last one, so that assertion reaches
// the domain's flops on a clock edge as a timed path, not through a skewed
// asynchronous net. port_rst_n falls at once and is meant only for blocking
// port handshakes while the domain is going into reset.

module bdc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_rst_n,
  output logic rst_n
);

  logic async_stage1;
  logic async_stage2;
  logic timed_stage1;
  logic timed_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  always_ff @(posedge clk) begin
    timed_stage1 <= async_stage2;
    timed_stage2 <= timed_stage1;
  end

  assign port_rst_n = async_stage2 & timed_stage2;
  assign rst_n      = timed_stage2;

endmodule
