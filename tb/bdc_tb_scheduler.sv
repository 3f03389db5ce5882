// ============================================================================
// bdc_tb_scheduler.sv
// Channel scheduler, DFI checks and HBM image keeping
// ============================================================================

// Inputs are driven and outputs sampled at the falling edge of the channel
// clock that the bench has selected, so the block sees stable values at the
// rising edge. "Edge m" below is the rising edge after the falling edge m.

module bdc_tb_scheduler #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         m_rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_op,
  input  logic [33:0]  cmd_addr,
  output logic         rddata_valid,
  output logic [255:0] rddata,
  output logic         wrdata_req,
  input  logic         wrdata_en,
  input  logic [255:0] wrdata,
  input  logic [31:0]  wrdata_mask
);

  import bdc_tb_pkg::*;

  localparam int W_SLOT         = 0;
  localparam int W_HEADER       = 1;
  localparam int W_SPLIT_HEADER = 2;
  localparam int W_LINE_LOW     = 3;
  localparam int W_LINE_HIGH    = 4;
  localparam int W_UNKNOWN      = 5;

  typedef struct {
    bit          header;
    tag_t        tag;
    bit   [3:0]  line;
    longint      due;
    int unsigned writes_before;
    int unsigned fill_id;
  } beat_t;

  typedef struct {
    int          kind;
    bit   [2:0]  op;
    tag_t        tag;
    bit   [3:0]  line;
    slot_t       expected;
    bit   [1:0]  format;
    longint      accepted;
    bit          last_old;
  } wbeat_t;

  beat_t       beats[$];
  wbeat_t      wbeats[$];
  wbeat_t      requested[$];
  bit          req_history[4];
  bit          req_expected[4];
  longint      cycle;
  int unsigned write_beats_accepted;
  int unsigned write_beats_captured;
  bit          last_valid;
  bit   [2:0]  last_op;
  bit   [33:0] last_addr;
  int unsigned last_epoch;

  initial begin
    beats.delete();
    wbeats.delete();
    requested.delete();
    req_history          = '{0, 0, 0, 0};
    req_expected         = '{0, 0, 0, 0};
    cycle                = 0;
    write_beats_accepted = 0;
    write_beats_captured = 0;
    last_valid           = 1'b0;
    last_op              = '0;
    last_addr            = '0;
    last_epoch           = 0;
    cmd_ready    = 1'b0;
    rddata_valid = 1'b0;
    rddata       = '0;
    wrdata_req   = 1'b0;
  end

  // ---------------------------------------------------------------- write matching
  // The first write whose header is not yet issued is the one the partition
  // works on. Writes left over from before a fabric reset may be skipped.
  // A left-over write whose slot has not been written cannot own a header,
  // since a line's slot comes ahead of its header, so a later write of the
  // same group may own it.
  function automatic int next_write(tag_t tag, bit [3:0] line, bit header_op);
    int index;
    index = 0;
    while (index < pending_writes[CHANNEL].size()) begin
      write_t write;
      bit     slot_owed;
      write = pending_writes[CHANNEL][index];
      if (write.header_issued) begin
        index++;
        continue;
      end
      slot_owed = header_op && write.optional && !write.slot_done && write.format != FMT_ZERO;
      if (write.tag == tag && (header_op || write.line == line) && !slot_owed) return index;
      if (!write.optional) return -1;
      pending_writes[CHANNEL].delete(index);
    end
    return -1;
  endfunction

  function automatic int split_head(tag_t tag);
    while (split_queue[CHANNEL].size() > 0) begin
      if (split_queue[CHANNEL][0].tag == tag) return 0;
      if (!split_queue[CHANNEL][0].optional) return -1;
      drop_split_writes(split_queue[CHANNEL][0].tag);
      void'(split_queue[CHANNEL].pop_front());
    end
    return -1;
  endfunction

  function automatic void drop_split_writes(tag_t tag);
    int index;
    index = 0;
    while (index < split_writes[CHANNEL].size()) begin
      if (split_writes[CHANNEL][index].tag == tag) split_writes[CHANNEL].delete(index);
      else                                          index++;
    end
  endfunction

  function automatic int first_split_write(tag_t tag);
    foreach (split_writes[CHANNEL][i]) if (split_writes[CHANNEL][i].tag == tag) return i;
    return -1;
  endfunction

  // ---------------------------------------------------------------- command acceptance
  function automatic void push_wbeat(int kind, bit [2:0] op, tag_t tag, bit [3:0] line, slot_t expected, bit [1:0] format);
    wbeat_t beat;
    beat.kind     = kind;
    beat.op       = op;
    beat.tag      = tag;
    beat.line     = line;
    beat.expected = expected;
    beat.format   = format;
    beat.accepted = cycle;
    beat.last_old = 1'b0;
    wbeats.push_back(beat);
    write_beats_accepted++;
  endfunction

  function automatic void push_read(bit header, tag_t tag, bit [3:0] line);
    beat_t beat;
    beat.header        = header;
    beat.tag           = tag;
    beat.line          = line;
    beat.due           = cycle + longint'(rrange(latency_min[CHANNEL], latency_max[CHANNEL]));
    beat.writes_before = write_beats_accepted;
    beat.fill_id       = fill[CHANNEL].id;
    beats.push_back(beat);
  endfunction

  function automatic void accept_command(bit [2:0] op, bit [33:0] addr);
    tag_t     tag;
    bit [3:0] line;
    string    where;
    tag   = addr[33:4];
    line  = addr[3:0];
    where = $sformatf("channel %0d %s %08h.%0d", CHANNEL, op_name(op), tag, line);
    if (trace_on) $display("T %0d DFI %0d %s %08h %0d", fclk_cycle, CHANNEL, op_name(op), tag, line);
    if (tag[1:0] != 2'(CHANNEL)) fail($sformatf("%s: group of another channel", where));
    case (op)
      OP_FETCH_HEADER: begin
        fetch_t fetched;
        if (line != 0) fail($sformatf("%s: header address with a nonzero line", where));
        if (fill[CHANNEL].active && !fill[CHANNEL].done && !fill[CHANNEL].stale && !stale_ok[CHANNEL])
          fail($sformatf("%s: fetch of group %08h still running", where, fill[CHANNEL].tag));
        fill[CHANNEL].id          = fill_next_id++;
        fill[CHANNEL].active      = 1'b1;
        fill[CHANNEL].tag         = tag;
        fill[CHANNEL].stale       = stale_ok[CHANNEL];
        fill[CHANNEL].accepted    = $realtime;
        fill[CHANNEL].header_back = 1'b0;
        fill[CHANNEL].wanted      = '0;
        fill[CHANNEL].asked       = '0;
        fill[CHANNEL].back        = '0;
        fill[CHANNEL].good        = 1'b0;
        fill[CHANNEL].error       = 1'b0;
        fill[CHANNEL].done        = 1'b0;
        fetched.tag      = tag;
        fetched.stale    = stale_ok[CHANNEL];
        fetched.accepted = $realtime;
        fetch_tags[CHANNEL].push_back(fetched);
        pair_fetch(CHANNEL);
        push_read(1'b1, tag, 4'd0);
      end
      OP_FETCH_SLOT: begin
        if (!(fill[CHANNEL].active && fill[CHANNEL].tag == tag)) begin
          if (!stale_ok[CHANNEL]) fail($sformatf("%s: no fetch of this group is running", where));
        end else if (!fill[CHANNEL].header_back) begin
          fail($sformatf("%s: slot fetched before the header beat returned", where));
        end else if (!fill[CHANNEL].wanted[line]) begin
          fail($sformatf("%s: slot of a ZERO line, or after a header that ends the fill", where));
        end else if (fill[CHANNEL].asked[line]) begin
          fail($sformatf("%s: slot fetched twice", where));
        end
        fill[CHANNEL].asked[line] = 1'b1;
        push_read(1'b0, tag, line);
      end
      OP_WRITE_SLOT: begin
        int index;
        index = next_write(tag, line, 1'b0);
        if (index < 0) begin
          fail($sformatf("%s: no ACKed write of this line is due (ACK order)", where));
          push_wbeat(W_UNKNOWN, op, tag, line, '0, FMT_ZERO);
        end else begin
          write_t write;
          write = pending_writes[CHANNEL][index];
          if (write.format == FMT_ZERO) fail($sformatf("%s: slot written for a ZERO line", where));
          if (write.slot_done)          fail($sformatf("%s: slot written twice", where));
          pending_writes[CHANNEL][index].slot_done = 1'b1;
          push_wbeat(W_SLOT, op, tag, line, write.slot, write.format);
        end
      end
      OP_WRITE_HEADER: begin
        int index;
        int split_index;
        if (line != 0) fail($sformatf("%s: header address with a nonzero line", where));
        index = next_write(tag, line, 1'b1);
        split_index = split_head(tag);
        if (index >= 0 && (pending_writes[CHANNEL][index].slot_done || pending_writes[CHANNEL][index].format == FMT_ZERO)) begin
          write_t write;
          write = pending_writes[CHANNEL][index];
          pending_writes[CHANNEL][index].header_issued = 1'b1;
          push_wbeat(W_HEADER, op, tag, write.line, '0, write.format);
        end else if (split_index >= 0 && split_queue[CHANNEL][0].old_seen == 16'hFFFF && first_split_write(tag) < 0
                     && !split_queue[CHANNEL][0].header_issued) begin
          split_queue[CHANNEL][0].header_issued = 1'b1;
          push_wbeat(W_SPLIT_HEADER, op, tag, 4'd0, '0, FMT_ZERO);
        end else begin
          fail($sformatf("%s: header write with no write or split due for this group", where));
          push_wbeat(W_UNKNOWN, op, tag, line, '0, FMT_ZERO);
        end
      end
      OP_WRITE_LINE: begin
        int    split_index;
        line_t value;
        bit    known;
        bit    last_old;
        known    = 1'b0;
        last_old = 1'b0;
        value = '0;
        split_index = split_head(tag);
        if (split_index < 0) begin
          fail($sformatf("%s: uncompressed line written with no split of this group due", where));
        end else if (split_queue[CHANNEL][0].old_seen != 16'hFFFF) begin
          if (split_queue[CHANNEL][0].old_seen[line]) fail($sformatf("%s: old line written twice by the split", where));
          split_queue[CHANNEL][0].old_seen[line] = 1'b1;
          value = split_old[{tag, line}];
          known = 1'b1;
          last_old = split_queue[CHANNEL][0].old_seen == 16'hFFFF;
        end else begin
          int index;
          index = first_split_write(tag);
          if (index < 0) begin
            fail($sformatf("%s: more uncompressed lines than old lines and queued writes", where));
          end else if (split_writes[CHANNEL][index].line != line) begin
            fail($sformatf("%s: queued write of line %0d expected next (ACK order)", where, split_writes[CHANNEL][index].line));
            split_writes[CHANNEL].delete(index);
          end else begin
            value = split_writes[CHANNEL][index].value;
            known = 1'b1;
            split_writes[CHANNEL].delete(index);
          end
        end
        push_wbeat(known ? W_LINE_LOW : W_UNKNOWN, op, tag, line, value[255:0], FMT_ZERO);
        push_wbeat(known ? W_LINE_HIGH : W_UNKNOWN, op, tag, line, value[511:256], FMT_ZERO);
        if (last_old) begin
          wbeats[wbeats.size() - 2].last_old = 1'b1;
          if (split_stop[CHANNEL] == STOP_AT_ACCEPT) begin
            hold_wrreq[CHANNEL] = 1'b1;
            split_stop[CHANNEL] = STOP_NONE;
          end
        end
      end
      default: fail($sformatf("%s: operation code not in the datasheet", where));
    endcase
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_FETCH_HEADER: return "FETCH_HEADER";
      OP_FETCH_SLOT:   return "FETCH_SLOT";
      OP_WRITE_SLOT:   return "WRITE_SLOT";
      OP_WRITE_HEADER: return "WRITE_HEADER";
      OP_WRITE_LINE:   return "WRITE_LINE";
      default:         return $sformatf("OP%0d", op);
    endcase
  endfunction

  // ---------------------------------------------------------------- write beat capture
  function automatic bit [255:0] apply_mask(bit [255:0] old_value, bit [255:0] data, bit [31:0] mask);
    bit [255:0] value;
    value = old_value;
    for (int k = 0; k < 32; k++) if (mask[k]) value[8*k +: 8] = data[8*k +: 8];
    return value;
  endfunction

  function automatic void capture(wbeat_t beat, bit [255:0] data, bit [31:0] mask);
    lkey_t key;
    string where;
    key   = {beat.tag, beat.line};
    where = $sformatf("channel %0d %s %08h.%0d beat", CHANNEL, op_name(beat.op), beat.tag, beat.line);
    write_beats_captured++;
    case (beat.kind)
      W_SLOT: begin
        bit [31:0] want;
        want = (beat.format == FMT_D8) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        if (mask != want) fail($sformatf("%s: mask %08h, expected %08h", where, mask, want));
        if (apply_mask('0, data, want) != apply_mask('0, beat.expected, want))
          fail($sformatf("%s: slot %064h, expected %064h", where, apply_mask('0, data, want), apply_mask('0, beat.expected, want)));
        mem_slot[key] = apply_mask(mem_slot.exists(key) ? mem_slot[key] : '0, data, mask);
      end
      W_HEADER: begin
        bit [31:0] want;
        want = 32'h1 << (4 + beat.line);
        if (mask != want) fail($sformatf("%s: header mask %08h, expected %08h", where, mask, want));
        if (data[8*(4 + beat.line) +: 8] != {6'd0, beat.format})
          fail($sformatf("%s: format byte %02h, expected %02h", where, data[8*(4 + beat.line) +: 8], beat.format));
        mem_header[beat.tag] = apply_mask(mem_header[beat.tag], data, mask);
        if (pending_writes[CHANNEL].size() > 0 && pending_writes[CHANNEL][0].header_issued) begin
          if (pending_writes[CHANNEL][0].tag != beat.tag || pending_writes[CHANNEL][0].line != beat.line)
            fail($sformatf("%s: header beats out of order", where));
          void'(pending_writes[CHANNEL].pop_front());
        end
      end
      W_SPLIT_HEADER: begin
        bit [255:0] after;
        after = apply_mask(mem_header[beat.tag], data, mask);
        if (!mask[24] || !data[192]) fail($sformatf("%s: split header write does not set the split flag", where));
        if (after[191:0] != mem_header[beat.tag][191:0] || after[255:193] != mem_header[beat.tag][255:193])
          fail($sformatf("%s: split header write changes bytes other than the flags", where));
        mem_header[beat.tag] = after;
        if (split_queue[CHANNEL].size() > 0 && split_queue[CHANNEL][0].tag == beat.tag) begin
          if (!split_queue[CHANNEL][0].optional) count_split++;
          void'(split_queue[CHANNEL].pop_front());
        end
      end
      W_LINE_LOW, W_LINE_HIGH: begin
        line_t value;
        if (mask != 32'hFFFF_FFFF) fail($sformatf("%s: uncompressed line mask %08h", where, mask));
        if (data != beat.expected)
          fail($sformatf("%s: %s half %064h, expected %064h", where, beat.kind == W_LINE_LOW ? "low" : "high", data, beat.expected));
        value = mem_line.exists(key) ? mem_line[key] : '0;
        if (beat.kind == W_LINE_LOW) value[255:0]   = apply_mask(value[255:0], data, mask);
        else                         value[511:256] = apply_mask(value[511:256], data, mask);
        mem_line[key] = value;
      end
      default: begin
        if (beat.op == OP_WRITE_SLOT)   mem_slot[key]        = apply_mask(mem_slot.exists(key) ? mem_slot[key] : '0, data, mask);
        if (beat.op == OP_WRITE_HEADER) mem_header[beat.tag] = apply_mask(mem_header[beat.tag], data, mask);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- read beats
  function automatic void beat_returned(beat_t beat);
    if (!(fill[CHANNEL].active && fill[CHANNEL].id == beat.fill_id)) return;
    if (beat.header) begin
      bit [255:0] header;
      header = mem_header[beat.tag];
      fill[CHANNEL].header_back = 1'b1;
      if (header_tag(header) != beat.tag || header_split(header) || header_code3(header)) begin
        fill[CHANNEL].error = header_tag(header) != beat.tag || header_code3(header);
        fill[CHANNEL].done  = 1'b1;
      end else begin
        for (int i = 0; i < 16; i++) fill[CHANNEL].wanted[i] = header_format(header, i) != FMT_ZERO;
        if (fill[CHANNEL].wanted == 0) begin
          fill[CHANNEL].good = 1'b1;
          fill[CHANNEL].done = 1'b1;
        end
      end
    end else begin
      fill[CHANNEL].back[beat.line] = 1'b1;
      if (fill[CHANNEL].back == fill[CHANNEL].wanted) begin
        fill[CHANNEL].good = 1'b1;
        fill[CHANNEL].done = 1'b1;
      end
    end
    if (fill[CHANNEL].done && !fill[CHANNEL].stale) fill_complete(CHANNEL);
  endfunction

  // ---------------------------------------------------------------- per cycle
  always @(negedge clk) begin
    bit    ready_now;
    bit    req_now;
    line_t noise;
    cycle++;

    if (!m_rst_n) begin
      if (powered_on && cmd_valid) fail($sformatf("channel %0d: cmd_valid high while m_rst_n is asserted", CHANNEL));
      if (powered_on && wrdata_en) fail($sformatf("channel %0d: wrdata_en high while m_rst_n is asserted", CHANNEL));
      beats.delete();
      wbeats.delete();
      requested.delete();
      req_history  = '{0, 0, 0, 0};
      req_expected = '{0, 0, 0, 0};
      write_beats_accepted = 0;
      write_beats_captured = 0;
      last_valid   = 1'b0;
      noise        = rnd_line();
      cmd_ready    = chance(50);
      rddata_valid = chance(30);
      rddata       = noise[255:0];
      wrdata_req   = 1'b0;
      sched_busy[CHANNEL]    = 0;
      sched_command[CHANNEL] = 0;
      sched_owed[CHANNEL]    = 0;
    end else begin
      // drive for edge m
      ready_now = !hold_ready[CHANNEL] && !quiet && chance(ready_pct[CHANNEL]);
      cmd_ready = ready_now;

      if (!hold_read[CHANNEL] && beats.size() > 0 && beats[0].due <= cycle && write_beats_captured >= beats[0].writes_before) begin
        beat_t beat;
        beat = beats.pop_front();
        rddata_valid = 1'b1;
        rddata       = beat.header ? mem_header[beat.tag] : (mem_slot.exists({beat.tag, beat.line}) ? mem_slot[{beat.tag, beat.line}] : '0);
        last_beat_ns[CHANNEL] = $realtime;
        beat_returned(beat);
      end else begin
        noise = rnd_line();
        rddata_valid = 1'b0;
        if (!quiet_inputs) rddata = noise[255:0];
      end

      req_now = !hold_wrreq[CHANNEL] && wbeats.size() > 0 && wbeats[0].accepted < cycle && chance(wrreq_pct[CHANNEL]);
      wrdata_req = req_now;
      if (req_now) begin
        if (wbeats[0].last_old && split_stop[CHANNEL] == STOP_AFTER_FIRST) begin
          hold_wrreq[CHANNEL] = 1'b1;
          split_stop[CHANNEL] = STOP_NONE;
        end
        requested.push_back(wbeats.pop_front());
      end

      if (debug_dfi) $display("D %0.3f ch%0d req %0d en %0d hist %0d%0d%0d valid %0d ready %0d rd %0d", $realtime, CHANNEL,
                              req_now, wrdata_en, req_history[2], req_history[1], req_history[0], cmd_valid, ready_now, rddata_valid);

      // edge m: write data due from the request three edges back
      if (wrdata_en != req_history[WRDATA_LATENCY - 1]) begin
        if (req_history[WRDATA_LATENCY - 1]) fail($sformatf("channel %0d: no wrdata_en %0d cycles after wrdata_req", CHANNEL, WRDATA_LATENCY));
        else                                 fail($sformatf("channel %0d: wrdata_en without a wrdata_req %0d cycles before", CHANNEL, WRDATA_LATENCY));
      end
      if (req_history[WRDATA_LATENCY - 1] && req_expected[WRDATA_LATENCY - 1] && requested.size() > 0)
        capture(requested.pop_front(), wrdata, wrdata_mask);
      for (int i = 3; i > 0; i--) begin
        req_history[i]  = req_history[i - 1];
        req_expected[i] = req_expected[i - 1];
      end
      req_history[0]  = req_now;
      req_expected[0] = req_now;

      // edge m: command handshake
      if (last_valid && last_epoch == reset_epoch && !(cmd_valid && cmd_op == last_op && cmd_addr == last_addr))
        fail($sformatf("channel %0d: command changed or withdrawn before it was accepted", CHANNEL));
      if (cmd_valid && ready_now) accept_command(cmd_op, cmd_addr);
      last_valid = cmd_valid && !ready_now;
      last_op    = cmd_op;
      last_addr  = cmd_addr;
      last_epoch = reset_epoch;

      sched_busy[CHANNEL]    = beats.size() + wbeats.size() + requested.size();
      sched_command[CHANNEL] = cmd_valid;
      sched_owed[CHANNEL]    = beats.size();
    end
  end

endmodule
