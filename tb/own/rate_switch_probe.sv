// ============================================================================
// rate_switch_probe.sv
// Mux pulse widths, gate enables and FIFO record order
// ============================================================================

// Watches one partition. Every high and low pulse of the mux output is
// measured, and the mux's two gate enables, taken at their ICG cells, must
// never be high together. Each fill beat makes exactly one return record,
// so the beats returned by the scheduler less the records taken at the
// partition's return port are the beats still inside the partition; the
// probe counts them at every switch of the mux.
//
// With WATCH_RECORDS the probe also looks inside both asynchronous FIFOs:
// each record that enters must leave once, unchanged and in order. A
// netlist has no such signals, and its record ports are then tied off.

module rate_switch_probe #(
  parameter int  CHANNEL       = 0,
  parameter bit  WATCH_RECORDS = 1'b1,
  parameter real MIN_PULSE     = 0.5,
  parameter int  CMD_BITS      = 907,
  parameter int  BEAT_BITS     = 454,
  parameter int  RET_BITS      = 270
) (
  input  logic                enable,
  input  logic                clk_out,
  input  logic                lo_active,

  // the mux's two gate enables, at their ICG cells
  input  logic                hi_enable,
  input  logic                lo_enable,
  input  int                  beats_returned,

  // return FIFO: written on the channel clock, read on fclk at the port
  input  logic                ret_write,
  input  logic [RET_BITS-1:0] ret_write_data,
  input  logic                fclk,
  input  logic                ret_valid,
  input  logic                ret_pop,
  input  logic [RET_BITS-1:0] ret_data,

  // command FIFO: written on fclk, read on the channel clock
  input  logic                cmd_push,
  input  logic [BEAT_BITS-1:0] cmd_data,
  input  logic                cmd_valid,
  input  logic                cmd_pop,
  input  logic [CMD_BITS-1:0] cmd_head,

  output int                  errors,
  output int                  switches,
  output int                  switches_with_beats,
  output real                 shortest_high,
  output real                 shortest_low
);

  logic [RET_BITS-1:0] ret_records [$];
  logic [CMD_BITS-1:0] cmd_records [$];
  real                 last_rise;
  real                 last_fall;
  int                  ret_popped;
  int                  cmd_popped;

  initial begin
    errors              = 0;
    switches            = 0;
    switches_with_beats = 0;
    ret_popped          = 0;
    cmd_popped          = 0;
    shortest_high       = 1.0e9;
    shortest_low        = 1.0e9;
    last_rise           = -1.0;
    last_fall           = -1.0;
  end

  function automatic void fail(string text);
    $error("channel %0d: %s", CHANNEL, text);
    errors++;
  endfunction

  // ---------------------------------------------------------------- pulse widths
  // Times compare with a margin of half the 1 ps precision
  always @(posedge clk_out) begin
    if ($isunknown(clk_out)) begin
      last_rise = -1.0;
    end else begin
      if (enable && last_fall >= 0.0) begin
        if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
        if ($realtime - last_fall < MIN_PULSE - 0.0005)
          fail($sformatf("mux output low for %0.3f ns, ending at %0.3f ns", $realtime - last_fall, $realtime));
      end
      last_rise = $realtime;
    end
  end

  always @(negedge clk_out) begin
    if ($isunknown(clk_out)) begin
      last_fall = -1.0;
    end else begin
      if (enable && last_rise >= 0.0) begin
        if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
        if ($realtime - last_rise < MIN_PULSE - 0.0005)
          fail($sformatf("mux output high for %0.3f ns, ending at %0.3f ns", $realtime - last_rise, $realtime));
      end
      last_fall = $realtime;
    end
  end

  // ---------------------------------------------------------------- gate enables
  // A side is enabled only after the other side's enable has been seen
  // low, so the two enables are never high together
  bit overlap;

  initial overlap = 1'b0;

  always @(hi_enable or lo_enable) begin
    if (enable && hi_enable === 1'b1 && lo_enable === 1'b1) begin
      if (!overlap) fail($sformatf("both clock mux enables high at once at %0.3f ns", $realtime));
      overlap = 1'b1;
    end else begin
      overlap = 1'b0;
    end
  end

  // ---------------------------------------------------------------- return FIFO
  // Sampled at the writing and reading edges, before the design's registers
  // take their new values
  always @(posedge clk_out) begin
    if (WATCH_RECORDS && enable && ret_write === 1'b1) ret_records.push_back(ret_write_data);
  end

  always @(posedge fclk) begin
    if (enable && ret_valid === 1'b1 && ret_pop === 1'b1) begin
      ret_popped++;
      if (WATCH_RECORDS) begin
        if (ret_records.size() == 0) begin
          fail("return record read that was never written (repeated)");
        end else begin
          logic [RET_BITS-1:0] expected;
          expected = ret_records.pop_front();
          if (ret_data !== expected)
            fail($sformatf("return record %0d left the FIFO changed or out of order (kind %0d, line %0d)",
                           ret_popped, ret_data[2:0], ret_data[11:8]));
        end
      end
    end
  end

  // ---------------------------------------------------------------- command FIFO
  // A record crosses the port in beats: a WRITE (kind 0) in two, in
  // consecutive cycles, the others in one
  logic [CMD_BITS-1:0] cmd_first;
  bit                  cmd_second = 1'b0;

  always @(posedge fclk) begin
    if (WATCH_RECORDS && enable) begin
      if (cmd_second) begin
        if (cmd_push === 1'b1) begin
          cmd_records.push_back({cmd_data[CMD_BITS-BEAT_BITS-1:0], cmd_first[BEAT_BITS-1:0]});
        end else begin
          fail("a WRITE's first beat was not followed by its second");
        end
        cmd_second = 1'b0;
      end else if (cmd_push === 1'b1) begin
        if (cmd_data[1:0] == 2'd0) begin
          cmd_first  = CMD_BITS'(cmd_data);
          cmd_second = 1'b1;
        end else begin
          cmd_records.push_back({{(CMD_BITS-BEAT_BITS){1'bx}}, cmd_data});
        end
      end
    end
  end

  always @(posedge clk_out) begin
    if (WATCH_RECORDS && enable && cmd_valid === 1'b1 && cmd_pop === 1'b1) begin
      cmd_popped++;
      if (cmd_records.size() == 0) begin
        fail("command read that was never written (repeated)");
      end else begin
        logic [CMD_BITS-1:0] expected;
        expected = cmd_records.pop_front();
        // A one-beat record leaves its entry's high half as it was
        for (int b = 0; b < CMD_BITS; b++) if (expected[b] === 1'bx) expected[b] = cmd_head[b];
        if (cmd_head !== expected) fail($sformatf("command %0d left the FIFO changed or out of order", cmd_popped));
      end
    end
  end

  // ---------------------------------------------------------------- switch moments
  always @(lo_active) begin
    if (enable && !$isunknown(lo_active)) begin
      switches++;
      if (beats_returned > ret_popped) switches_with_beats++;
      if (WATCH_RECORDS)
        $display("channel %0d: mux on %s at %0.3f ns, %0d beats in the partition, %0d records in the return FIFO, %0d in the command FIFO",
                 CHANNEL, lo_active ? "mclk_lo" : "mclk_hi", $realtime, beats_returned - ret_popped,
                 ret_records.size(), cmd_records.size());
      else
        $display("channel %0d: mux on %s at %0.3f ns, %0d beats in the partition",
                 CHANNEL, lo_active ? "mclk_lo" : "mclk_hi", $realtime, beats_returned - ret_popped);
    end
  end

  // Called at the end of the run
  function automatic void finish();
    if (beats_returned != ret_popped) fail($sformatf("%0d beats returned, %0d records taken", beats_returned, ret_popped));
    if (ret_records.size() != 0) fail($sformatf("%0d return records never left the FIFO", ret_records.size()));
    if (cmd_records.size() != 0) fail($sformatf("%0d commands never left the FIFO", cmd_records.size()));
    $display("channel %0d: shortest high %0.3f ns, shortest low %0.3f ns, %0d records taken, %0d of %0d switches with beats inside",
             CHANNEL, shortest_high, shortest_low, ret_popped, switches_with_beats, switches);
  endfunction

endmodule
