// ============================================================================
// bdc_tb_scoreboard.sv
// L2 response checks against the bench's view of lines
// ============================================================================

module bdc_tb_scoreboard (
  input  logic         fclk,
  input  logic         f_rst_n,
  input  logic         m_rst_n,
  input  logic         l2_req_ready,
  input  logic         l2_rsp_valid,
  input  logic [2:0]   l2_rsp_status,
  input  logic [7:0]   l2_rsp_id,
  input  logic [511:0] l2_rsp_data
);

  import bdc_tb_pkg::*;

  longint cycle;
  longint tolerate_until;

  // Rising edges since f_rst_n and m_rst_n were asserted; l2_req_ready is
  // low from the second
  int unsigned f_edges;
  int unsigned m_edges;

  initial begin
    cycle          = 0;
    tolerate_until = 0;
    f_edges        = 0;
    m_edges        = 0;
  end

  always @(posedge fclk) begin
    f_edges = f_rst_n ? 0 : f_edges + 1;
    m_edges = m_rst_n ? 0 : m_edges + 1;
  end

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_HIT:    return "HIT";
      ST_ACK:    return "ACK";
      ST_MISS:   return "MISS";
      ST_RETRY:  return "RETRY";
      ST_BYPASS: return "BYPASS";
      default:   return $sformatf("CODE%0d", status);
    endcase
  endfunction

  function automatic bit split_running(tag_t tag);
    foreach (split_queue[channel_of(tag)][i]) if (split_queue[channel_of(tag)][i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  // A write answered after a reset is withdrawn like the queued ones, so
  // that none lands on a line not yet resynchronized
  function automatic void replay(op_t op, bit affected);
    if (affected && op.write) return;
    op.tries++;
    if (op.tries > max_tries) begin
      fail($sformatf("request %0d to %010h never served after %0d tries", op.serial, op.addr, op.tries));
      return;
    end
    replay_queue.push_back(op);
    replay_cycle.push_back(cycle + longint'(rnd(replay_delay_max + 1)));
  endfunction

  function automatic void check_response(accepted_t entry, bit [2:0] status, line_t data);
    tag_t   tag;
    lkey_t  key;
    int     channel;
    bit     affected;
    bit     fill_off;
    string  where;
    tag      = entry.op.addr[39:10];
    key      = key_of(entry.op.addr);
    channel  = channel_of(tag);
    affected = entry.epoch != reset_epoch;
    fill_off = !fill_enable[channel] || ($realtime - fill_enable_changed < 200.0);
    where    = $sformatf("%s %08h.%0d (id %02h, accepted cycle %0d)", entry.op.write ? "write" : "read",
                         tag, key[3:0], entry.id, entry.cycle);
    if (trace_on) begin
      if (status == ST_HIT) $display("T %0d RSP %02h %0d HIT %08h", cycle, entry.id, entry.cycle, line_hash(data));
      else                  $display("T %0d RSP %02h %0d %s", cycle, entry.id, entry.cycle, status_name(status));
    end
    if (status != ST_HIT && data != '0) fail($sformatf("%s: %s with nonzero data", where, status_name(status)));
    if (!first_status.exists(entry.op.serial)) first_status[entry.op.serial] = status;
    last_status[entry.op.serial]      = status;
    last_status_time[entry.op.serial] = $realtime;

    case (status)
      ST_HIT: begin
        count_hit++;
        if (entry.op.write) fail($sformatf("%s: HIT for a write", where));
        if (uncertain.exists(key)) begin
          bit    found;
          line_t allowed[$];
          found   = data == mem_decode(tag, int'(key[3:0]));
          allowed = candidates[key];
          foreach (allowed[i]) if (allowed[i] == data) found = 1'b1;
          if (!found) fail($sformatf("%s: HIT data %0128h is neither memory nor a value its writes allow", where, data));
        end else if (data != view[key]) begin
          fail($sformatf("%s: HIT data %0128h, expected %0128h", where, data, view[key]));
        end
        if (!affected && (groups[tag].bad || !groups[tag].filled || entry.time_ns <= groups[tag].filled_time))
          fail($sformatf("%s: HIT on a group that the bench has not seen filled", where));
      end
      ST_ACK: begin
        count_ack++;
        if (ack_phase && entry.op.write) ack_cycles.push_back(entry.cycle);
        if (!entry.op.write) begin
          fail($sformatf("%s: ACK for a read", where));
        end else if (affected) begin
          write_t write;
          write.tag       = tag;
          write.line      = key[3:0];
          write.old_value = view[key];
          write.value     = merge(view[key], entry.op.wdata, entry.op.wmask);
          add_candidate(write);
        end else begin
          if (groups[tag].bad || !groups[tag].filled || entry.time_ns <= groups[tag].filled_time)
            fail($sformatf("%s: ACK on a group that the bench has not seen filled", where));
          else if (groups[tag].split && !split_running(tag))
            fail($sformatf("%s: ACK on a group whose split has ended", where));
          else if (uncertain.exists(key))
            fail($sformatf("%s: ACK on a line that the bench has not resynchronized", where));
          accept_write(entry.op.addr, entry.op.wdata, entry.op.wmask);
        end
      end
      ST_MISS: begin
        count_miss++;
        if (!affected) begin
          if (!fill_enable[channel] && $realtime - fill_enable_changed >= 200.0)
            fail($sformatf("%s: MISS on channel %0d whose fills are disabled", where, channel));
          miss_number[channel]++;
          if (miss_number[channel] >= 2) begin
            int previous;
            previous = int'(miss_number[channel]) - 2;
            if (fill_done_at[channel].size() <= previous || fill_done_at[channel][previous] >= entry.time_ns)
              fail($sformatf("%s: MISS while the fetch before it on channel %0d was still running", where, channel));
          end
          miss_tags[channel].push_back(tag);
          miss_times[channel].push_back(entry.time_ns);
          pair_fetch(channel);
        end
        replay(entry.op, affected);
      end
      ST_RETRY: begin
        count_retry++;
        replay(entry.op, affected);
      end
      ST_BYPASS: begin
        count_bypass++;
        if (!affected && !(fill_off || groups[tag].bad || groups[tag].split))
          fail($sformatf("%s: BYPASS on a group that is neither split nor bad, with fills enabled", where));
      end
      default: fail($sformatf("%s: status code %0d is not in the datasheet", where, status));
    endcase
  endfunction

  // ---------------------------------------------------------------- per cycle
  always @(negedge fclk) begin
    bit expected;
    cycle++;

    if (powered_on && (f_edges >= 2 || m_edges >= 2) && l2_req_ready)
      fail("l2_req_ready high from the second rising fclk edge of a reset");
    if (hit_phase && !l2_req_ready) fail("l2_req_ready low in the sustained hit phase");

    if (!f_rst_n) begin
      tolerate_until = cycle + 8;
      if (inflight.size() > 0) drop_inflight();
    end

    while (inflight.size() > 0 && inflight[0].cycle < cycle - RESPONSE_LATENCY) begin
      fail($sformatf("no response for id %02h accepted at cycle %0d", inflight[0].id, inflight[0].cycle));
      void'(inflight.pop_front());
    end
    expected = inflight.size() > 0 && inflight[0].cycle == cycle - RESPONSE_LATENCY;

    if (powered_on && cycle > tolerate_until && !l2_rsp_valid && l2_rsp_data != '0)
      fail("l2_rsp_data nonzero in a cycle without a response");

    if (cycle <= tolerate_until) begin
      if (expected) void'(inflight.pop_front());
    end else if (l2_rsp_valid && !expected) begin
      fail($sformatf("response id %02h status %0d with no request accepted six cycles before", l2_rsp_id, l2_rsp_status));
    end else if (!l2_rsp_valid && expected) begin
      fail($sformatf("no response six cycles after id %02h (%010h) was accepted", inflight[0].id, inflight[0].op.addr));
      void'(inflight.pop_front());
    end else if (expected) begin
      accepted_t entry;
      entry = inflight.pop_front();
      if (l2_rsp_id != entry.id) fail($sformatf("response id %02h, expected %02h", l2_rsp_id, entry.id));
      if (hit_phase) begin
        if (l2_rsp_status != ST_HIT) fail($sformatf("status %0d in the sustained hit phase", l2_rsp_status));
        else                         hit_cycles.push_back(cycle);
      end
      check_response(entry, l2_rsp_status, l2_rsp_data);
    end
  end

endmodule
