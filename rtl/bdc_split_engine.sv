// ============================================================================
// bdc_split_engine.sv
// Writeback of a splitting group's sixteen lines
// ============================================================================

module bdc_split_engine
  import bdc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         raw_rst_n,
  input  logic                         test_enable,
  input  logic [CHANNELS-1:0]          channel_up,

  // SPLIT record
  input  logic                         split_valid,
  input  logic [1:0]                   split_channel,
  input  logic [ENTRY_W-1:0]           split_entry,

  // Command entry reservation
  output logic                         reserve_request,
  output logic [1:0]                   reserve_channel,
  input  logic                         reserve_grant,

  // S2 slot with no read and no push
  input  logic                         slot_free,

  // Directory read for the current line
  input  logic [1:0]                   line_format,

  // Operation in the S2 slot
  output logic                         inject,
  output logic                         inject_read,
  output logic [1:0]                   inject_kind,
  output logic [ENTRY_W-1:0]           inject_entry,
  output logic [LINE_W-1:0]            inject_line,
  output logic [1:0]                   inject_format,

  output logic                         starving
);

  localparam int WAIT_LIMIT = 16;

  logic [CHANNELS-1:0]                 request;
  logic [CHANNELS-1:0][ENTRY_W-1:0]    request_entry;
  logic [CHANNELS-1:0]                 ready_request;
  logic [1:0]                          pointer;
  logic [1:0]                          next_channel;
  logic                                start;
  logic                                active;
  logic                                reserved;
  logic [LINE_W:0]                     count;
  logic                                last;
  logic [4:0]                          wait_count;
  logic                                busy;
  logic                                engine_clk;

  // ---------------------------------------------------------------- waiting splits, one per channel
  assign ready_request = request & channel_up;

  always_comb begin
    next_channel = pointer;
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (ready_request[2'(pointer + 2'(i))]) begin
        next_channel = 2'(pointer + 2'(i));
      end
    end
  end

  assign start = ~active & (ready_request != '0);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_request
    always_ff @(posedge engine_clk) begin
      if (!rst_n || !channel_up[c]) begin
        request[c] <= 1'b0;
      end else if (split_valid && (split_channel == 2'(c))) begin
        request[c] <= 1'b1;
      end else if (start && (next_channel == 2'(c))) begin
        request[c] <= 1'b0;
      end
    end

    always_ff @(posedge engine_clk) begin
      if (split_valid && (split_channel == 2'(c))) begin
        request_entry[c] <= split_entry;
      end
    end
  end

  // ---------------------------------------------------------------- current split
  // Each line reserves a command entry first; the reservation is taken in
  // one cycle and used in a later one, so the line format read in between
  // is registered in time for the SRAM enables.
  assign reserve_request = active & ~reserved;
  assign last            = count[LINE_W];
  assign inject          = active & reserved & slot_free & channel_up[reserve_channel];
  assign inject_read     = inject & ~last & (inject_format != FMT_ZERO);
  assign inject_kind     = last ? CMD_SPLIT_END : CMD_WRITEBACK;
  assign inject_line     = count[LINE_W-1:0];

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      reserved        <= 1'b0;
      pointer         <= '0;
      reserve_channel <= '0;
      inject_entry    <= '0;
      count           <= '0;
    end else if (start) begin
      active          <= 1'b1;
      reserved        <= 1'b0;
      pointer         <= next_channel + 2'd1;
      reserve_channel <= next_channel;
      inject_entry    <= request_entry[next_channel];
      count           <= '0;
    end else if (active && !channel_up[reserve_channel]) begin
      active          <= 1'b0;
      reserved        <= 1'b0;
    end else if (inject) begin
      reserved        <= 1'b0;
      count           <= count + 1'b1;
      active          <= ~last;
    end else if (reserve_request && reserve_grant) begin
      reserved        <= 1'b1;
    end
  end

  always_ff @(posedge engine_clk) begin
    inject_format <= line_format;
  end

  // ---------------------------------------------------------------- starvation
  always_ff @(posedge engine_clk) begin
    if (!rst_n || !(active && reserved && !slot_free)) begin
      wait_count <= '0;
    end else if (!starving) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign starving = (wait_count == 5'(WAIT_LIMIT));

  // ---------------------------------------------------------------- root gate
  // Every register holds while no split waits or runs and the wait count
  // is clear; a SPLIT record starts the clock in the cycle it arrives.
  assign busy = active | (|request) | (wait_count != 5'd0);

  bdc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (busy | split_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (engine_clk)
  );

  // ---------------------------------------------------------------- checks
  // Each register change behind the root gate falls in a cycle that the
  // enable covers, and an injection uses the line format taken at an open
  // edge just before it. The raw reset also gates the checks, because the
  // timed reset holds a random value until the raw one has reached it.
  loads_covered: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    (start | inject | (reserve_request & reserve_grant) | (active & ~channel_up[reserve_channel])
     | (|(request & ~channel_up)) | (active & reserved & ~slot_free & ~starving)
     | ((wait_count != 5'd0) & ~(active & reserved & ~slot_free))) |-> busy);

  format_covered: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    inject |-> $past(busy | split_valid | ~rst_n));

endmodule
