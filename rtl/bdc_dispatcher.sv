// ============================================================================
// bdc_dispatcher.sv
// Command register and routing to channel units
// ============================================================================

// Commands leave the FIFO in order. A WRITE or WRITEBACK goes to the
// re-encoder whatever split is running, so that no command waits for one
// that the top sends later. SPLIT_END waits until the re-encoder is empty,
// so that every earlier write of the group is queued before the drain.

module bdc_dispatcher
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  fifo_valid,
  input  logic [CMD_W-1:0]      fifo_data,
  output logic                  fifo_pop,

  output logic                  command_valid,
  output logic [CMD_W-1:0]      command,

  output logic                  fetch_start,
  input  logic                  fill_busy,

  output logic                  write_valid,
  input  logic                  write_taken,
  input  logic                  reencoder_busy,

  output logic                  split_end,
  input  logic                  split_busy
);

  logic       command_clk;
  logic       done;
  logic [1:0] kind;

  assign kind = command[CMD_KIND_LO +: 2];

  // ---------------------------------------------------------------- routing
  assign fetch_start = command_valid & (kind == CMD_FETCH) & ~fill_busy;
  assign write_valid = command_valid & ((kind == CMD_WRITE) | (kind == CMD_WRITEBACK)) & ~split_busy;
  assign split_end   = command_valid & (kind == CMD_SPLIT_END) & ~split_busy & ~reencoder_busy;
  assign done        = fetch_start | write_taken | split_end;

  // ---------------------------------------------------------------- command register
  assign fifo_pop = fifo_valid & (~command_valid | done);

  bdc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (fifo_pop | ~rst_n),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= fifo_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= fifo_pop | (command_valid & ~done);
    end
  end

endmodule
