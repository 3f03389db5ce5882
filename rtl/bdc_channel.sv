// ============================================================================
// bdc_channel.sv
// Channel partition: FIFOs, fill, re-encode, split, DFI
// ============================================================================

module bdc_channel
  import bdc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  fclk,
  // The raw resets also gate the RTL checks, which lint takes for a
  // synchronous use of an asynchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic                  f_rst_n,
  input  logic                  m_rst_n,
  // verilator lint_on SYNCASYNCNET

  // top side, fclk
  input  logic                  cmd_push,
  input  logic [CMD_BEAT_W-1:0] cmd_data,
  output logic [2:0]            cmd_space,
  output logic                  ret_valid,
  output logic [RET_W-1:0]      ret_data,
  input  logic                  ret_pop,
  output logic                  ch_ready,

  // channel clock
  input  logic                  mclk_hi,
  input  logic                  mclk_lo,
  input  logic                  rate_lo,
  output logic                  rate_lo_active,

  // scheduler and PHY side, channel clock
  output logic                  dfi_cmd_valid,
  input  logic                  dfi_cmd_ready,
  output logic [2:0]            dfi_cmd_op,
  output logic [DFI_ADDR_W-1:0] dfi_cmd_addr,
  input  logic                  dfi_rddata_valid,
  input  logic [255:0]          dfi_rddata,
  input  logic                  dfi_wrdata_req,
  output logic                  dfi_wrdata_en,
  output logic [255:0]          dfi_wrdata,
  output logic [31:0]           dfi_wrdata_mask,

  // scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]            scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------- channel clock
  logic mclk_hi_test;
  logic mclk_lo_test;
  logic cclk;

  bdc_clock_tmux u_tmux_hi (
    .clk_func  (mclk_hi),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (mclk_hi_test)
  );

  bdc_clock_tmux u_tmux_lo (
    .clk_func  (mclk_lo),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (mclk_lo_test)
  );

  bdc_clock_mux u_clock_mux (
    .clk_hi      (mclk_hi_test),
    .clk_lo      (mclk_lo_test),
    .rst_n       (m_rst_n),
    .select_lo   (rate_lo),
    .scan_mode   (scan_mode),
    .test_enable (scan_en),
    .clk_out     (cclk),
    .lo_active   (rate_lo_active)
  );

  // ---------------------------------------------------------------- resets
  // verilator lint_off SYNCASYNCNET
  logic both_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic fclk_port_rst_n;
  logic fclk_rst_n;
  logic channel_rst_n;
  logic dfi_port_rst_n;
  logic dfi_rst_n;

  assign both_rst_n = f_rst_n & m_rst_n;

  bdc_reset_sync u_fclk_reset_sync (
    .clk        (fclk),
    .rst_n_in   (both_rst_n),
    .port_rst_n (fclk_port_rst_n),
    .rst_n      (fclk_rst_n)
  );

  // verilator lint_off PINCONNECTEMPTY
  bdc_reset_sync u_channel_reset_sync (
    .clk        (cclk),
    .rst_n_in   (both_rst_n),
    .port_rst_n (),
    .rst_n      (channel_rst_n)
  );
  // verilator lint_on PINCONNECTEMPTY

  bdc_reset_sync u_dfi_reset_sync (
    .clk        (cclk),
    .rst_n_in   (m_rst_n),
    .port_rst_n (dfi_port_rst_n),
    .rst_n      (dfi_rst_n)
  );

  // ---------------------------------------------------------------- fclk root gate
  // The command FIFO words load on a push and the return FIFO head only
  // while a record is stored, so both wait behind one gate at the fclk pin.
  logic fifo_clk;
  logic fifo_enable;
  logic ret_stored;

  assign fifo_enable = cmd_push | ret_stored;

  bdc_clock_gate u_fclk_root_gate (
    .clk         (fclk),
    .enable      (fifo_enable | ~fclk_rst_n),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  // ---------------------------------------------------------------- datapath root gate
  // The DFI queues are pushed only by units that are busy, so the gate also
  // covers their words. The write data output and the read capture add the
  // beats that the scheduler is owed or owes.
  logic datapath_clk;
  logic datapath_enable;
  logic fifo_valid;
  logic reencoder_busy;
  logic fill_busy;
  logic split_busy;
  logic dfi_write_busy;
  logic dfi_read_busy;

  assign datapath_enable = fifo_valid | reencoder_busy | fill_busy | split_busy | dfi_write_busy | dfi_read_busy;

  bdc_clock_gate u_root_gate (
    .clk         (cclk),
    .enable      (datapath_enable | ~channel_rst_n | ~dfi_rst_n),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // ---------------------------------------------------------------- command FIFO
  logic [CMD_W-1:0] fifo_data;
  logic             fifo_pop;

  bdc_cmd_fifo u_cmd_fifo (
    .wr_clk      (fclk),
    .store_clk   (fifo_clk),
    .wr_rst_n    (fclk_rst_n),
    .raw_rst_n   (both_rst_n),
    .test_enable (scan_en),
    .push        (cmd_push & fclk_port_rst_n),
    .push_data   (cmd_data),
    .space       (cmd_space),
    .rd_clk      (cclk),
    .rd_rst_n    (channel_rst_n),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .pop         (fifo_pop)
  );

  // ---------------------------------------------------------------- dispatcher
  logic fetch_start;
  logic write_valid;
  logic write_taken;
  logic split_end;

  bdc_dispatcher u_dispatcher (
    .fifo_valid     (fifo_valid),
    .fifo_kind      (fifo_data[CMD_KIND_LO +: 2]),
    .fifo_pop       (fifo_pop),
    .fetch_start    (fetch_start),
    .fill_busy      (fill_busy),
    .write_valid    (write_valid),
    .write_taken    (write_taken),
    .reencoder_busy (reencoder_busy),
    .split_end      (split_end),
    .split_busy     (split_busy)
  );

  // ---------------------------------------------------------------- DFI read path
  logic         read_issued;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         stale_clear;

  bdc_dfi_read_path u_dfi_read_path (
    .clk              (cclk),
    .store_clk        (datapath_clk),
    .rst_n            (dfi_rst_n),
    .raw_rst_n        (m_rst_n),
    .port_rst_n       (dfi_port_rst_n),
    .test_enable      (scan_en),
    .channel_rst_n    (channel_rst_n),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .read_issued      (read_issued),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .stale_clear      (stale_clear),
    .busy             (dfi_read_busy)
  );

  // ---------------------------------------------------------------- fill parser
  logic                  fill_request;
  logic [2:0]            fill_op;
  logic [DFI_ADDR_W-1:0] fill_addr;
  logic                  fill_grant;
  logic                  fill_ret_write;
  logic [RET_W-1:0]      fill_ret_data;

  bdc_fill_parser u_fill_parser (
    .clk           (datapath_clk),
    .rst_n         (channel_rst_n),
    .raw_rst_n     (both_rst_n),
    .test_enable   (scan_en),
    .start         (fetch_start),
    .start_entry   (fifo_data[CMD_ENTRY_LO +: ENTRY_W]),
    .start_tag     (fifo_data[CMD_TAG_LO +: TAG_W]),
    .busy          (fill_busy),
    .issue_request (fill_request),
    .issue_op      (fill_op),
    .issue_addr    (fill_addr),
    .issue_grant   (fill_grant),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .ret_write     (fill_ret_write),
    .ret_data      (fill_ret_data)
  );

  assign read_issued = fill_grant;

  // ---------------------------------------------------------------- re-encoder
  logic                 result_valid;
  logic                 result_writeback;
  logic [ENTRY_W-1:0]   result_entry;
  logic [LINE_W-1:0]    result_line;
  logic [TAG_W-1:0]     result_tag;
  logic [1:0]           result_format;
  logic                 result_overflow;
  logic [SLOT_BITS-1:0] result_slot;
  logic [LINE_BITS-1:0] result_data;
  logic                 result_ready;

  bdc_reencoder #(
    .LANES (LANES)
  ) u_reencoder (
    .clk           (datapath_clk),
    .rst_n         (channel_rst_n),
    .raw_rst_n     (both_rst_n),
    .test_enable   (scan_en),
    .in_valid      (write_valid),
    .in_writeback  (fifo_data[CMD_KIND_LO +: 2] == CMD_WRITEBACK),
    .in_entry      (fifo_data[CMD_ENTRY_LO +: ENTRY_W]),
    .in_line       (fifo_data[CMD_LINE_LO +: LINE_W]),
    .in_tag        (fifo_data[CMD_TAG_LO +: TAG_W]),
    .in_base       (fifo_data[CMD_BASE_LO +: 32]),
    .in_format     (fifo_data[CMD_FORMAT_LO +: 2]),
    .in_slot       (fifo_data[CMD_SLOT_LO +: SLOT_BITS]),
    .in_mask       (fifo_data[CMD_MASK_LO +: MASK_BITS]),
    .in_data       (fifo_data[CMD_DATA_LO +: LINE_BITS]),
    .in_ready      (write_taken),
    .busy          (reencoder_busy),
    .out_valid     (result_valid),
    .out_writeback (result_writeback),
    .out_entry     (result_entry),
    .out_line      (result_line),
    .out_tag       (result_tag),
    .out_format    (result_format),
    .out_overflow  (result_overflow),
    .out_slot      (result_slot),
    .out_data      (result_data),
    .out_ready     (result_ready)
  );

  // ---------------------------------------------------------------- split queue
  logic                  held;
  logic                  split_active;
  logic                  insert;
  logic                  insert_start;
  logic                  split_request;
  logic                  split_request_dfi;
  logic                  split_request_ret;
  logic                  split_two_beats;
  logic [2:0]            split_op;
  logic [DFI_ADDR_W-1:0] split_addr;
  logic [287:0]          split_beat0;
  logic [287:0]          split_beat1;
  logic [RET_W-1:0]      split_ret_data;
  logic                  split_grant;

  bdc_split_queue u_split_queue (
    .clk               (datapath_clk),
    .rst_n             (channel_rst_n),
    .raw_rst_n         (both_rst_n),
    .test_enable       (scan_en),
    .query_entry       (result_entry),
    .held              (held),
    .active            (split_active),
    .insert            (insert),
    .insert_start      (insert_start),
    .insert_entry      (result_entry),
    .insert_line       (result_line),
    .insert_tag        (result_tag),
    .insert_data       (result_data),
    .split_end         (split_end),
    .split_end_entry   (fifo_data[CMD_ENTRY_LO +: ENTRY_W]),
    .busy              (split_busy),
    .request           (split_request),
    .request_dfi       (split_request_dfi),
    .request_ret       (split_request_ret),
    .request_two_beats (split_two_beats),
    .request_op        (split_op),
    .request_addr      (split_addr),
    .request_beat0     (split_beat0),
    .request_beat1     (split_beat1),
    .request_ret_data  (split_ret_data),
    .grant             (split_grant)
  );

  // ---------------------------------------------------------------- issue
  logic [2:0]            cmd_free;
  logic [2:0]            beat_free;
  logic [1:0]            cmd_count;
  logic [2:0]            cmd0_op;
  logic [DFI_ADDR_W-1:0] cmd0_addr;
  logic [2:0]            cmd1_op;
  logic [DFI_ADDR_W-1:0] cmd1_addr;
  logic [1:0]            beat_count;
  logic [287:0]          beat0;
  logic [287:0]          beat1;
  logic [3:0]            ret_free;
  logic                  ret_write;
  logic                  ret_write_reserved;
  logic [RET_W-1:0]      ret_write_data;
  logic                  ret_reserve;

  bdc_write_issue u_write_issue (
    .rst_n              (channel_rst_n),
    .result_valid       (result_valid),
    .result_writeback   (result_writeback),
    .result_entry       (result_entry),
    .result_line        (result_line),
    .result_tag         (result_tag),
    .result_format      (result_format),
    .result_overflow    (result_overflow),
    .result_slot        (result_slot),
    .result_data        (result_data),
    .result_ready       (result_ready),
    .held               (held),
    .split_active       (split_active),
    .insert             (insert),
    .insert_start       (insert_start),
    .split_request      (split_request),
    .split_request_dfi  (split_request_dfi),
    .split_request_ret  (split_request_ret),
    .split_two_beats    (split_two_beats),
    .split_op           (split_op),
    .split_addr         (split_addr),
    .split_beat0        (split_beat0),
    .split_beat1        (split_beat1),
    .split_ret_data     (split_ret_data),
    .split_grant        (split_grant),
    .fill_request       (fill_request),
    .fill_op            (fill_op),
    .fill_addr          (fill_addr),
    .fill_grant         (fill_grant),
    .fill_ret_write     (fill_ret_write),
    .fill_ret_data      (fill_ret_data),
    .cmd_free           (cmd_free),
    .beat_free          (beat_free),
    .cmd_count          (cmd_count),
    .cmd0_op            (cmd0_op),
    .cmd0_addr          (cmd0_addr),
    .cmd1_op            (cmd1_op),
    .cmd1_addr          (cmd1_addr),
    .beat_count         (beat_count),
    .beat0              (beat0),
    .beat1              (beat1),
    .ret_free           (ret_free),
    .ret_write          (ret_write),
    .ret_write_reserved (ret_write_reserved),
    .ret_data           (ret_write_data),
    .ret_reserve        (ret_reserve)
  );

  // ---------------------------------------------------------------- DFI command and write data queues
  bdc_dfi_cmd_queue u_dfi_cmd_queue (
    .clk           (cclk),
    .store_clk     (datapath_clk),
    .rst_n         (dfi_rst_n),
    .raw_rst_n     (m_rst_n),
    .port_rst_n    (dfi_port_rst_n),
    .test_enable   (scan_en),
    .push_count    (cmd_count),
    .push0_op      (cmd0_op),
    .push0_addr    (cmd0_addr),
    .push1_op      (cmd1_op),
    .push1_addr    (cmd1_addr),
    .free          (cmd_free),
    .dfi_cmd_valid (dfi_cmd_valid),
    .dfi_cmd_ready (dfi_cmd_ready),
    .dfi_cmd_op    (dfi_cmd_op),
    .dfi_cmd_addr  (dfi_cmd_addr)
  );

  bdc_dfi_write_data u_dfi_write_data (
    .clk             (cclk),
    .store_clk       (datapath_clk),
    .rst_n           (dfi_rst_n),
    .raw_rst_n       (m_rst_n),
    .port_rst_n      (dfi_port_rst_n),
    .test_enable     (scan_en),
    .push_count      (beat_count),
    .push0_beat      (beat0),
    .push1_beat      (beat1),
    .free            (beat_free),
    .busy            (dfi_write_busy),
    .dfi_wrdata_req  (dfi_wrdata_req),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask)
  );

  // ---------------------------------------------------------------- return FIFO
  bdc_ret_fifo u_ret_fifo (
    .wr_clk         (cclk),
    .store_clk      (datapath_clk),
    .wr_rst_n       (channel_rst_n),
    .raw_rst_n      (both_rst_n),
    .test_enable    (scan_en),
    .reserve        (ret_reserve),
    .write          (ret_write),
    .write_reserved (ret_write_reserved),
    .write_data     (ret_write_data),
    .free           (ret_free),
    .rd_clk         (fclk),
    .rd_store_clk   (fifo_clk),
    .rd_rst_n       (fclk_rst_n),
    .rd_port_rst_n  (fclk_port_rst_n),
    .rd_stored      (ret_stored),
    .rd_valid       (ret_valid),
    .rd_data        (ret_data),
    .pop            (ret_pop)
  );

  // ---------------------------------------------------------------- channel ready
  // The channel is ready once both of its domains are out of reset and every
  // beat owed from before the reset has been discarded.
  logic channel_ready;
  logic channel_ready_at_fclk;

  always_ff @(posedge cclk) begin
    channel_ready <= channel_rst_n & dfi_rst_n & stale_clear;
  end

  bdc_sync u_ready_sync (
    .clk (fclk),
    .d   (channel_ready),
    .q   (channel_ready_at_fclk)
  );

  assign ch_ready = fclk_port_rst_n & fclk_rst_n & channel_ready_at_fclk;

  // ---------------------------------------------------------------- checks
  // Every DFI queue push, write data output, read capture and return FIFO
  // write falls in a cycle that the root gate's registered enable terms
  // cover. The raw resets also gate the check, because the timed resets
  // hold random values until the raw ones have reached them.
  dfi_loads_covered: assert property (@(posedge cclk)
    disable iff ((both_rst_n & channel_rst_n & dfi_rst_n) !== 1'b1)
    ((cmd_count != 2'd0) | (beat_count != 2'd0) | dfi_write_busy | dfi_rddata_valid | ret_write)
    |-> datapath_enable);

endmodule
