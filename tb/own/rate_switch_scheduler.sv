// ============================================================================
// rate_switch_scheduler.sv
// Fill-only channel scheduler model with fetch checks
// ============================================================================

// Inputs are driven and outputs read at the falling edge of the channel
// clock that the bench selects, so the partition sees stable values at the
// rising edge. Read beats return in command order after a random latency.
// While quiet is high no command is accepted, but owed beats still return.
//
// Within one fill, every FETCH_SLOT must name a non-ZERO line of the fetched
// group once, and the fill must hold all of them before the next header.

module rate_switch_scheduler
  import rate_switch_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         quiet,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_op,
  input  logic [33:0]  cmd_addr,
  output logic         rddata_valid,
  output logic [255:0] rddata,
  output logic         wrdata_req,
  input  logic         wrdata_en,
  output int           owed,
  output int           errors,
  output int           headers,
  output int           slots,
  output int           returned
);

  typedef struct {
    logic [255:0] data;
    longint       due;
  } beat_t;

  beat_t        beats[$];
  longint       cycle;
  longint       last_due;
  bit           fill_open;
  logic [29:0]  fill_tag;
  logic [15:0]  fill_expected;
  logic [15:0]  fill_fetched;

  bit trace;

  initial begin
    trace         = $test$plusargs("trace");
    cycle         = 0;
    last_due      = 0;
    owed          = 0;
    errors        = 0;
    headers       = 0;
    slots         = 0;
    returned      = 0;
    fill_open     = 1'b0;
    fill_tag      = '0;
    fill_expected = '0;
    fill_fetched  = '0;
    cmd_ready     = 1'b0;
    rddata_valid  = 1'b0;
    rddata        = '0;
    wrdata_req    = 1'b0;
  end

  function automatic void fail(string text);
    $error("scheduler %0d: %s", CHANNEL, text);
    errors++;
  endfunction

  // ---------------------------------------------------------------- fill bookkeeping
  function automatic void close_fill();
    if (fill_open && fill_fetched != fill_expected)
      fail($sformatf("fill of tag %08h fetched lines %04h, expected %04h", fill_tag, fill_fetched, fill_expected));
    fill_open = 1'b0;
  endfunction

  function automatic void open_fill(logic [29:0] tag);
    close_fill();
    fill_open     = 1'b1;
    fill_tag      = tag;
    fill_fetched  = '0;
    fill_expected = '0;
    for (int line = 0; line < 16; line++) fill_expected[line] = line_format(tag, line) != FORMAT_ZERO;
  endfunction

  function automatic void queue_beat(logic [255:0] data);
    beat_t beat;
    longint latency;
    latency   = longint'($urandom_range(2, 9));
    beat.data = data;
    beat.due  = (cycle + latency > last_due + 1) ? cycle + latency : last_due + 1;
    last_due  = beat.due;
    beats.push_back(beat);
  endfunction

  // ---------------------------------------------------------------- command acceptance
  function automatic void accept(logic [2:0] op, logic [33:0] addr);
    logic [29:0] tag;
    int          line;
    tag  = addr[33:4];
    line = addr[3:0];
    if (trace) $display("%0.3f ns: scheduler %0d accepts op %0d tag %08h line %0d", $realtime, CHANNEL, op, tag, line);
    if (tag[1:0] != 2'(CHANNEL)) fail($sformatf("command for tag %08h of another channel", tag));
    case (op)
      OP_FETCH_HEADER: begin
        if (line != 0) fail($sformatf("header fetch of tag %08h names line %0d", tag, line));
        open_fill(tag);
        headers++;
        queue_beat(header_beat(tag));
      end
      OP_FETCH_SLOT: begin
        if (!fill_open || tag != fill_tag)  fail($sformatf("slot fetch of tag %08h outside its fill", tag));
        else if (!fill_expected[line])      fail($sformatf("slot fetch of ZERO line %0d of tag %08h", line, tag));
        else if (fill_fetched[line])        fail($sformatf("line %0d of tag %08h fetched twice", line, tag));
        fill_fetched[line] = 1'b1;
        slots++;
        queue_beat(line_slot(tag, line));
      end
      default: fail($sformatf("operation %0d in fill-only traffic", op));
    endcase
  endfunction

  // ---------------------------------------------------------------- falling edge
  always @(negedge clk) begin
    if (enable) begin
      cycle++;

      // Read beat
      if (beats.size() > 0 && beats[0].due <= cycle) begin
        beat_t beat;
        beat         = beats.pop_front();
        rddata_valid = 1'b1;
        rddata       = beat.data;
        returned++;
        if (trace) $display("%0.3f ns: scheduler %0d returns a beat", $realtime, CHANNEL);
      end else begin
        rddata_valid = 1'b0;
        rddata       = '0;
      end
      owed = beats.size();

      // Command, accepted at the next rising edge
      if ($isunknown(cmd_valid)) fail("cmd_valid is unknown");
      cmd_ready = !quiet && ($urandom_range(0, 99) < 75);
      if (cmd_valid === 1'b1 && cmd_ready) begin
        accept(cmd_op, cmd_addr);
        owed = beats.size();
      end

      if (wrdata_en !== 1'b0) fail("write data in fill-only traffic");
    end
  end

  // Called at the end of the run
  function automatic void finish();
    close_fill();
    if (beats.size() != 0) fail($sformatf("%0d read beats never returned", beats.size()));
  endfunction

endmodule
