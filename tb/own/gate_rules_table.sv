// ============================================================================
// gate_rules_table.sv
// Every clock gate of both levels with its domain reset
// ============================================================================

// One table is bound into each level, woodstock_bdc and every bdc_channel
// instance, and names each bdc_clock_gate of the level by its path, with
// the timed reset that the registers of its domain use (for a gate that
// stays closed in reset, the reset over which it stays closed) and the
// ungated clock of that domain. A rule's name and its enable reference are made
// from the same text. The testbench compares the named gates with the
// gates that the taps report, so a gate that the table misses fails the
// run, as does a name that matches no gate.

// ---------------------------------------------------------------- table entries
`define GATE_RULE(name, clock, reset, root, path) \
  gate_rule #( \
    .GATE  (`"path`"), \
    .RESET (`"reset`"), \
    .ROOT  (root) \
  ) name ( \
    .clk    (clock), \
    .rst_n  (reset), \
    .enable (`GATE_LEVEL.path.enable) \
  );

`define GATE_ARRAY(block, clock, reset, count, array, path) \
  `GATE_ARRAY_LEVEL(block, clock, reset, count, array, path, 1'b0)

// An array whose gates stay closed while the reset is asserted
`define GATE_ARRAY_CLOSED(block, clock, reset, count, array, path) \
  `GATE_ARRAY_LEVEL(block, clock, reset, count, array, path, 1'b1)

`define GATE_ARRAY_LEVEL(block, clock, reset, count, array, path, closed) \
  for (genvar index = 0; index < count; index++) begin : block \
    gate_rule #( \
      .GATE   (`"array`"), \
      .INDEX  (index), \
      .SUFFIX (`".path`"), \
      .RESET  (`"reset`"), \
      .CLOSED (closed) \
    ) u_rule ( \
      .clk    (clock), \
      .rst_n  (reset), \
      .enable (`GATE_LEVEL.array[index].path.enable) \
    ); \
  end

// ============================================================================
// Top level: every gate is on fclk and reset by fclk_rst_n
// ============================================================================
module gate_rules_top
  import bdc_pkg::*;
(
  input  logic fclk_root,
  input  logic fclk_rst_n
);

  localparam int BANKS    = 2;
  localparam int COUNTERS = 7;

`define GATE_LEVEL woodstock_bdc

  // ---------------------------------------------------------------- root gates
  `GATE_RULE(u_datapath_root, fclk_root, fclk_rst_n, 1'b1, u_datapath_gate)
  `GATE_RULE(u_request_root,  fclk_root, fclk_rst_n, 1'b1, u_request_root_gate)
  `GATE_RULE(u_write_root,    fclk_root, fclk_rst_n, 1'b1, u_write_root_gate)
  `GATE_RULE(u_split_root,    fclk_root, fclk_rst_n, 1'b1, u_split_engine.u_root_gate)

  // ---------------------------------------------------------------- L2 port
  `GATE_RULE(u_l2_request,  fclk_root, fclk_rst_n, 1'b0, u_l2_port.u_request_gate)
  `GATE_RULE(u_l2_wdata,    fclk_root, fclk_rst_n, 1'b0, u_l2_port.u_wdata_gate)
  `GATE_RULE(u_l2_response, fclk_root, fclk_rst_n, 1'b0, u_l2_port.u_response_gate)

  // ---------------------------------------------------------------- S1 lookup
  `GATE_RULE(u_lookup_fields, fclk_root, fclk_rst_n, 1'b0, u_lookup.u_fields_gate)
  `GATE_RULE(u_lookup_wdata,  fclk_root, fclk_rst_n, 1'b0, u_lookup.u_wdata_gate)

  // ---------------------------------------------------------------- directory and base file
  `GATE_ARRAY(g_dir_tag,     fclk_root, fclk_rst_n, ENTRIES, u_directory.g_entry, u_entry.u_tag_gate)
  `GATE_ARRAY(g_dir_formats, fclk_root, fclk_rst_n, ENTRIES, u_directory.g_entry, u_entry.u_formats_gate)
  `GATE_ARRAY(g_dir_pending, fclk_root, fclk_rst_n, ENTRIES, u_directory.g_entry, u_entry.u_pending_gate)
  `GATE_ARRAY(g_base_word,   fclk_root, fclk_rst_n, ENTRIES, u_base_file.g_word, u_gate)

  // ---------------------------------------------------------------- S2 command path
  `GATE_RULE(u_carry,   fclk_root, fclk_rst_n, 1'b0, u_command_path.u_carry_gate)
  `GATE_RULE(u_wdata,   fclk_root, fclk_rst_n, 1'b0, u_command_path.u_wdata_gate)
  `GATE_RULE(u_header,  fclk_root, fclk_rst_n, 1'b0, u_command_path.u_header_gate)
  `GATE_RULE(u_payload, fclk_root, fclk_rst_n, 1'b0, u_command_path.u_payload_gate)
  `GATE_RULE(u_high,    fclk_root, fclk_rst_n, 1'b0, u_command_path.u_high_gate)

  // ---------------------------------------------------------------- S3 and S4 decode
  `GATE_RULE(u_decode_low,  fclk_root, fclk_rst_n, 1'b0, u_decode.u_low_gate)
  `GATE_RULE(u_decode_high, fclk_root, fclk_rst_n, 1'b0, u_decode.u_high_gate)
  `GATE_RULE(u_decode_line, fclk_root, fclk_rst_n, 1'b0, u_decode.u_line_gate)

  // ---------------------------------------------------------------- bank write arbiter
  `GATE_ARRAY(g_stage,  fclk_root, fclk_rst_n, BANKS, u_arbiter.g_bank, u_stage_gate)
  `GATE_RULE(u_record,  fclk_root, fclk_rst_n, 1'b0, u_arbiter.u_record_gate)

  // ---------------------------------------------------------------- event counters
  `GATE_ARRAY(g_count,      fclk_root, fclk_rst_n, COUNTERS, u_counters.g_count, u_gate)
  `GATE_RULE(u_count_read,  fclk_root, fclk_rst_n, 1'b0, u_counters.u_read_gate)

`undef GATE_LEVEL

endmodule

// ============================================================================
// Channel partition: fclk side, channel side and DFI side
// ============================================================================
// The channel root gate clocks registers of both channel clock resets, so
// its reset is asserted while either is (datapath_rst_n). The command FIFO
// word gates stay closed from the raw reset's assertion until the fclk
// side's release, the span of the fclk port reset (fclk_port_rst_n).
module gate_rules_channel
  import bdc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic fclk,
  input  logic cclk,
  input  logic fclk_port_rst_n,
  input  logic fclk_rst_n,
  input  logic channel_rst_n,
  input  logic dfi_rst_n,
  input  logic datapath_rst_n,
  input  logic m_rst_n
);

  localparam int PASSES    = (WORDS + LANES - 1) / LANES;
  localparam int DFI_DEPTH = 4;

`define GATE_LEVEL bdc_channel

  // ---------------------------------------------------------------- root gates
  `GATE_RULE(u_fclk_root, fclk, fclk_rst_n,     1'b1, u_fclk_root_gate)
  `GATE_RULE(u_root,      cclk, datapath_rst_n, 1'b1, u_root_gate)

  // ---------------------------------------------------------------- fclk side
  `GATE_ARRAY_CLOSED(g_cmd_word, fclk, fclk_port_rst_n, CMD_DEPTH, u_cmd_fifo.g_word, u_gate)
  `GATE_ARRAY_CLOSED(g_cmd_high, fclk, fclk_port_rst_n, CMD_DEPTH, u_cmd_fifo.g_word, u_high_gate)
  `GATE_RULE(u_ret_head,  fclk, fclk_rst_n, 1'b0, u_ret_fifo.u_head_gate)

  // ---------------------------------------------------------------- channel side
  `GATE_ARRAY(g_ret_word,  cclk, channel_rst_n, RET_DEPTH, u_ret_fifo.g_word, u_gate)
  `GATE_RULE(u_fetch,      cclk, channel_rst_n, 1'b0, u_fill_parser.u_fetch_gate)
  `GATE_RULE(u_format,     cclk, channel_rst_n, 1'b0, u_fill_parser.u_format_gate)
  `GATE_RULE(u_select,     cclk, channel_rst_n, 1'b0, u_reencoder.u_s0_gate)
  `GATE_RULE(u_merge,      cclk, channel_rst_n, 1'b0, u_reencoder.u_s1_gate)
  `GATE_ARRAY(g_classify,  cclk, channel_rst_n, PASSES, u_reencoder.g_pass, u_gate)
  `GATE_RULE(u_classified, cclk, channel_rst_n, 1'b0, u_reencoder.u_s2_gate)
  `GATE_ARRAY(g_split_slot, cclk, channel_rst_n, CREDITS, u_split_queue.g_slot, u_gate)

  // ---------------------------------------------------------------- DFI side
  `GATE_RULE(u_capture,    cclk, dfi_rst_n, 1'b0, u_dfi_read_path.u_capture_gate)
  `GATE_ARRAY(g_dfi_cmd,   cclk, dfi_rst_n, DFI_DEPTH, u_dfi_cmd_queue.g_word, u_gate)
  `GATE_ARRAY(g_dfi_wdata, cclk, dfi_rst_n, DFI_DEPTH, u_dfi_write_data.g_word, u_gate)
  `GATE_RULE(u_dfi_out,    cclk, dfi_rst_n, 1'b0, u_dfi_write_data.u_out_gate)

`undef GATE_LEVEL

  // ---------------------------------------------------------------- clock mux
  gate_mux_rule #(
    .MUX   ("u_clock_mux"),
    .RESET ("m_rst_n")
  ) u_mux (
    .clk_hi    (bdc_channel.u_clock_mux.clk_hi),
    .rst_n     (m_rst_n),
    .hi_enable (bdc_channel.u_clock_mux.u_gate_hi.enable),
    .lo_enable (bdc_channel.u_clock_mux.u_gate_lo.enable)
  );

endmodule

`undef GATE_RULE
`undef GATE_ARRAY
`undef GATE_ARRAY_CLOSED
`undef GATE_ARRAY_LEVEL

// ---------------------------------------------------------------- binds
bind bdc_clock_gate gate_rules_tap u_tap ();

bind woodstock_bdc gate_rules_top u_gate_rules (
  .fclk_root  (fclk_root),
  .fclk_rst_n (fclk_rst_n)
);

bind bdc_channel gate_rules_channel #(
  .LANES (LANES)
) u_gate_rules (
  .fclk            (fclk),
  .cclk            (cclk),
  .fclk_port_rst_n (fclk_port_rst_n),
  .fclk_rst_n      (fclk_rst_n),
  .channel_rst_n   (channel_rst_n),
  .dfi_rst_n       (dfi_rst_n),
  .datapath_rst_n  (channel_rst_n & dfi_rst_n),
  .m_rst_n         (m_rst_n)
);
