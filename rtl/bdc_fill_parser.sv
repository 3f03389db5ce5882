// ============================================================================
// bdc_fill_parser.sv
// Group fetch: header check and slot reads
// ============================================================================

// A format byte whose code is 3 names no format. Such a header is taken as
// corrupt and ends the fill like a tag mismatch (bypass, counted as a fill
// error), so that no slot is ever decoded with an undefined code.

module bdc_fill_parser
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  raw_rst_n,
  input  logic                  test_enable,

  input  logic                  start,
  input  logic [ENTRY_W-1:0]    start_entry,
  input  logic [TAG_W-1:0]      start_tag,
  output logic                  busy,

  output logic                  issue_request,
  output logic [2:0]            issue_op,
  output logic [DFI_ADDR_W-1:0] issue_addr,
  input  logic                  issue_grant,

  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,

  output logic                  ret_write,
  output logic [RET_W-1:0]      ret_data
);

  logic                 header_issued;
  logic                 header_done;
  logic [LINES-1:0]     issue_pending;
  logic [LINES-1:0]     beat_pending;
  logic [ENTRY_W-1:0]   entry;
  logic [TAG_W-1:0]     tag;
  logic [2*LINES-1:0]   formats;
  logic                 fetch_clk;
  logic                 format_clk;
  logic                 header_beat;
  logic                 line_beat;

  // ---------------------------------------------------------------- fetch registers
  bdc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (test_enable),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    entry <= start_entry;
    tag   <= start_tag;
  end

  // ---------------------------------------------------------------- header check
  logic [31:0]        header_base;
  logic [2*LINES-1:0] header_formats;
  logic [31:0]        header_tag;
  logic               header_split;
  logic               tag_mismatch;
  logic               bad_format;
  logic               header_bypass;
  logic [LINES-1:0]   present;
  logic [4:0]         present_count;

  assign header_base  = beat_data[MEM_BASE_LO +: 32];
  assign header_tag   = beat_data[MEM_TAG_LO +: 32];
  assign header_split = beat_data[MEM_FLAGS_LO];

  always_comb begin
    bad_format    = 1'b0;
    present_count = '0;
    for (int i = 0; i < LINES; i++) begin
      header_formats[2*i +: 2] = beat_data[MEM_FORMATS_LO + 8*i +: 2];
      present[i]               = |header_formats[2*i +: 2];
      bad_format               = bad_format | (&header_formats[2*i +: 2]);
      present_count            = present_count + {4'd0, present[i]};
    end
  end

  assign tag_mismatch  = (header_tag != {2'b00, tag});
  assign header_bypass = tag_mismatch | bad_format | header_split;

  // ---------------------------------------------------------------- line of the next beat
  logic [LINE_W-1:0] beat_line;
  logic [LINE_W-1:0] issue_line;

  always_comb begin
    beat_line  = '0;
    issue_line = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (beat_pending[i]) begin
        beat_line = LINE_W'(i);
      end
      if (issue_pending[i]) begin
        issue_line = LINE_W'(i);
      end
    end
  end

  // ---------------------------------------------------------------- read commands
  assign issue_request = busy & (~header_issued | (header_done & (issue_pending != '0)));
  assign issue_op      = header_issued ? OP_FETCH_SLOT : OP_FETCH_HEADER;
  assign issue_addr    = {tag, header_issued ? issue_line : 4'd0};

  // ---------------------------------------------------------------- state
  assign header_beat = beat_valid & busy & ~header_done;
  assign line_beat   = beat_valid & busy & header_done;

  bdc_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (header_beat | ~rst_n),
    .test_enable (test_enable),
    .gclk        (format_clk)
  );

  always_ff @(posedge format_clk) begin
    formats <= header_formats;
  end

  logic [LINES-1:0] issue_pending_next;
  logic [LINES-1:0] beat_pending_next;

  always_comb begin
    issue_pending_next = issue_pending;
    beat_pending_next  = beat_pending;
    if (header_beat) begin
      issue_pending_next = header_bypass ? '0 : present;
      beat_pending_next  = header_bypass ? '0 : present;
    end
    for (int i = 0; i < LINES; i++) begin
      if (issue_grant && header_done && (issue_line == LINE_W'(i))) begin
        issue_pending_next[i] = 1'b0;
      end
      if (line_beat && (beat_line == LINE_W'(i))) begin
        beat_pending_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      header_issued <= 1'b0;
      header_done   <= 1'b0;
      issue_pending <= '0;
      beat_pending  <= '0;
    end else begin
      issue_pending <= issue_pending_next;
      beat_pending  <= beat_pending_next;
      if (start) begin
        busy          <= 1'b1;
        header_issued <= 1'b0;
        header_done   <= 1'b0;
      end else begin
        if (issue_grant) begin
          header_issued <= 1'b1;
        end
        if (header_beat) begin
          header_done <= 1'b1;
        end
        if ((header_done | header_beat) && (beat_pending_next == '0) && (issue_pending_next == '0)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- return records
  logic [SLOT_BITS-1:0] header_payload;

  always_comb begin
    header_payload                               = '0;
    header_payload[HDR_BASE_LO +: 32]            = header_base;
    header_payload[HDR_FORMATS_LO +: 2*LINES]    = header_formats;
    header_payload[HDR_COUNT_LO +: 5]            = header_bypass ? 5'd0 : present_count;
    header_payload[HDR_BYPASS_BIT]               = header_bypass;
    header_payload[HDR_ERROR_BIT]                = tag_mismatch | bad_format;
  end

  logic [1:0] beat_format;

  always_comb begin
    beat_format = '0;
    for (int i = 0; i < LINES; i++) begin
      if (beat_line == LINE_W'(i)) begin
        beat_format = formats[2*i +: 2];
      end
    end
  end

  assign ret_write = header_beat | line_beat;
  assign ret_data  = header_done ? {beat_data, beat_format, beat_line, entry, RET_FILL_LINE}
                                 : {header_payload, 2'b00, 4'd0, entry, RET_FILL_HEADER};

  // ---------------------------------------------------------------- checks
  // The raw reset also gates the checks, because the timed reset holds a
  // random value until the raw one has reached it through the synchronizer.
  unexpected_beat: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    beat_valid |-> (busy & header_issued & (~header_done | (beat_pending != '0))));

  start_while_busy: assert property (@(posedge clk) disable iff ((raw_rst_n & rst_n) !== 1'b1)
    start |-> ~busy);

endmodule
