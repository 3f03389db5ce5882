// ============================================================================
// split_end_formal.sv
// Proof harness: no SPLIT_END at a draining channel
// ============================================================================

// The top's split path (S0 claims, command path, reservations, split engine,
// bank arbiter) and channel 0's command FIFO, dispatcher, split queue, issue
// unit and return FIFO, with the L2 side, the DFI side, the re-encoder and
// the fill parser as free inputs within their handshakes. fclk and the
// channel clock are free inputs, so the two sides step in any interleaving.

module split_end_formal
  import bdc_pkg::*;
(
  // The proof's step: registers on it become the global clock's
  input  logic                          formal_clock,
  input  logic                          fclk,
  input  logic                          cclk,

  // L2 side at S0 and the S1 fields that only the data path reads
  input  logic                          s0_valid_in,
  input  logic                          s0_write_in,
  input  logic [1:0]                    s0_channel_in,
  input  logic                          s0_read_in,
  input  logic                          s0_line0_in,
  input  logic [ENTRY_W-1:0]            s1_entry_in,
  input  logic [LINE_W-1:0]             s1_line_in,
  input  logic [TAG_W-1:0]              s1_tag_in,
  input  logic [31:0]                   s1_base_in,
  input  logic [1:0]                    s1_format_in,
  input  logic [LINE_BITS-1:0]          s1_wdata_in,
  input  logic [MASK_BITS-1:0]          s1_wmask_in,

  // directory and base file reads of the split engine
  input  logic [1:0]                    line_format_in,
  input  logic [TAG_W-1:0]              engine_tag_in,
  input  logic [31:0]                   engine_base_in,

  // channels 1 to 3
  input  logic [3:1]                    other_ret_valid,
  input  logic [3:1][RET_PAYLOAD_LO-1:0] other_ret_fields,
  input  logic [3:1][2:0]               other_cmd_space,

  // channel 0: re-encoder
  input  logic                          reencoder_take_in,
  input  logic                          reencoder_out_in,
  input  logic                          reencoder_busy_in,
  input  logic                          result_writeback,
  input  logic [ENTRY_W-1:0]            result_entry,
  input  logic [LINE_W-1:0]             result_line,
  input  logic [TAG_W-1:0]              result_tag,
  input  logic [1:0]                    result_format,
  input  logic                          result_overflow,
  input  logic [SLOT_BITS-1:0]          result_slot,
  input  logic [LINE_BITS-1:0]          result_data,

  // channel 0: fill parser and read beats
  input  logic                          fill_busy,
  input  logic                          fill_request,
  input  logic [2:0]                    fill_op,
  input  logic [DFI_ADDR_W-1:0]         fill_addr,
  input  logic                          fill_ret_write,
  input  logic                          fill_ret_line,
  input  logic [RET_PAYLOAD_LO-1:3]     fill_ret_fields,

  // channel 0: scheduler queue space and owed beats
  input  logic [2:0]                    cmd_free,
  input  logic [2:0]                    beat_free,
  input  logic                          dfi_write_busy,
  input  logic                          dfi_read_busy,

  // channel 0: its own raw reset (m_rst_n) and the read path's discard of
  // owed beats after it
  input  logic                          channel_reset_n,
  input  logic                          stale_clear
);

  // ---------------------------------------------------------------- steps and reset
  // Six edges of each clock in reset, then free clocks, with at least one
  // clock moving in every step.
  logic [3:0] steps = 4'd0;
  logic       fclk_before;
  logic       cclk_before;
  logic       rst_n;
  logic       checking;

  always_ff @(posedge formal_clock) begin
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
    fclk_before <= fclk;
    cclk_before <= cclk;
  end

  assign rst_n    = (steps >= 4'd12);
  assign checking = rst_n;

  always_comb begin
    if (!rst_n) begin
      assume (fclk == steps[0]);
      assume (cclk == steps[0]);
    end else begin
      assume ((fclk != fclk_before) || (cclk != cclk_before));
`ifdef LOCKSTEP
      // fault and reach runs: both clocks toggle in every step, which keeps
      // their traces short
      assume ((fclk != fclk_before) && (cclk != cclk_before));
`endif
    end
  end

  // Inputs that steer a clock gate change only at their own clock's rising
  // edge, as the registers that drive them in the block do.
  logic fclk_rises;
  logic cclk_rises;

  assign fclk_rises = fclk & ~fclk_before;
  assign cclk_rises = cclk & ~cclk_before;

  logic [63:0] fclk_inputs;
  logic [63:0] fclk_inputs_before;
  logic [63:0] cclk_inputs;
  logic [63:0] cclk_inputs_before;

  assign fclk_inputs = 64'({other_ret_valid, other_ret_fields});
  assign cclk_inputs = 64'({reencoder_take_in, reencoder_out_in, reencoder_busy_in, result_writeback, result_entry,
                        result_format, result_overflow, fill_busy, fill_request, fill_ret_write, fill_ret_line,
                        fill_ret_fields, cmd_free, beat_free, dfi_write_busy, dfi_read_busy, stale_clear});

  always_ff @(posedge formal_clock) begin
    fclk_inputs_before <= fclk_inputs;
    cclk_inputs_before <= cclk_inputs;
  end

  always_comb begin
    if (rst_n && !fclk_rises) begin
      assume (fclk_inputs == fclk_inputs_before);
    end
    if (rst_n && !cclk_rises) begin
      assume (cclk_inputs == cclk_inputs_before);
    end
  end

  // ---------------------------------------------------------------- channel 0 resets
  // As in the partition: the raw resets reach the fclk side and the channel
  // side through their own synchronizers, ch_ready falls with them at once
  // and rises once both sides and the read path are ready, and the top
  // takes ch_ready into channel_up a cycle later. The top's own reset is
  // the start-up one.
  logic both_rst_n;
  logic dfi_raw_rst_n;
  logic fclk_port_rst_n;
  logic fclk_rst_n;
  logic channel_rst_n;
  logic dfi_port_rst_n;
  logic dfi_rst_n;
  logic channel_ready;
  logic channel_ready_at_fclk;
  logic ch_ready;

  assign both_rst_n    = rst_n & channel_reset_n;
  assign dfi_raw_rst_n = rst_n & channel_reset_n;

  bdc_reset_sync u_fclk_reset_sync (
    .clk        (fclk),
    .rst_n_in   (both_rst_n),
    .port_rst_n (fclk_port_rst_n),
    .rst_n      (fclk_rst_n)
  );

  bdc_reset_sync u_channel_reset_sync (
    .clk        (cclk),
    .rst_n_in   (both_rst_n),
    .port_rst_n (),
    .rst_n      (channel_rst_n)
  );

  bdc_reset_sync u_dfi_reset_sync (
    .clk        (cclk),
    .rst_n_in   (dfi_raw_rst_n),
    .port_rst_n (dfi_port_rst_n),
    .rst_n      (dfi_rst_n)
  );

  always_ff @(posedge cclk) begin
    channel_ready <= channel_rst_n & dfi_rst_n & stale_clear;
  end

  // The read path starts discarding owed beats only in the channel side's
  // reset, and then clears its count, so stale_clear falls only there
  logic channel_rst_n_before;
  logic stale_clear_before;

  always_ff @(posedge formal_clock) begin
    channel_rst_n_before <= channel_rst_n;
    stale_clear_before   <= stale_clear;
  end

  always_comb begin
    if (rst_n && channel_rst_n_before) begin
      assume (stale_clear || !stale_clear_before);
    end
  end

  bdc_sync u_ready_sync (
    .clk (fclk),
    .d   (channel_ready),
    .q   (channel_ready_at_fclk)
  );

  assign ch_ready = fclk_port_rst_n & fclk_rst_n & channel_ready_at_fclk;

  logic [CHANNELS-1:0] channel_up;

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      channel_up[0] <= 1'b0;
    end else begin
      channel_up[0] <= ch_ready;
    end
  end

  assign channel_up[CHANNELS-1:1] = {(CHANNELS - 1){rst_n}};

  // ---------------------------------------------------------------- reset length
  // Edges of each clock while the channel's raw reset is low, and edges of
  // each clock after the other side's reset has acted. The raw reset rises
  // only after every stage on both sides has been cleared, which the
  // specification's minimum length gives at the block's clock rates.
  logic       both_before      = 1'b0;
  logic [3:0] fclk_reset_edges = 4'd0;
  logic [3:0] cclk_reset_edges = 4'd0;
  logic [3:0] cclk_after_fclk  = 4'd0;
  logic [3:0] fclk_after_cclk  = 4'd0;
  logic [3:0] fclk_reset_edges_now;
  logic [3:0] cclk_reset_edges_now;
  logic [3:0] cclk_after_fclk_now;
  logic [3:0] fclk_after_cclk_now;
  logic       window;

  assign window = ~both_rst_n;

  function automatic logic [3:0] saturate(input logic [3:0] count, input logic step);
    return (step && (count != 4'd15)) ? count + 4'd1 : count;
  endfunction

  assign fclk_reset_edges_now = saturate(fclk_reset_edges, window & ~both_before & fclk_rises);
  assign cclk_reset_edges_now = saturate(cclk_reset_edges, window & ~both_before & cclk_rises);
  assign cclk_after_fclk_now  = saturate(cclk_after_fclk, window & ~both_before & cclk_rises & (fclk_reset_edges >= 4'd3));
  assign fclk_after_cclk_now  = saturate(fclk_after_cclk, window & ~both_before & fclk_rises & (cclk_reset_edges >= 4'd3));

  always_ff @(posedge formal_clock) begin
    both_before <= both_rst_n;
    if (!window) begin
      fclk_reset_edges <= '0;
      cclk_reset_edges <= '0;
      cclk_after_fclk  <= '0;
      fclk_after_cclk  <= '0;
    end else begin
      fclk_reset_edges <= fclk_reset_edges_now;
      cclk_reset_edges <= cclk_reset_edges_now;
      cclk_after_fclk  <= cclk_after_fclk_now;
      fclk_after_cclk  <= fclk_after_cclk_now;
    end
  end

  // A new reset of the channel starts once the last one has been released
  // through every stage on both sides.
  logic released;

  assign released = u_fclk_reset_sync.timed_stage2 & u_fclk_reset_sync.timed_stage1
                  & u_fclk_reset_sync.async_stage2 & u_fclk_reset_sync.async_stage1
                  & u_channel_reset_sync.timed_stage2 & u_channel_reset_sync.timed_stage1
                  & u_channel_reset_sync.async_stage2 & u_channel_reset_sync.async_stage1
                  & u_dfi_reset_sync.timed_stage2 & u_dfi_reset_sync.timed_stage1
                  & u_dfi_reset_sync.async_stage2 & u_dfi_reset_sync.async_stage1;

  logic released_before = 1'b0;

  always_ff @(posedge formal_clock) begin
    released_before <= released;
  end

  always_comb begin
    if (rst_n && !both_before && both_rst_n) begin
      assume ((fclk_reset_edges >= 4'd3) && (cclk_reset_edges >= 4'd3)
              && (cclk_after_fclk >= 4'd2) && (fclk_after_cclk >= 4'd2));
    end
    if (rst_n && both_before && !both_rst_n) begin
      assume (released_before);
    end
  end

  // ---------------------------------------------------------------- S0 claims and S1
  // The port closes for the cycle after each accepted write. A claim
  // reserves a command entry of its channel, as the lookup does.
  logic                      write_bubble;
  logic                      s0_valid;
  logic                      s0_claim;
  logic [CHANNELS-1:0]       free_ok;
  logic [CHANNELS-1:0]       credit_ok;
  logic [CHANNELS-1:0]       fetch_busy;
  logic [CHANNELS-1:0]       fill_last;
  logic [CHANNELS-1:0]       fill_done;
  logic [CHANNELS-1:0]       reserve;
  logic [CHANNELS-1:0]       take_credit;
  logic [CHANNELS-1:0]       fetch_start;

  logic                      s1_valid;
  logic                      s1_push;
  logic                      s1_read;
  logic                      s1_write;
  logic [1:0]                s1_kind;
  logic [1:0]                s1_channel;
  logic [LINE_W-1:0]         s1_line;

  assign s0_valid = s0_valid_in & ~write_bubble & rst_n;
  assign s0_claim = s0_valid & channel_up[s0_channel_in] & free_ok[s0_channel_in];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_claim
    assign reserve[c]     = s0_claim & (s0_channel_in == 2'(c));
    assign take_credit[c] = reserve[c] & s0_write_in;
    assign fetch_start[c] = reserve[c] & ~s0_write_in;
  end

  assign s1_kind = s1_write ? CMD_WRITE : CMD_FETCH;

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      write_bubble <= 1'b0;
      s1_valid     <= 1'b0;
      s1_push      <= 1'b0;
      s1_read      <= 1'b0;
    end else begin
      write_bubble <= s0_valid & s0_write_in;
      s1_valid     <= s0_valid;
      s1_push      <= s0_claim;
      s1_read      <= s0_valid & s0_read_in;
    end
    s1_write   <= s0_write_in;
    s1_channel <= s0_channel_in;
    s1_line    <= {s1_line_in[LINE_W-1:1], s0_line0_in};
  end

  // ---------------------------------------------------------------- reservations
  logic [CHANNELS-1:0][2:0]  cmd_space;
  logic                      engine_request;
  logic [1:0]                engine_channel;
  logic                      engine_grant;
  logic [CHANNELS-1:0]       cmd_push;
  logic [CHANNELS-1:0]       record_push;
  logic [2:0]                channel_space;

  assign cmd_space = {other_cmd_space, channel_space};

  bdc_cmd_reserve u_reserve (
    .clk            (fclk),
    .rst_n          (rst_n),
    .channel_up     (channel_up),
    .cmd_space      (cmd_space),
    .s1_take_credit (take_credit),
    .s1_reserve     (reserve),
    .s1_fetch_start (fetch_start),
    .engine_request (engine_request),
    .engine_channel (engine_channel),
    .engine_grant   (engine_grant),
    .push           (record_push),
    .update_return  ('0),
    .split_return   (1'b0),
    .split_channel  (2'd0),
    .split_count    (3'd0),
    .header_valid   (1'b0),
    .header_channel (2'd0),
    .header_count   (5'd0),
    .header_bypass  (1'b0),
    .fill_lines     ('0),
    .credit_ok      (credit_ok),
    .free_ok        (free_ok),
    .fetch_busy     (fetch_busy),
    .fill_last      (fill_last),
    .fill_done      (fill_done)
  );

  // ---------------------------------------------------------------- split engine
  logic                      record_valid;
  logic [1:0]                record_channel;
  logic [2:0]                record_kind;
  logic [ENTRY_W-1:0]        record_entry;
  logic                      record_split;
  logic                      s2_write_push;
  logic                      slot_free;
  logic                      engine_inject;
  logic                      engine_read;
  logic [1:0]                engine_kind;
  logic [ENTRY_W-1:0]        engine_entry;
  logic [LINE_W-1:0]         engine_line;
  logic [1:0]                engine_format;
  logic                      engine_starving;

  assign record_split = record_valid & (record_kind == RET_SPLIT);
  assign slot_free    = ~(s1_push | s1_read | s2_write_push);

  bdc_split_engine u_split_engine (
    .clk             (fclk),
    .rst_n           (rst_n),
    .raw_rst_n       (rst_n),
    .test_enable     (1'b0),
    .channel_up      (channel_up),
    .split_valid     (record_split),
    .split_channel   (record_channel),
    .split_entry     (record_entry),
    .reserve_request (engine_request),
    .reserve_channel (engine_channel),
    .reserve_grant   (engine_grant),
    .slot_free       (slot_free),
    .line_format     (line_format_in),
    .inject          (engine_inject),
    .inject_read     (engine_read),
    .inject_kind     (engine_kind),
    .inject_entry    (engine_entry),
    .inject_line     (engine_line),
    .inject_format   (engine_format),
    .starving        (engine_starving)
  );

  // ---------------------------------------------------------------- command path
  logic                      s2_valid;
  logic [7:0]                s2_id;
  logic [2:0]                s2_status;
  logic                      s2_line_valid;
  logic                      s2_push;
  logic                      s2_bank;
  logic [31:0]               s2_base;
  logic [1:0]                s2_format;
  logic [CMD_BEAT_W-1:0]     cmd_data;

  // The datapath root gate, with S3, S4 and the response register as the
  // decode and the L2 port hold them
  logic dp_clk;
  logic s3_valid;
  logic s4_valid;
  logic l2_rsp_valid;

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s4_valid     <= 1'b0;
      l2_rsp_valid <= 1'b0;
    end else begin
      s3_valid     <= s2_valid;
      s4_valid     <= s3_valid;
      l2_rsp_valid <= s4_valid;
    end
  end

  bdc_clock_gate u_datapath_gate (
    .clk         (fclk),
    .enable      (s1_valid | engine_inject | s2_valid | s2_push | s3_valid | s4_valid | l2_rsp_valid | ~rst_n),
    .test_enable (1'b0),
    .gclk        (dp_clk)
  );

  bdc_command_path u_command_path (
    .clk            (fclk),
    .dp_clk         (dp_clk),
    .rst_n          (rst_n),
    .raw_rst_n      (rst_n),
    .test_enable    (1'b0),
    .channel_up     (channel_up),
    .s1_valid       (s1_valid),
    .s1_id          (8'd0),
    .s1_status      (3'd0),
    .s1_line_valid  (1'b0),
    .s1_push        (s1_push),
    .s1_read        (s1_read),
    .s1_kind        (s1_kind),
    .s1_channel     (s1_channel),
    .s1_entry       (s1_entry_in),
    .s1_line        (s1_line),
    .s1_tag         (s1_tag_in),
    .s1_base        (s1_base_in),
    .s1_format      (s1_format_in),
    .s1_wdata       (s1_wdata_in),
    .s1_wmask       (s1_wmask_in),
    .engine_inject  (engine_inject),
    .engine_read    (engine_read),
    .engine_kind    (engine_kind),
    .engine_channel (engine_channel),
    .engine_entry   (engine_entry),
    .engine_line    (engine_line),
    .engine_tag     (engine_tag_in),
    .engine_base    (engine_base_in),
    .engine_format  (engine_format),
    .s2_valid       (s2_valid),
    .s2_id          (s2_id),
    .s2_status      (s2_status),
    .s2_line_valid  (s2_line_valid),
    .s2_push        (s2_push),
    .s2_bank        (s2_bank),
    .s2_base        (s2_base),
    .s2_format      (s2_format),
    .s2_slot        ('0),
    .cmd_push       (cmd_push),
    .record_push    (record_push),
    .cmd_data       (cmd_data),
    .s2_write_push  (s2_write_push)
  );

  // ---------------------------------------------------------------- bank arbiter and records
  logic [CHANNELS-1:0]              ret_valid;
  logic [CHANNELS-1:0][RET_W-1:0]   ret_data;
  logic [CHANNELS-1:0]              ret_pop;
  logic [1:0]                       bank_read;
  logic                             bubble;
  logic                             arbiter_busy;
  logic [1:0]                       write_valid;
  logic [1:0][1:0]                  write_channel;
  logic [1:0][ENTRY_W-1:0]          write_entry;
  logic [1:0][LINE_W-1:0]           write_line;
  logic [1:0][1:0]                  write_format;
  logic [1:0]                       write_update;
  logic [1:0][SLOT_BITS-1:0]        write_slot;
  logic [LINE_W-1:0]                record_line;
  logic [1:0]                       record_format;
  logic [HDR_ERROR_BIT:0]           record_payload;
  logic                             channel_ret_valid;
  logic [RET_W-1:0]                 channel_ret_data;

  assign ret_valid = {other_ret_valid, channel_ret_valid};
  for (genvar c = 1; c < CHANNELS; c++) begin : g_other
    assign ret_data[c] = {{(RET_W - RET_PAYLOAD_LO){1'b0}}, other_ret_fields[c]};
  end

  assign ret_data[0] = channel_ret_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank_read
    assign bank_read[b] = (s1_read & (s1_line[0] == 1'(b))) | (engine_read & (engine_line[0] == 1'(b)));
  end

  logic write_clk;

  bdc_clock_gate u_write_root_gate (
    .clk         (fclk),
    .enable      ((|ret_valid) | ~rst_n),
    .test_enable (1'b0),
    .gclk        (write_clk)
  );

  bdc_bank_arbiter u_arbiter (
    .clk             (fclk),
    .store_clk       (write_clk),
    .rst_n           (rst_n),
    .raw_rst_n       (rst_n),
    .test_enable     (1'b0),
    .channel_up      (channel_up),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_pop         (ret_pop),
    .bank_busy       (bank_read),
    .engine_starving (engine_starving),
    .bubble          (bubble),
    .busy            (arbiter_busy),
    .write_valid     (write_valid),
    .write_channel   (write_channel),
    .write_entry     (write_entry),
    .write_line      (write_line),
    .write_format    (write_format),
    .write_update    (write_update),
    .write_slot      (write_slot),
    .record_valid    (record_valid),
    .record_channel  (record_channel),
    .record_kind     (record_kind),
    .record_entry    (record_entry),
    .record_line     (record_line),
    .record_format   (record_format),
    .record_payload  (record_payload)
  );

  // ---------------------------------------------------------------- channel 0: root gates
  // As in the partition: the FIFO words behind fclk's gate, the split
  // queue and the return FIFO words behind the channel clock's
  logic fifo_clk;
  logic datapath_clk;
  logic ret_stored;
  logic datapath_enable;

  bdc_clock_gate u_fclk_root_gate (
    .clk         (fclk),
    .enable      (cmd_push[0] | ret_stored | ~fclk_rst_n),
    .test_enable (1'b0),
    .gclk        (fifo_clk)
  );

  bdc_clock_gate u_root_gate (
    .clk         (cclk),
    .enable      (datapath_enable | ~channel_rst_n | ~dfi_rst_n),
    .test_enable (1'b0),
    .gclk        (datapath_clk)
  );

  // ---------------------------------------------------------------- channel 0: command FIFO and dispatcher
  logic             fifo_valid;
  logic [CMD_W-1:0] fifo_data;
  logic             fifo_pop;
  logic             dispatch_fetch;
  logic             write_valid_0;
  logic             write_taken;
  logic             reencoder_busy;
  logic             split_end;
  logic             split_busy;

  bdc_cmd_fifo u_cmd_fifo (
    .wr_clk      (fclk),
    .store_clk   (fifo_clk),
    .wr_rst_n    (fclk_rst_n),
    .raw_rst_n   (both_rst_n),
    .test_enable (1'b0),
    .push        (cmd_push[0] & fclk_port_rst_n),
    .push_data   (cmd_data),
    .space       (channel_space),
    .rd_clk      (cclk),
    .rd_rst_n    (channel_rst_n),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .pop         (fifo_pop)
  );

  bdc_dispatcher u_dispatcher (
    .fifo_valid     (fifo_valid),
    .fifo_kind      (fifo_data[CMD_KIND_LO +: 2]),
    .fifo_pop       (fifo_pop),
    .fetch_start    (dispatch_fetch),
    .fill_busy      (fill_busy),
    .write_valid    (write_valid_0),
    .write_taken    (write_taken),
    .reencoder_busy (reencoder_busy),
    .split_end      (split_end),
    .split_busy     (split_busy)
  );

  // ---------------------------------------------------------------- channel 0: re-encoder
  // Up to three writes in flight, taken from the FIFO head while the
  // dispatcher offers one and leaving in order. Busy is high while one is
  // in flight and whenever else the input says. The result fields are free.
  logic [1:0] reencoder_count;
  logic       result_valid;
  logic       result_ready;

  assign write_taken    = write_valid_0 & reencoder_take_in & (reencoder_count != 2'd3);
  assign reencoder_busy = (reencoder_count != 2'd0) | reencoder_busy_in;
  assign result_valid   = (reencoder_count != 2'd0) & reencoder_out_in;

  always_ff @(posedge cclk) begin
    if (!channel_rst_n) begin
      reencoder_count <= '0;
    end else begin
      reencoder_count <= reencoder_count + {1'b0, write_taken} - {1'b0, result_ready};
    end
  end

  // ---------------------------------------------------------------- channel 0: split queue and issue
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
  logic                  fill_grant;
  logic [RET_W-1:0]      fill_ret_data;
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

  // A fill writes only its header and lines
  assign fill_ret_data = {{(RET_W - RET_PAYLOAD_LO){1'b0}}, fill_ret_fields, fill_ret_line ? RET_FILL_LINE : RET_FILL_HEADER};

  assign datapath_enable = fifo_valid | reencoder_busy | fill_busy | split_busy | dfi_write_busy | dfi_read_busy;

  bdc_split_queue u_split_queue (
    .clk               (datapath_clk),
    .rst_n             (channel_rst_n),
    .raw_rst_n         (both_rst_n),
    .test_enable       (1'b0),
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

  // ---------------------------------------------------------------- channel 0: return FIFO
  bdc_ret_fifo u_ret_fifo (
    .wr_clk         (cclk),
    .store_clk      (datapath_clk),
    .wr_rst_n       (channel_rst_n),
    .raw_rst_n      (both_rst_n),
    .test_enable    (1'b0),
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
    .rd_valid       (channel_ret_valid),
    .rd_data        (channel_ret_data),
    .pop            (ret_pop[0])
  );

  // ---------------------------------------------------------------- environment
  // A read beat writes only into a reserved entry and arrives only while
  // the read path is owed beats, and the scheduler queues hold four
  // entries each.
  always_comb begin
    assume (!fill_ret_write || (u_ret_fifo.reserved != 4'd0));
    assume (!fill_ret_write || dfi_read_busy);
    assume (cmd_free <= 3'd4);
    assume (beat_free <= 3'd4);
    for (int c = 1; c < CHANNELS; c++) begin
      assume (other_cmd_space[c] <= 3'd4);
    end
  end

  // ---------------------------------------------------------------- Gray codes
  function automatic logic [2:0] binary3(input logic [2:0] code);
    binary3[2] = code[2];
    binary3[1] = code[2] ^ code[1];
    binary3[0] = code[2] ^ code[1] ^ code[0];
  endfunction

  function automatic logic [3:0] binary4(input logic [3:0] code);
    for (int b = 0; b < 4; b++) begin
      binary4[b] = ^(code >> b);
    end
  endfunction

  // ---------------------------------------------------------------- command FIFO state
  // Pointer distances are taken from the write pointer or to the read
  // pointer, so that every comparison stays within one turn.
  logic [2:0] cmd_write_ptr;
  logic [2:0] cmd_read_ptr;
  logic [2:0] cmd_used;
  logic [2:0] cmd_write_seen1;
  logic [2:0] cmd_write_seen2;
  logic [2:0] cmd_read_seen1;
  logic [2:0] cmd_read_seen2;
  logic       cmd_second;

  assign cmd_write_ptr   = u_cmd_fifo.write_ptr;
  assign cmd_read_ptr    = u_cmd_fifo.read_ptr;
  assign cmd_used        = cmd_write_ptr - cmd_read_ptr;
  assign cmd_write_seen1 = binary3(u_cmd_fifo.u_write_sync.stage1);
  assign cmd_write_seen2 = binary3(u_cmd_fifo.write_gray_at_rd);
  assign cmd_read_seen1  = binary3(u_cmd_fifo.u_read_sync.stage1);
  assign cmd_read_seen2  = binary3(u_cmd_fifo.read_gray_at_wr);
  assign cmd_second      = u_cmd_fifo.second;

  // ---------------------------------------------------------------- return FIFO state
  logic [3:0] ret_write_ptr;
  logic [3:0] ret_read_ptr;
  logic [3:0] ret_used;
  logic [3:0] ret_write_seen1;
  logic [3:0] ret_write_seen2;
  logic [3:0] ret_read_seen1;
  logic [3:0] ret_read_seen2;

  assign ret_write_ptr   = u_ret_fifo.write_ptr;
  assign ret_read_ptr    = binary4(u_ret_fifo.read_gray);
  assign ret_used        = ret_write_ptr - ret_read_ptr;
  assign ret_write_seen1 = binary4(u_ret_fifo.u_write_sync.stage1);
  assign ret_write_seen2 = binary4(u_ret_fifo.write_gray_at_rd);
  assign ret_read_seen1  = binary4(u_ret_fifo.u_read_sync.stage1);
  assign ret_read_seen2  = binary4(u_ret_fifo.read_gray_at_wr);

  // ---------------------------------------------------------------- split records on their way
  // A token is a SPLIT of channel 0 not yet answered by its SPLIT_END: in
  // the return FIFO, its output register, the record stage, the engine's
  // request or current split, S2, the command register or the command FIFO.
  // Each must name the split queue's active group.
  //
  // In a reset window no record crosses to the top and no command reaches
  // the partition, so the return FIFO's tokens are no longer counted. The
  // command FIFO's entries are counted up to the write pointer that the
  // window found until either side has been cleared. The entries load only
  // on a push, so they keep the records pushed before the window, and the
  // channel side may read them for an edge or two after the fclk side has
  // been cleared.
  logic       command_counted;
  logic [2:0] cmd_write_ptr_kept;
  logic [2:0] cmd_limit;
  logic [2:0] cmd_counted;

  // A push can still complete at an fclk edge in the step that the raw
  // reset falls, but at no counted edge
  logic window_writes_closed;

  assign window_writes_closed = window & (fclk_reset_edges_now != 4'd0);

  always_ff @(posedge formal_clock) begin
    if (!window_writes_closed) begin
      cmd_write_ptr_kept <= cmd_write_ptr;
    end
  end

  assign command_counted = ~(window & ((fclk_reset_edges_now >= 4'd3) | (cclk_reset_edges_now >= 4'd3)));
  assign cmd_limit       = window_writes_closed ? cmd_write_ptr_kept : cmd_write_ptr;
  assign cmd_counted     = cmd_limit - cmd_read_ptr;

  logic [ENTRY_W-1:0] active_entry;
  logic [3:0]         return_fifo_tokens;
  logic               head_token;
  logic               record_token;
  logic               request_token;
  logic               engine_token;
  logic               s2_token;
  logic               command_token;
  logic [2:0]         command_fifo_tokens;
  logic [4:0]         tokens;
  logic               entries_match;

  assign active_entry  = u_split_queue.active_entry;
  assign head_token    = !window && u_ret_fifo.head_valid && (u_ret_fifo.head_data[RET_KIND_LO +: 3] == RET_SPLIT);
  assign record_token  = u_arbiter.record_q && (record_kind == RET_SPLIT) && (record_channel == 2'd0);
  assign request_token = u_split_engine.request[0];
  assign engine_token  = u_split_engine.active && (engine_channel == 2'd0);
  assign s2_token      = s2_push && (u_command_path.s2_kind == CMD_SPLIT_END) && (u_command_path.s2_channel == 2'd0);
  assign command_token = u_command_path.push_q[0] && !u_command_path.second_q[0]
                         && (cmd_data[CMD_KIND_LO +: 2] == CMD_SPLIT_END);

  always_comb begin
    logic [2:0] index3;
    logic [1:0] index2;
    return_fifo_tokens  = '0;
    command_fifo_tokens = '0;
    entries_match       = 1'b1;

    for (int i = 0; i < RET_DEPTH; i++) begin
      index3 = ret_read_ptr[2:0] + 3'(i);
      if (!window && (4'(i) < ret_used) && (u_ret_fifo.storage[index3][RET_KIND_LO +: 3] == RET_SPLIT)) begin
        return_fifo_tokens = return_fifo_tokens + 4'd1;
        if (u_ret_fifo.storage[index3][RET_ENTRY_LO +: ENTRY_W] != active_entry) entries_match = 1'b0;
      end
    end

    for (int i = 0; i < CMD_DEPTH; i++) begin
      index2 = cmd_read_ptr[1:0] + 2'(i);
      if (command_counted && (3'(i) < cmd_counted) && (u_cmd_fifo.storage[index2][CMD_KIND_LO +: 2] == CMD_SPLIT_END)) begin
        command_fifo_tokens = command_fifo_tokens + 3'd1;
        if (u_cmd_fifo.storage[index2][CMD_ENTRY_LO +: ENTRY_W] != active_entry) entries_match = 1'b0;
      end
    end

    if (head_token && (u_ret_fifo.head_data[RET_ENTRY_LO +: ENTRY_W] != active_entry)) entries_match = 1'b0;
    if (record_token && (record_entry != active_entry)) entries_match = 1'b0;
    if (request_token && (u_split_engine.request_entry[0] != active_entry)) entries_match = 1'b0;
    if (engine_token && (engine_entry != active_entry)) entries_match = 1'b0;
    if (s2_token && (u_command_path.s2_entry != active_entry)) entries_match = 1'b0;
    if (command_token && (cmd_data[CMD_ENTRY_LO +: ENTRY_W] != active_entry)) entries_match = 1'b0;
  end

  assign tokens = {1'b0, return_fifo_tokens} + {2'b00, command_fifo_tokens}
                + 5'(head_token) + 5'(record_token) + 5'(request_token)
                + 5'(engine_token) + 5'(s2_token) + 5'(command_token);

  // Reservations of channel 0 not yet pushed
  logic [2:0] claims_on_way;

  assign claims_on_way = 3'(s1_push && (s1_channel == 2'd0))
                       + 3'(s2_push && (u_command_path.s2_channel == 2'd0))
                       + 3'(u_command_path.push_q[0] && !u_command_path.second_q[0])
                       + 3'(u_split_engine.active && u_split_engine.reserved && (engine_channel == 2'd0));

  // ---------------------------------------------------------------- properties
  // The split queue's state encoding: ST_IDLE is 0.
  logic queue_idle;

  assign queue_idle = (u_split_queue.state == 2'd0);

  // ---------------------------------------------------------------- reach
  // Reach runs fail here once the model has taken a split through every
  // step: SPLIT, sixteen WRITEBACK records and SPLIT_END through both
  // FIFOs, the drain, SPLIT_DONE, and then the SPLIT of a group queued
  // behind it. A proof on a model that never gets there would be empty.
`ifdef REACH_WINDOW
  // Window runs fail here if a SPLIT_END that no push carried stands at the
  // head while the channel side still acts, as it does when the entries
  // load the command bus in the fclk side's reset.
  logic split_end_pushed = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (cmd_push[0] && !u_command_path.second_q[0] && (cmd_data[CMD_KIND_LO +: 2] == CMD_SPLIT_END)) begin
      split_end_pushed <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      reloaded_split_end: assert (!(channel_rst_n && fifo_valid && (fifo_data[CMD_KIND_LO +: 2] == CMD_SPLIT_END)
                                    && !split_end_pushed));
    end
  end
`endif

`ifdef REACH
  // the channel stays out of reset after the start, which shortens the search
  always_comb begin
    if (rst_n) begin
      assume (channel_reset_n);
    end
  end

  always_comb begin
    if (checking) begin
      queued_split_sent: assert (!(split_grant && (u_split_queue.state == 2'd3) && (u_split_queue.count != 3'd0)));
    end
  end
`endif

  always_comb begin
    if (checking) begin
      // the result: a SPLIT_END at the FIFO head finds the split queue idle
      // (while the channel side is in reset, its units take no command; in
      // a reset window whose fclk side has been cleared the entries are no
      // longer counted as tokens)
      no_split_end_at_drain: assert (!channel_rst_n || !(fifo_valid && (fifo_data[CMD_KIND_LO +: 2] == CMD_SPLIT_END))
                                     || !split_busy || (window && (fclk_reset_edges_now >= 4'd3)));

      // the split queue's own checks, restated
      split_end_of_active_group: assert (!(both_rst_n && channel_rst_n) || !split_end
                                         || (split_active && (fifo_data[CMD_ENTRY_LO +: ENTRY_W] == active_entry)));
      insert_while_idle: assert (!(both_rst_n && channel_rst_n) || !insert || queue_idle);

      // the FIFOs' own checks, restated
      cmd_push_with_room: assert (!(both_rst_n && fclk_rst_n) || !(cmd_push[0] && fclk_port_rst_n)
                                  || ((cmd_write_ptr - cmd_read_seen2) != 3'd4));
      cmd_second_beat: assert (!(both_rst_n && fclk_rst_n) || !cmd_second || (cmd_push[0] && fclk_port_rst_n));
      ret_write_with_room: assert (!(both_rst_n && channel_rst_n) || !ret_write || (u_ret_fifo.used != 4'd8));

      // the command path's own checks, restated
      one_beat_a_cycle: assert ((u_command_path.push_q & (u_command_path.push_q - 4'd1)) == '0);
      no_push_behind_write: assert (!s2_write_push || !s1_push);
      no_push_beside_second_beat: assert (!(u_command_path.first_write_q && |(u_command_path.push_q & ~u_command_path.second_q))
                                          || !s2_push);

      // split tokens
      one_token: assert (tokens <= 5'd1);
      token_names_idle_queue: assert (!command_counted || (tokens == 5'd0) || (split_active && queue_idle));
      token_entries: assert (!command_counted || entries_match);
      drain_of_active_group: assert (!command_counted || (u_split_queue.state == 2'd0) || (split_active == (u_split_queue.state != 2'd3)));
      writes_only_while_idle: assert ((reencoder_count == 2'd0) || queue_idle);

      // command FIFO pointers and space
      cmd_gray: assert ((u_cmd_fifo.write_gray == (cmd_write_ptr ^ (cmd_write_ptr >> 1)))
                        && (u_cmd_fifo.write_ptr_ahead == cmd_write_ptr + 3'd1)
                        && (u_cmd_fifo.write_gray_ahead == ((cmd_write_ptr + 3'd1) ^ ((cmd_write_ptr + 3'd1) >> 1)))
                        && (u_cmd_fifo.read_gray == (cmd_read_ptr ^ (cmd_read_ptr >> 1))));
      cmd_occupancy: assert (window || (({1'b0, cmd_used} + {3'd0, cmd_second}) <= 4'd4));
      cmd_write_seen: assert (window || (((cmd_write_seen2 - cmd_read_ptr) <= (cmd_write_seen1 - cmd_read_ptr))
                                         && ((cmd_write_seen1 - cmd_read_ptr) <= cmd_used)));
      cmd_read_seen: assert (window || (((cmd_write_ptr - cmd_read_seen2) <= 3'd4)
                                        && ((cmd_write_ptr - cmd_read_seen1) <= (cmd_write_ptr - cmd_read_seen2))
                                        && (cmd_used <= (cmd_write_ptr - cmd_read_seen1))));
      cmd_space_bound: assert (window
                               || (({1'b0, channel_space} + {1'b0, cmd_write_ptr - cmd_read_seen2} + {3'd0, cmd_second}) <= 4'd4));

      // in a window, the channel side reads only entries the window found
      window_write_frozen: assert (!window_writes_closed || (fclk_reset_edges_now >= 4'd3)
                                   || (cmd_write_ptr == cmd_write_ptr_kept));
      window_entries: assert (!command_counted || (cmd_counted <= 3'd4));
      window_write_seen: assert (!(window && command_counted)
                                 || ((cclk_after_fclk_now == 4'd0)
                                     && ((cmd_write_seen2 - cmd_read_ptr) <= (cmd_write_seen1 - cmd_read_ptr))
                                     && ((cmd_write_seen1 - cmd_read_ptr) <= cmd_counted))
                                 || ((cclk_after_fclk_now == 4'd1) && ((cmd_write_seen2 - cmd_read_ptr) <= cmd_counted))
                                 || (cclk_after_fclk_now >= 4'd2));
      window_channel_side: assert (!(window && channel_rst_n) || (cclk_reset_edges_now <= 4'd1));
      cmd_reserved_bound: assert (window || (u_reserve.reserved[0] <= channel_space));
      cmd_reserved_count: assert (u_reserve.reserved[0] == claims_on_way);
      cmd_partial_write: assert (!cmd_second || (u_cmd_fifo.storage[cmd_write_ptr[1:0]][CMD_KIND_LO +: 2] == CMD_WRITE));
      cmd_second_pending: assert (window || cmd_second == (u_command_path.push_q[0] && u_command_path.second_q[0]));
      second_with_push: assert ((u_command_path.second_q & ~u_command_path.push_q) == '0);
      first_write_kind: assert (!(|(u_command_path.push_q & ~u_command_path.second_q))
                                || (u_command_path.first_write_q == (cmd_data[CMD_KIND_LO +: 2] == CMD_WRITE)));
      push_is_valid: assert (!(s1_push || s1_read) || s1_valid);
      write_then_bubble: assert (!(s1_push && (s1_kind == CMD_WRITE)) || write_bubble);
      engine_reserved_active: assert (!u_split_engine.reserved || u_split_engine.active);

      // return FIFO pointers and space
      ret_gray: assert (u_ret_fifo.write_gray == (ret_write_ptr ^ (ret_write_ptr >> 1)));
      ret_occupancy: assert (window || (ret_used <= 4'd8));
      ret_write_seen: assert (window || (((ret_write_seen2 - ret_read_ptr) <= (ret_write_seen1 - ret_read_ptr))
                                         && ((ret_write_seen1 - ret_read_ptr) <= ret_used)));
      ret_read_seen: assert (window || (((ret_write_ptr - ret_read_seen2) <= 4'd8)
                                        && ((ret_write_ptr - ret_read_seen1) <= (ret_write_ptr - ret_read_seen2))
                                        && (ret_used <= (ret_write_ptr - ret_read_seen1))));
      ret_space_bound: assert (window
                               || (({2'b00, ret_free} + {2'b00, u_ret_fifo.reserved} + {2'b00, ret_write_ptr - ret_read_seen2}) <= 6'd8));

      // outside a window, each reset synchronizer only shifts in its release
      release_order: assert (window
                             || ((!u_fclk_reset_sync.timed_stage2 || u_fclk_reset_sync.timed_stage1)
                                 && (!u_fclk_reset_sync.timed_stage1 || u_fclk_reset_sync.async_stage2)
                                 && (!u_fclk_reset_sync.async_stage2 || u_fclk_reset_sync.async_stage1)
                                 && (!u_channel_reset_sync.timed_stage2 || u_channel_reset_sync.timed_stage1)
                                 && (!u_channel_reset_sync.timed_stage1 || u_channel_reset_sync.async_stage2)
                                 && (!u_channel_reset_sync.async_stage2 || u_channel_reset_sync.async_stage1)
                                 && (!u_dfi_reset_sync.timed_stage2 || u_dfi_reset_sync.timed_stage1)
                                 && (!u_dfi_reset_sync.timed_stage1 || u_dfi_reset_sync.async_stage2)
                                 && (!u_dfi_reset_sync.async_stage2 || u_dfi_reset_sync.async_stage1)));

      // after a window, a side still held in reset keeps its cleared state
      release_fclk_side: assert (window || fclk_rst_n
                                 || ((cmd_write_ptr == 3'd0) && (u_cmd_fifo.write_ptr_ahead == 3'd1) && !cmd_second
                                     && (channel_space == 3'd0) && (cmd_read_ptr == 3'd0)
                                     && (cmd_write_seen1 == 3'd0) && (cmd_write_seen2 == 3'd0)
                                     && (cmd_read_seen1 == 3'd0) && (cmd_read_seen2 == 3'd0)
                                     && (u_ret_fifo.read_gray == 4'd0) && !u_ret_fifo.head_valid
                                     && (ret_read_seen1 == 4'd0) && (ret_read_seen2 == 4'd0)
                                     && queue_idle && !split_active && (u_split_queue.count == 3'd0)
                                     && (reencoder_count == 2'd0)));
      release_cclk_side: assert (window || channel_rst_n
                                 || ((cmd_read_ptr == 3'd0) && (ret_write_ptr == 4'd0) && (u_ret_fifo.reserved == 4'd0)
                                     && (ret_free == 4'd0) && queue_idle && !split_active
                                     && (u_split_queue.count == 3'd0) && (reencoder_count == 2'd0)
                                     && (cmd_write_ptr == 3'd0) && !cmd_second
                                     && (cmd_write_seen1 == 3'd0) && (cmd_write_seen2 == 3'd0)
                                     && (cmd_read_seen1 == 3'd0) && (cmd_read_seen2 == 3'd0)
                                     && (u_ret_fifo.read_gray == 4'd0) && !u_ret_fifo.head_valid
                                     && (ret_write_seen1 == 4'd0) && (ret_write_seen2 == 4'd0)
                                     && (ret_read_seen1 == 4'd0) && (ret_read_seen2 == 4'd0)));

      // outside a window, the channel's readiness only rises
      ready_chain: assert (window
                           || ((!u_ready_sync.stage2 || u_ready_sync.stage1) && (!u_ready_sync.stage1 || channel_ready)
                               && (!channel_ready || (stale_clear && channel_rst_n && dfi_rst_n))
                               && (!channel_up[0] || u_ready_sync.stage2)));

      // the channel is up only with both sides out of reset
      ready_needs_channel: assert (window
                                   || ((!channel_ready || channel_rst_n) && (!u_ready_sync.stage1 || channel_rst_n)
                                       && (!u_ready_sync.stage2 || channel_rst_n)
                                       && (!channel_up[0] || (fclk_rst_n && fclk_port_rst_n && channel_rst_n))));
    end
  end

  // The reset window's facts hold from the start, the start-up reset being
  // a window too
  always_comb begin
      // the window's edge counts
      counts_start_clear: assert (!both_before || ((fclk_reset_edges == 4'd0) && (cclk_reset_edges == 4'd0)
                                                   && (cclk_after_fclk == 4'd0) && (fclk_after_cclk == 4'd0)));
      counts_in_order: assert ((cclk_after_fclk <= cclk_reset_edges) && (fclk_after_cclk <= fclk_reset_edges)
                               && ((cclk_after_fclk == 4'd0) || (fclk_reset_edges >= 4'd3))
                               && ((fclk_after_cclk == 4'd0) || (cclk_reset_edges >= 4'd3)));

      // the start-up window's counts, with both clocks toggling in every step
      start_counts: assert (rst_n
                            || ((fclk_reset_edges == {1'b0, steps[3:1]}) && (cclk_reset_edges == {1'b0, steps[3:1]})
                                && (cclk_after_fclk == ((steps >= 4'd6) ? {1'b0, 3'(steps[3:1] - 3'd3)} : 4'd0))
                                && (fclk_after_cclk == ((steps >= 4'd6) ? {1'b0, 3'(steps[3:1] - 3'd3)} : 4'd0))));

      // a later window starts with every synchronizer stage released, so
      // its first two edges shift the reset into the timed stages
      window_start_fclk: assert (!(rst_n && window)
                                 || ((fclk_reset_edges_now != 4'd0) || (u_fclk_reset_sync.timed_stage1 && u_fclk_reset_sync.timed_stage2))
                                    && ((fclk_reset_edges_now != 4'd1) || (!u_fclk_reset_sync.timed_stage1 && u_fclk_reset_sync.timed_stage2)));
      window_start_cclk: assert (!(rst_n && window)
                                 || ((cclk_reset_edges_now != 4'd0)
                                     || (u_channel_reset_sync.timed_stage1 && u_channel_reset_sync.timed_stage2
                                         && u_dfi_reset_sync.timed_stage1 && u_dfi_reset_sync.timed_stage2))
                                    && ((cclk_reset_edges_now != 4'd1)
                                     || (!u_channel_reset_sync.timed_stage1 && u_channel_reset_sync.timed_stage2
                                         && !u_dfi_reset_sync.timed_stage1 && u_dfi_reset_sync.timed_stage2)));

      // the channel's reset window, edge by edge
      reset_channel_down: assert (!(window && (fclk_reset_edges_now >= 4'd1)) || !channel_up[0]);
      reset_fclk_stages: assert (!(window && (fclk_reset_edges_now >= 4'd2))
                                 || (!u_fclk_reset_sync.timed_stage1 && !u_fclk_reset_sync.timed_stage2));
      reset_cclk_stages: assert (!(window && (cclk_reset_edges_now >= 4'd2))
                                 || (!u_channel_reset_sync.timed_stage1 && !u_channel_reset_sync.timed_stage2
                                     && !u_dfi_reset_sync.timed_stage1 && !u_dfi_reset_sync.timed_stage2));
      reset_top_clear: assert (!(window && (fclk_reset_edges_now >= 4'd2))
                               || ((u_reserve.reserved[0] == 3'd0) && !u_split_engine.request[0]
                                   && !(u_split_engine.active && (engine_channel == 2'd0))
                                   && !(s1_push && (s1_channel == 2'd0))
                                   && !(s2_push && (u_command_path.s2_channel == 2'd0))
                                   && !u_command_path.push_q[0] && !u_command_path.second_q[0]
                                   && !(u_arbiter.record_q && (record_channel == 2'd0))));
      reset_fclk_side: assert (!(window && (fclk_reset_edges_now >= 4'd3))
                               || ((cmd_write_ptr == 3'd0) && (u_cmd_fifo.write_ptr_ahead == 3'd1) && !cmd_second
                                   && (channel_space == 3'd0) && (u_ret_fifo.read_gray == 4'd0)
                                   && !u_ret_fifo.head_valid));
      reset_cclk_side: assert (!(window && (cclk_reset_edges_now >= 4'd3))
                               || ((cmd_read_ptr == 3'd0) && (ret_write_ptr == 4'd0) && (u_ret_fifo.reserved == 4'd0)
                                   && (ret_free == 4'd0) && queue_idle && !split_active
                                   && (u_split_queue.count == 3'd0) && (reencoder_count == 2'd0) && !channel_ready));
      reset_first_seen_at_cclk: assert (!(window && (cclk_after_fclk_now >= 4'd1))
                                        || ((u_cmd_fifo.u_write_sync.stage1 == 3'd0) && (u_ret_fifo.u_read_sync.stage1 == 4'd0)));
      reset_first_seen_at_fclk: assert (!(window && (fclk_after_cclk_now >= 4'd1))
                                        || ((u_cmd_fifo.u_read_sync.stage1 == 3'd0) && (u_ret_fifo.u_write_sync.stage1 == 4'd0)
                                            && !u_ready_sync.stage1));
      reset_seen_at_cclk: assert (!(window && (cclk_after_fclk_now >= 4'd2))
                                  || ((u_cmd_fifo.u_write_sync.stage1 == 3'd0) && (u_cmd_fifo.write_gray_at_rd == 3'd0)
                                      && (u_ret_fifo.u_read_sync.stage1 == 4'd0) && (u_ret_fifo.read_gray_at_wr == 4'd0)));
      reset_seen_at_fclk: assert (!(window && (fclk_after_cclk_now >= 4'd2))
                                  || ((u_cmd_fifo.u_read_sync.stage1 == 3'd0) && (u_cmd_fifo.read_gray_at_wr == 3'd0)
                                      && (u_ret_fifo.u_write_sync.stage1 == 4'd0) && (u_ret_fifo.write_gray_at_rd == 4'd0)
                                      && !u_ready_sync.stage1 && !u_ready_sync.stage2));

  end

endmodule
