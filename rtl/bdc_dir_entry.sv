// ============================================================================
// bdc_dir_entry.sv
// One directory entry: state, tag, formats, pending
// ============================================================================

module bdc_dir_entry
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Lookup
  input  logic [TAG_W-1:0]      lookup_tag,
  input  logic [LINE_W-1:0]     lookup_line,
  output logic                  match,
  output logic [1:0]            line_format,
  output logic                  line_pending,
  output logic                  eligible,

  // S1 updates
  input  logic                  alloc,
  input  logic                  pending_set,

  // Line writes (bank 0, bank 1, no bank)
  input  logic [2:0]            write_hit,
  input  logic [2:0][LINE_W-1:0] write_line,
  input  logic [2:0][1:0]       write_format,
  input  logic [2:0]            write_clear,
  input  logic [2:0]            write_last,

  // Entry command
  input  logic                  command_hit,
  input  logic                  command_formats,
  input  logic [2*LINES-1:0]    command_format_bits,
  input  logic                  command_set_state,
  input  logic [2:0]            command_state,
  input  logic                  command_clear,

  // Channel cleanup
  input  logic [CHANNELS-1:0]   cleanup,

  // Stored fields
  output logic [2:0]            state,
  output logic [TAG_W-1:0]      tag,
  output logic [2*LINES-1:0]    formats
);

  logic [LINES-1:0]   pending;
  logic [LINES-1:0]   pending_next;
  logic [LINES-1:0]   pending_clear;
  logic [LINES-1:0]   pending_add;
  logic [2:0]         state_next;
  logic               any_pending;
  logic               kill;
  logic               last_write;
  logic [LINES-1:0]   format_write;
  logic [2*LINES-1:0] formats_next;
  logic               tag_clk;
  logic               formats_clk;
  logic               pending_clk;

  // ---------------------------------------------------------------- lookup
  assign any_pending = |pending;
  assign match       = (state != DIR_INVALID) & (tag == lookup_tag);
  assign eligible    = ((state == DIR_INVALID) | (state == DIR_VALID) | (state == DIR_BYPASS)) & ~any_pending;

  always_comb begin
    line_format  = '0;
    line_pending = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      if (lookup_line == LINE_W'(i)) begin
        line_format  = formats[2*i +: 2];
        line_pending = pending[i];
      end
    end
  end

  // ---------------------------------------------------------------- channel cleanup
  // Every entry of a channel in reset goes, because the scheduler is reset
  // with it and may drop a write whose UPDATE already reached the bank.
  assign kill = cleanup[tag[1:0]] & (state != DIR_INVALID);

  // ---------------------------------------------------------------- state
  assign last_write = |(write_hit & write_last);

  always_comb begin
    state_next = state;
    if (kill) begin
      state_next = DIR_INVALID;
    end else if (alloc) begin
      state_next = DIR_FILLING;
    end else if (command_hit && command_set_state) begin
      state_next = command_state;
    end else if (last_write) begin
      state_next = DIR_VALID;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DIR_INVALID;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------- tag
  bdc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (alloc | ~rst_n),
    .test_enable (test_enable),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= lookup_tag;
  end

  // ---------------------------------------------------------------- formats
  always_comb begin
    formats_next = formats;
    format_write = '0;
    if (command_hit && command_formats) begin
      formats_next = command_format_bits;
    end
    for (int p = 2; p >= 0; p--) begin
      for (int i = 0; i < LINES; i++) begin
        if (write_hit[p] && (write_line[p] == LINE_W'(i))) begin
          formats_next[2*i +: 2] = write_format[p];
          format_write[i]        = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge formats_clk) begin
    formats <= formats_next;
  end

  bdc_clock_gate u_formats_gate (
    .clk         (clk),
    .enable      ((|format_write) | (command_hit & command_formats) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (formats_clk)
  );

  // ---------------------------------------------------------------- pending
  always_comb begin
    pending_clear = '0;
    pending_add   = '0;
    for (int i = 0; i < LINES; i++) begin
      for (int p = 0; p < 3; p++) begin
        if (write_hit[p] && write_clear[p] && (write_line[p] == LINE_W'(i))) begin
          pending_clear[i] = 1'b1;
        end
      end
      pending_add[i] = pending_set & (lookup_line == LINE_W'(i));
    end
  end

  always_comb begin
    if (kill || (command_hit && command_clear)) begin
      pending_next = '0;
    end else begin
      pending_next = (pending & ~pending_clear) | pending_add;
    end
  end

  bdc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_set | (|pending_clear) | kill | (command_hit & command_clear) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

endmodule
