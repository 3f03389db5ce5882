// ============================================================================
// bdc_tb_l2_driver.sv
// L2 request driver with replay after MISS and RETRY
// ============================================================================

module bdc_tb_l2_driver (
  input  logic         fclk,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [7:0]   l2_req_id,
  output logic [39:0]  l2_req_addr,
  output logic [511:0] l2_req_wdata,
  output logic [63:0]  l2_req_wmask
);

  import bdc_tb_pkg::*;

  op_t        current;
  bit         holding;
  bit  [7:0]  id_next;

  initial begin
    holding      = 1'b0;
    id_next      = '0;
    l2_req_valid = 1'b0;
    l2_req_write = 1'b0;
    l2_req_id    = '0;
    l2_req_addr  = '0;
    l2_req_wdata = '0;
    l2_req_wmask = '0;
  end

  function automatic bit pick_next();
    for (int i = 0; i < replay_queue.size(); i++) begin
      if (replay_cycle[i] <= fclk_cycle) begin
        current = replay_queue[i];
        replay_queue.delete(i);
        replay_cycle.delete(i);
        return 1'b1;
      end
    end
    if (op_queue.size() > 0 && !chance(issue_gap_pct)) begin
      current = op_queue.pop_front();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A held request is not yet accepted, since acceptance is taken at the
  // falling edge and resets are asserted after a rising one
  function automatic void drop_held_write();
    if (holding && current.write) holding = 1'b0;
  endfunction

  always @(negedge fclk) begin
    line_t noise;
    fclk_cycle++;

    // drive for edge m
    if (!holding) holding = pick_next();
    noise = rnd_line();
    if (holding) begin
      l2_req_valid = 1'b1;
      l2_req_write = current.write;
      l2_req_id    = id_next;
      l2_req_addr  = {current.addr[39:6], noise[5:0]};
      l2_req_wdata = current.write ? current.wdata : noise;
      l2_req_wmask = current.write ? current.wmask : noise[127:64];
    end else if (quiet_inputs) begin
      l2_req_valid = 1'b0;
    end else begin
      l2_req_valid = 1'b0;
      l2_req_write = noise[0];
      l2_req_id    = noise[15:8];
      l2_req_addr  = noise[79:40];
      l2_req_wdata = ~noise;
      l2_req_wmask = noise[191:128];
    end

    // edge m: handshake
    if (l2_req_valid && l2_req_ready) begin
      accepted_t entry;
      entry.op      = current;
      entry.cycle   = fclk_cycle;
      entry.time_ns = $realtime;
      entry.epoch   = reset_epoch;
      entry.id      = id_next;
      inflight.push_back(entry);
      if (!accepted_cycle.exists(current.serial)) accepted_cycle[current.serial] = fclk_cycle;
      if (trace_on) begin
        if (current.write) $display("T %0d REQ %02h W %010h %016h %0128h", fclk_cycle, id_next, current.addr, current.wmask, current.wdata);
        else               $display("T %0d REQ %02h R %010h", fclk_cycle, id_next, current.addr);
      end
      id_next = id_next + 8'd1;
      holding = 1'b0;
    end
  end

endmodule
