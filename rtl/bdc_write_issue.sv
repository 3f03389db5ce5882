// ============================================================================
// bdc_write_issue.sv
// Issue to scheduler and return queues
// ============================================================================

// Three units share the scheduler queues and the return FIFO write port. A
// beat of a running fill always writes its reserved return entry. Otherwise
// the re-encoder result goes first, then the split sequencer, then the fill
// parser's next read. The split sequencer only runs while the re-encoder is
// empty, and every fill is bounded by its own reservations, so none of them
// waits for another for long.

module bdc_write_issue
  import bdc_pkg::*;
(
  input  logic                  rst_n,

  // re-encoder result
  input  logic                  result_valid,
  input  logic                  result_writeback,
  input  logic [ENTRY_W-1:0]    result_entry,
  input  logic [LINE_W-1:0]     result_line,
  input  logic [TAG_W-1:0]      result_tag,
  input  logic [1:0]            result_format,
  input  logic                  result_overflow,
  input  logic [SLOT_BITS-1:0]  result_slot,
  input  logic [LINE_BITS-1:0]  result_data,
  output logic                  result_ready,

  // split queue
  input  logic                  held,
  input  logic                  split_active,
  output logic                  insert,
  output logic                  insert_start,
  input  logic                  split_request,
  input  logic                  split_request_dfi,
  input  logic                  split_request_ret,
  input  logic                  split_two_beats,
  input  logic [2:0]            split_op,
  input  logic [DFI_ADDR_W-1:0] split_addr,
  input  logic [287:0]          split_beat0,
  input  logic [287:0]          split_beat1,
  input  logic [RET_W-1:0]      split_ret_data,
  output logic                  split_grant,

  // fill parser
  input  logic                  fill_request,
  input  logic [2:0]            fill_op,
  input  logic [DFI_ADDR_W-1:0] fill_addr,
  output logic                  fill_grant,
  input  logic                  fill_ret_write,
  input  logic [RET_W-1:0]      fill_ret_data,

  // scheduler queues
  input  logic [2:0]            cmd_free,
  input  logic [2:0]            beat_free,
  output logic [1:0]            cmd_count,
  output logic [2:0]            cmd0_op,
  output logic [DFI_ADDR_W-1:0] cmd0_addr,
  output logic [2:0]            cmd1_op,
  output logic [DFI_ADDR_W-1:0] cmd1_addr,
  output logic [1:0]            beat_count,
  output logic [287:0]          beat0,
  output logic [287:0]          beat1,

  // return FIFO
  input  logic [3:0]            ret_free,
  output logic                  ret_write,
  output logic                  ret_write_reserved,
  output logic [RET_W-1:0]      ret_data,
  output logic                  ret_reserve
);

  // ---------------------------------------------------------------- result decision
  logic       queue_line;
  logic       start_split;
  logic       encode;
  logic       zero_line;
  logic [1:0] result_cmds;
  logic [1:0] result_beats;
  logic       result_ret;

  assign queue_line   = ~result_writeback & (held | result_overflow);
  assign start_split  = queue_line & ~held & ~split_active;
  assign encode       = ~result_writeback & ~queue_line;
  assign zero_line    = (result_format == FMT_ZERO);
  assign result_cmds  = result_writeback ? 2'd1 : (encode ? (zero_line ? 2'd1 : 2'd2) : 2'd0);
  assign result_beats = result_writeback ? 2'd2 : (encode ? (zero_line ? 2'd1 : 2'd2) : 2'd0);
  assign result_ret   = encode | start_split;

  // ---------------------------------------------------------------- grants
  logic ret_port_free;
  logic result_take;
  logic split_take;
  logic split_beats_fit;
  logic unreserved_write;

  assign ret_port_free   = ~fill_ret_write & (ret_free != 4'd0);
  assign result_take     = rst_n & result_valid
                         & ({1'b0, result_cmds} <= cmd_free)
                         & ({1'b0, result_beats} <= beat_free)
                         & (~result_ret | ret_port_free);
  assign split_beats_fit = split_two_beats ? (beat_free >= 3'd2) : (beat_free != 3'd0);
  assign split_take      = rst_n & split_request & ~result_valid
                         & (~split_request_dfi | ((cmd_free != 3'd0) & split_beats_fit))
                         & (~split_request_ret | ret_port_free);
  assign unreserved_write = (result_take & result_ret) | (split_take & split_request_ret);
  assign fill_grant      = rst_n & fill_request
                         & ~(result_take & (result_cmds != 2'd0))
                         & ~(split_take & split_request_dfi)
                         & (cmd_free != 3'd0)
                         & (ret_free > {3'd0, unreserved_write});

  assign result_ready = result_take;
  assign split_grant  = split_take;
  assign insert       = result_take & queue_line;
  assign insert_start = start_split;

  // ---------------------------------------------------------------- result commands and beats
  logic [DFI_ADDR_W-1:0] line_addr;
  logic [DFI_ADDR_W-1:0] header_addr;
  logic [287:0]          header_beat;
  logic [287:0]          slot_beat;

  assign line_addr   = {result_tag, result_line};
  assign header_addr = {result_tag, 4'd0};

  // Format byte of the line: data byte 4 + line, mask bit 4 + line
  always_comb begin
    header_beat = '0;
    for (int i = 0; i < LINES; i++) begin
      if (result_line == LINE_W'(i)) begin
        header_beat[MEM_FORMATS_LO + 8 * i +: 2] = result_format;
        header_beat[256 + MEM_FORMATS_LO / 8 + i] = 1'b1;
      end
    end
  end

  assign slot_beat = {(result_format == FMT_D8) ? 32'h0000_FFFF : 32'hFFFF_FFFF, result_slot};

  // ---------------------------------------------------------------- scheduler queue inputs
  // Wide beat data is chosen by the registered request flags, not by the
  // grants, because the fill parser never sends a beat. Only the counts and
  // the narrow commands wait for the grants.
  always_comb begin
    beat0 = header_beat;
    beat1 = header_beat;
    if (result_valid && result_writeback) begin
      beat0 = {32'hFFFF_FFFF, result_data[255:0]};
      beat1 = {32'hFFFF_FFFF, result_data[511:256]};
    end else if (result_valid && !zero_line) begin
      beat0 = slot_beat;
    end else if (!result_valid) begin
      beat0 = split_beat0;
      beat1 = split_beat1;
    end
  end

  always_comb begin
    cmd_count  = '0;
    cmd0_op    = OP_WRITE_HEADER;
    cmd0_addr  = header_addr;
    cmd1_op    = OP_WRITE_HEADER;
    cmd1_addr  = header_addr;
    beat_count = '0;

    if (result_take && result_writeback) begin
      cmd_count  = 2'd1;
      cmd0_op    = OP_WRITE_LINE;
      cmd0_addr  = line_addr;
      beat_count = 2'd2;
    end else if (result_take && encode && zero_line) begin
      cmd_count  = 2'd1;
      beat_count = 2'd1;
    end else if (result_take && encode) begin
      cmd_count  = 2'd2;
      cmd0_op    = OP_WRITE_SLOT;
      cmd0_addr  = line_addr;
      beat_count = 2'd2;
    end else if (split_take && split_request_dfi) begin
      cmd_count  = 2'd1;
      cmd0_op    = split_op;
      cmd0_addr  = split_addr;
      beat_count = split_two_beats ? 2'd2 : 2'd1;
    end else if (fill_grant) begin
      cmd_count  = 2'd1;
      cmd0_op    = fill_op;
      cmd0_addr  = fill_addr;
    end
  end

  // ---------------------------------------------------------------- return FIFO inputs
  logic [RET_W-1:0] result_ret_data;

  assign result_ret_data = encode ? {result_slot, result_format, result_line, result_entry, RET_UPDATE}
                                  : {256'd0, 2'b00, 4'd0, result_entry, RET_SPLIT};

  assign ret_write          = fill_ret_write | unreserved_write;
  assign ret_write_reserved = fill_ret_write;
  assign ret_reserve        = fill_grant;

  always_comb begin
    if (fill_ret_write) begin
      ret_data = fill_ret_data;
    end else if (result_valid) begin
      ret_data = result_ret_data;
    end else begin
      ret_data = split_ret_data;
    end
  end

endmodule
