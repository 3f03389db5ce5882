// ============================================================================
// bdc_dispatcher.sv
// Routing of the command FIFO head to channel units
// ============================================================================

// Commands leave the FIFO in order, and each unit reads the head word in
// place until it pops it. A WRITE or WRITEBACK goes to the re-encoder while
// a split waits for its WRITEBACKs, so that no command waits for one that
// the top sends later. It waits only while the split queue runs its own
// drain sequence, which needs nothing from the top. SPLIT_END waits until
// the re-encoder is empty, so that every earlier write of the group is
// queued before the drain.

module bdc_dispatcher
  import bdc_pkg::*;
(
  input  logic       fifo_valid,
  input  logic [1:0] fifo_kind,
  output logic       fifo_pop,

  output logic       fetch_start,
  input  logic       fill_busy,

  output logic       write_valid,
  input  logic       write_taken,
  input  logic       reencoder_busy,

  output logic       split_end,
  input  logic       split_busy
);

  // ---------------------------------------------------------------- routing
  assign fetch_start = fifo_valid & (fifo_kind == CMD_FETCH) & ~fill_busy;
  assign write_valid = fifo_valid & ((fifo_kind == CMD_WRITE) | (fifo_kind == CMD_WRITEBACK)) & ~split_busy;
  assign split_end   = fifo_valid & (fifo_kind == CMD_SPLIT_END) & ~split_busy & ~reencoder_busy;

  // ---------------------------------------------------------------- pop
  assign fifo_pop = fetch_start | write_taken | split_end;

endmodule
