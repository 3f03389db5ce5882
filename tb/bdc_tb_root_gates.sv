// ============================================================================
// bdc_tb_root_gates.sv
// Root clock gate enables against the loads they clock
// ============================================================================

// A root gate's enable is formed from registers, ahead of the late enables
// of the leaf gates and registers behind it. Each checker below is bound
// into an RTL unit and fails the run when one of its gated registers loads
// in a cycle in which the root gate stays closed. The root enables are the
// gates' own enable pins, reached upward through the level's module. A
// netlist has none of these units, so there the binds have no target.

module bdc_tb_root_check #(
  parameter string NAME = "",
  parameter bit    LAG  = 1'b0
) (
  input logic clk,
  input logic active,
  input logic load,
  input logic root_enable
);

  // With LAG, the load uses what the gated registers took at the edge
  // before, which the enable of the cycle before must have let through.
  logic root_enable_q;

  always_ff @(posedge clk) begin
    root_enable_q <= root_enable;
  end

  covered: assert property (@(posedge clk) disable iff (active !== 1'b1)
    load |-> (LAG ? root_enable_q : root_enable))
    else $error("%s: a register behind the root gate loads while the gate is closed", NAME);

endmodule

// ---------------------------------------------------------------- top: request pipeline
// Tag, formats, pending and state of every directory entry
bind bdc_dir_entry bdc_tb_root_check #(.NAME("directory entry")) u_root_check (
  .clk         (woodstock_bdc.fclk_root),
  .active      (woodstock_bdc.f_rst_n & woodstock_bdc.fclk_rst_n),
  .load        (alloc | (|format_write) | (command_hit & (command_formats | command_clear))
                | pending_set | (|pending_clear) | kill | (state_next != state)),
  .root_enable (woodstock_bdc.u_request_root_gate.enable)
);

bind bdc_base_file bdc_tb_root_check #(.NAME("base file")) u_root_check (
  .clk         (woodstock_bdc.fclk_root),
  .active      (woodstock_bdc.f_rst_n & woodstock_bdc.fclk_rst_n),
  .load        (write_valid),
  .root_enable (woodstock_bdc.u_request_root_gate.enable)
);

// S1 fields and write data, the S1 flags and the victim pointer
bind bdc_lookup bdc_tb_root_check #(.NAME("S1 lookup")) u_root_check (
  .clk         (woodstock_bdc.fclk_root),
  .active      (woodstock_bdc.f_rst_n & woodstock_bdc.fclk_rst_n),
  .load        (s0_valid | s1_valid | s1_line_valid | s1_push | s1_read | miss),
  .root_enable (woodstock_bdc.u_request_root_gate.enable)
);

// ---------------------------------------------------------------- top: bank write path
bind bdc_bank_arbiter bdc_tb_root_check #(.NAME("bank write arbiter")) u_root_check (
  .clk         (woodstock_bdc.fclk_root),
  .active      (woodstock_bdc.f_rst_n & woodstock_bdc.fclk_rst_n),
  .load        ((|stage_load) | record_load),
  .root_enable (woodstock_bdc.u_write_root_gate.enable)
);

// ---------------------------------------------------------------- top: split engine
// Every register of the engine: the waiting splits, the current split, and
// the wait count
bind bdc_split_engine bdc_tb_root_check #(.NAME("split engine")) u_root_check (
  .clk         (woodstock_bdc.fclk_root),
  .active      (woodstock_bdc.f_rst_n & woodstock_bdc.fclk_rst_n),
  .load        (split_valid | start | inject | (reserve_request & reserve_grant)
                | (active & ~channel_up[reserve_channel]) | (|(request & ~channel_up))
                | (active & reserved & ~slot_free & ~starving)
                | ((wait_count != 5'd0) & ~(active & reserved & ~slot_free))),
  .root_enable (woodstock_bdc.u_split_root_gate.enable)
);

// The line format register loads in every open cycle; an injection uses the
// value of the edge before it.
bind bdc_split_engine bdc_tb_root_check #(.NAME("split engine line format"), .LAG(1'b1)) u_format_check (
  .clk         (woodstock_bdc.fclk_root),
  .active      (woodstock_bdc.f_rst_n & woodstock_bdc.fclk_rst_n),
  .load        (inject),
  .root_enable (woodstock_bdc.u_split_root_gate.enable)
);

// ---------------------------------------------------------------- partition: fclk side
bind bdc_cmd_fifo bdc_tb_root_check #(.NAME("command FIFO words")) u_root_check (
  .clk         (wr_clk),
  .active      (raw_rst_n & wr_rst_n),
  .load        (push),
  .root_enable (bdc_channel.u_fclk_root_gate.enable)
);

bind bdc_ret_fifo bdc_tb_root_check #(.NAME("return FIFO head")) u_root_check (
  .clk         (rd_clk),
  .active      (raw_rst_n & rd_rst_n),
  .load        (u_head_gate.enable),
  .root_enable (bdc_channel.u_fclk_root_gate.enable)
);

// ---------------------------------------------------------------- partition: channel side
bind bdc_ret_fifo bdc_tb_root_check #(.NAME("return FIFO words")) u_word_check (
  .clk         (wr_clk),
  .active      (raw_rst_n & wr_rst_n),
  .load        (write),
  .root_enable (bdc_channel.u_root_gate.enable)
);

bind bdc_dfi_cmd_queue bdc_tb_root_check #(.NAME("DFI command queue words")) u_root_check (
  .clk         (clk),
  .active      (raw_rst_n & rst_n),
  .load        (push_count != 2'd0),
  .root_enable (bdc_channel.u_root_gate.enable)
);

bind bdc_dfi_write_data bdc_tb_root_check #(.NAME("DFI write data")) u_root_check (
  .clk         (clk),
  .active      (raw_rst_n & rst_n),
  .load        ((push_count != 2'd0) | request_2),
  .root_enable (bdc_channel.u_root_gate.enable)
);

bind bdc_dfi_read_path bdc_tb_root_check #(.NAME("DFI read capture")) u_root_check (
  .clk         (clk),
  .active      (raw_rst_n & rst_n),
  .load        (dfi_rddata_valid),
  .root_enable (bdc_channel.u_root_gate.enable)
);
