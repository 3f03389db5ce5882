// ============================================================================
// cmd_fifo_reset_tb.sv
// Partition fabric reset during a rate switch
// ============================================================================

// bdc_channel alone. Each round runs fills and writes, then holds
// dfi_cmd_ready low so that records wait in the command FIFO, changes
// rate_lo and asserts f_rst_n 2.0 to 3.3 ns later, while the channel clock
// may pause in the mux. cmd_data carries random bits in every cycle without
// a push. After the switch the scheduler takes commands again, and the
// first records pushed once ch_ready rises must go through.
//
// Every command that the scheduler accepts must be owed by a record that
// was pushed (Interface Datasheet, sections 6 and 7.1). A run in which no
// reset found the channel clock paused fails, since it did not test the
// case it is for.

module cmd_fifo_reset_tb;

  import bdc_pkg::*;

  // ---------------------------------------------------------------- clocks
  localparam real FCLK_NS     = 1.0;
  localparam real MCLK_HI_NS  = 1.0;
  localparam real MCLK_LO_NS  = 1.666;
  localparam real SCAN_CLK_NS = 10.0;

  localparam int  ROUNDS       = 64;
  localparam int  DRAIN_CYCLES = 4000;

  logic fclk     = 1'b0;
  logic mclk_hi  = 1'b0;
  logic mclk_lo  = 1'b0;
  logic scan_clk = 1'b0;
  logic sched_lo = 1'b0;
  logic sched_clk;

  logic f_rst_n = 1'b0;
  logic m_rst_n = 1'b0;
  logic rate_lo = 1'b0;

  real phase_f;
  real phase_hi;
  real phase_lo;

  initial begin
    phase_f  = 0.001 * $urandom_range(1, 999);
    phase_hi = 0.001 * $urandom_range(1, 999);
    phase_lo = 0.001 * $urandom_range(1, 1665);
    fork
      begin
        #(phase_f);
        forever #(FCLK_NS / 2.0) fclk = ~fclk;
      end
      begin
        #(phase_hi);
        forever #(MCLK_HI_NS / 2.0) mclk_hi = ~mclk_hi;
      end
      begin
        #(phase_lo);
        forever #(MCLK_LO_NS / 2.0) mclk_lo = ~mclk_lo;
      end
      begin
        #(3.209);
        forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  // The scheduler follows the rate once the switch has completed
  assign sched_clk = sched_lo ? mclk_lo : mclk_hi;

  // ---------------------------------------------------------------- design
  logic                  cmd_push;
  logic [CMD_BEAT_W-1:0] cmd_data;
  logic [2:0]            cmd_space;
  logic                  ret_valid;
  logic [RET_W-1:0]      ret_data;
  logic                  ret_pop;
  logic                  ch_ready;
  logic                  rate_lo_active;
  logic                  dfi_cmd_valid;
  logic                  dfi_cmd_ready;
  logic [2:0]            dfi_cmd_op;
  logic [DFI_ADDR_W-1:0] dfi_cmd_addr;
  logic                  dfi_rddata_valid;
  logic [255:0]          dfi_rddata;
  logic                  dfi_wrdata_req;
  logic                  dfi_wrdata_en;
  logic [255:0]          dfi_wrdata;
  logic [31:0]           dfi_wrdata_mask;
  logic [5:0]            scan_out;

  bdc_channel dut (
    .fclk             (fclk),
    .f_rst_n          (f_rst_n),
    .m_rst_n          (m_rst_n),
    .cmd_push         (cmd_push),
    .cmd_data         (cmd_data),
    .cmd_space        (cmd_space),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_pop          (ret_pop),
    .ch_ready         (ch_ready),
    .mclk_hi          (mclk_hi),
    .mclk_lo          (mclk_lo),
    .rate_lo          (rate_lo),
    .rate_lo_active   (rate_lo_active),
    .dfi_cmd_valid    (dfi_cmd_valid),
    .dfi_cmd_ready    (dfi_cmd_ready),
    .dfi_cmd_op       (dfi_cmd_op),
    .dfi_cmd_addr     (dfi_cmd_addr),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .dfi_wrdata_req   (dfi_wrdata_req),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .scan_clk         (scan_clk),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (6'd0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------- errors
  int errors;
  bit trace;

  function automatic void fail(string text);
    $error("CMD FIFO RESET ERROR %0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_FETCH_HEADER: return "FETCH_HEADER";
      OP_FETCH_SLOT:   return "FETCH_SLOT";
      OP_WRITE_SLOT:   return "WRITE_SLOT";
      OP_WRITE_HEADER: return "WRITE_HEADER";
      OP_WRITE_LINE:   return "WRITE_LINE";
      default:         return $sformatf("op %0d", op);
    endcase
  endfunction

  // ---------------------------------------------------------------- groups in memory
  // Lines 0 and 3 of every group are present, the others ZERO
  localparam logic [15:0] PRESENT = 16'h0009;

  function automatic logic [31:0] group_base(logic [TAG_W-1:0] tag);
    return {tag[29:0], 2'b01} ^ 32'h5A3C_96E1;
  endfunction

  function automatic logic [1:0] group_format(int line);
    if (line == 0) return FMT_D8;
    if (line == 3) return FMT_D16;
    return FMT_ZERO;
  endfunction

  function automatic logic [255:0] header_beat(logic [TAG_W-1:0] tag);
    logic [255:0] beat;
    beat                     = '0;
    beat[MEM_BASE_LO +: 32]  = group_base(tag);
    for (int line = 0; line < LINES; line++) beat[MEM_FORMATS_LO + 8 * line +: 2] = group_format(line);
    beat[MEM_TAG_LO +: 32]   = {2'b00, tag};
    return beat;
  endfunction

  function automatic logic [255:0] slot_beat(logic [TAG_W-1:0] tag, int line);
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) beat[32 * word +: 32] = {tag[15:0], 4'(line), 12'(word)} * 32'h9E37_79B1;
    return beat;
  endfunction

  // ---------------------------------------------------------------- owed commands and records
  // A pushed record owes its DFI commands once each, keyed by operation
  // and address, and its return records.
  typedef struct {
    logic [2:0]     kind;
    logic [4:0]     entry;
    logic [3:0]     line;
    logic [1:0]     format;
    logic [31:0]    base;
    logic [255:0]   slot;
    bit             check_slot;
  } expected_t;

  int          owed_commands [logic [36:0]];
  expected_t   expected_returns [$];
  int          after_reset_commands;

  function automatic logic [36:0] command_key(logic [2:0] op, logic [DFI_ADDR_W-1:0] addr);
    return {op, addr};
  endfunction

  function automatic void owe(logic [2:0] op, logic [TAG_W-1:0] tag, int line);
    logic [36:0] key;
    key = command_key(op, {tag, 4'(line)});
    if (owed_commands.exists(key)) owed_commands[key]++;
    else                           owed_commands[key] = 1;
  endfunction

  function automatic void expect_return(logic [2:0] kind, logic [4:0] entry, int line, logic [1:0] format,
                                        logic [31:0] base, logic [255:0] slot, bit check_slot);
    expected_t record;
    record.kind       = kind;
    record.entry      = entry;
    record.line       = 4'(line);
    record.format     = format;
    record.base       = base;
    record.slot       = slot;
    record.check_slot = check_slot;
    expected_returns.push_back(record);
  endfunction

  // ---------------------------------------------------------------- records to push
  typedef struct {
    logic [CMD_W-1:0] bits;
    string            name;
  } record_t;

  record_t      to_push [$];
  logic [4:0]   next_entry;
  int           pushed;

  function automatic logic [CMD_BEAT_W-1:0] random_beat();
    logic [CMD_BEAT_W-1:0] beat;
    for (int chunk = 0; chunk * 32 < CMD_BEAT_W; chunk++) beat[chunk * 32 +: 32] = $urandom();
    return beat;
  endfunction

  function automatic logic [TAG_W-1:0] new_tag();
    return TAG_W'({$urandom(), $urandom()});
  endfunction

  // A FETCH carries random bits outside its fields
  function automatic record_t fetch_record(logic [TAG_W-1:0] tag);
    record_t record;
    record.bits                          = {random_beat(), random_beat()};
    record.bits[CMD_KIND_LO +: 2]        = CMD_FETCH;
    record.bits[CMD_ENTRY_LO +: ENTRY_W] = next_entry;
    record.bits[CMD_LINE_LO +: LINE_W]   = '0;
    record.bits[CMD_TAG_LO +: TAG_W]     = tag;
    record.name                          = $sformatf("FETCH of tag %08h", tag);
    next_entry++;
    return record;
  endfunction

  // A whole-line write over a ZERO line; zero_line gives an all-zero line,
  // otherwise every word lies within a signed 8-bit delta of the base
  function automatic record_t write_record(logic [TAG_W-1:0] tag, int line, bit zero_line);
    record_t         record;
    logic [31:0]     base;
    logic [511:0]    data;
    base = group_base(tag);
    for (int word = 0; word < WORDS; word++) begin
      data[32 * word +: 32] = zero_line ? 32'd0 : base + 32'($signed(8'($urandom())));
    end
    record.bits                           = {random_beat(), random_beat()};
    record.bits[CMD_KIND_LO +: 2]         = CMD_WRITE;
    record.bits[CMD_ENTRY_LO +: ENTRY_W]  = next_entry;
    record.bits[CMD_LINE_LO +: LINE_W]    = 4'(line);
    record.bits[CMD_TAG_LO +: TAG_W]      = tag;
    record.bits[CMD_BASE_LO +: 32]        = base;
    record.bits[CMD_FORMAT_LO +: 2]       = FMT_ZERO;
    record.bits[CMD_MASK_LO +: MASK_BITS] = '1;
    record.bits[CMD_DATA_LO +: LINE_BITS] = data;
    record.name                           = $sformatf("WRITE of tag %08h line %0d", tag, line);
    next_entry++;
    return record;
  endfunction

  // The D8 slot that the re-encoder must pack from a write record
  function automatic logic [127:0] d8_slot(logic [CMD_W-1:0] bits);
    logic [127:0] slot;
    logic [31:0]  base;
    base = bits[CMD_BASE_LO +: 32];
    for (int word = 0; word < WORDS; word++) slot[8 * word +: 8] = 8'(bits[CMD_DATA_LO + 32 * word +: 32] - base);
    return slot;
  endfunction

  function automatic bit zero_data(logic [CMD_W-1:0] bits);
    return bits[CMD_DATA_LO +: LINE_BITS] == '0;
  endfunction

  // Entered at the record's first beat, from which it counts as pushed
  function automatic void owe_record(logic [CMD_W-1:0] bits);
    logic [TAG_W-1:0] tag;
    logic [4:0]       entry;
    int               line;
    tag   = bits[CMD_TAG_LO +: TAG_W];
    entry = bits[CMD_ENTRY_LO +: ENTRY_W];
    line  = bits[CMD_LINE_LO +: LINE_W];
    if (bits[CMD_KIND_LO +: 2] == CMD_FETCH) begin
      owe(OP_FETCH_HEADER, tag, 0);
      expect_return(RET_FILL_HEADER, entry, 0, FMT_ZERO, group_base(tag), '0, 1'b0);
      for (int present = 0; present < LINES; present++) begin
        if (PRESENT[present]) begin
          owe(OP_FETCH_SLOT, tag, present);
          expect_return(RET_FILL_LINE, entry, present, group_format(present), '0, slot_beat(tag, present), 1'b1);
        end
      end
    end else if (zero_data(bits)) begin
      owe(OP_WRITE_HEADER, tag, 0);
      expect_return(RET_UPDATE, entry, line, FMT_ZERO, '0, '0, 1'b0);
    end else begin
      owe(OP_WRITE_SLOT, tag, line);
      owe(OP_WRITE_HEADER, tag, 0);
      expect_return(RET_UPDATE, entry, line, FMT_D8, '0, {128'd0, d8_slot(bits)}, 1'b1);
    end
  endfunction

  // ---------------------------------------------------------------- top side on fclk
  // The top pushes only while its registered copy of ch_ready is high, and
  // only into an entry that cmd_space shows free. Without a push the bus
  // carries random bits.
  bit   channel_up;
  bit   push_enable;
  bit   second_due;
  logic [CMD_W-1:0] second_bits;
  int   returned;

  initial begin
    cmd_push    = 1'b0;
    cmd_data    = '0;
    ret_pop     = 1'b0;
    channel_up  = 1'b0;
    push_enable = 1'b0;
    second_due  = 1'b0;
    returned    = 0;
  end

  always @(posedge fclk) begin
    channel_up <= (ch_ready === 1'b1);
  end

  always @(negedge fclk) begin
    if (second_due) begin
      cmd_push   = 1'b1;
      cmd_data   = {1'b0, second_bits[CMD_W-1:CMD_BEAT_W]};
      second_due = 1'b0;
    end else if (push_enable && channel_up && to_push.size() > 0 && cmd_space !== 3'd0 && !$isunknown(cmd_space)) begin
      record_t record;
      record   = to_push.pop_front();
      cmd_push = 1'b1;
      cmd_data = record.bits[CMD_BEAT_W-1:0];
      owe_record(record.bits);
      pushed++;
      if (trace) $display("%0.3f ns: push %s, entry %0d", $realtime, record.name, record.bits[CMD_ENTRY_LO +: ENTRY_W]);
      if (record.bits[CMD_KIND_LO +: 2] == CMD_WRITE) begin
        second_due  = 1'b1;
        second_bits = record.bits;
      end
    end else begin
      cmd_push = 1'b0;
      cmd_data = random_beat();
    end

    ret_pop = (ret_valid === 1'b1);
    if (ret_valid === 1'b1) check_return(ret_data);
    else if (ret_valid !== 1'b0 && f_rst_n === 1'b1) fail("ret_valid is unknown");
  end

  function automatic void check_return(logic [RET_W-1:0] record);
    logic [2:0]   kind;
    logic [4:0]   entry;
    logic [3:0]   line;
    logic [1:0]   format;
    logic [255:0] payload;
    kind    = record[RET_KIND_LO +: 3];
    entry   = record[RET_ENTRY_LO +: ENTRY_W];
    line    = record[RET_LINE_LO +: LINE_W];
    format  = record[RET_FORMAT_LO +: 2];
    payload = record[RET_PAYLOAD_LO +: SLOT_BITS];
    returned++;
    foreach (expected_returns[i]) begin
      expected_t want;
      want = expected_returns[i];
      if (want.kind == kind && want.entry == entry && (kind == RET_FILL_HEADER || want.line == line)) begin
        if (kind == RET_FILL_HEADER) begin
          if (payload[HDR_BASE_LO +: 32] !== want.base || payload[HDR_COUNT_LO +: 5] !== 5'($countones(PRESENT)))
            fail($sformatf("FILL_HEADER of entry %0d holds base %08h and count %0d", entry,
                           payload[HDR_BASE_LO +: 32], payload[HDR_COUNT_LO +: 5]));
        end else begin
          if (format !== want.format) fail($sformatf("return kind %0d of entry %0d line %0d has format %0d, expected %0d",
                                                     kind, entry, line, format, want.format));
          if (want.check_slot && payload !== want.slot)
            fail($sformatf("return kind %0d of entry %0d line %0d carries the wrong slot", kind, entry, line));
        end
        expected_returns.delete(i);
        return;
      end
    end
    fail($sformatf("return record kind %0d entry %0d line %0d that no pushed record owes", kind, entry, line));
  endfunction

  // ---------------------------------------------------------------- scheduler
  // Inputs are driven and outputs read at the falling edge of the channel
  // clock that the bench selects. Read beats return in command order after
  // a random latency. While hold is high no command is accepted and no
  // write beat is requested.
  typedef struct {
    logic [255:0] data;
    longint       due;
  } read_beat_t;

  typedef struct {
    logic [2:0]       op;
    logic [TAG_W-1:0] tag;
    logic [3:0]       line;
    longint           accepted;
  } write_beat_t;

  read_beat_t   read_beats [$];
  write_beat_t  write_beats [$];
  write_beat_t  requested [$];
  bit           request_history [3];
  longint       sched_cycle;
  longint       last_due;
  bit           sched_on;
  bit           hold;
  bit           in_reset_window;
  int           accepted_commands;

  // Data of every write line that the scheduler has taken
  logic [CMD_W-1:0] written [logic [TAG_W-1:0]];

  initial begin
    dfi_cmd_ready    = 1'b0;
    dfi_rddata_valid = 1'b0;
    dfi_rddata       = '0;
    dfi_wrdata_req   = 1'b0;
    sched_cycle      = 0;
    last_due         = 0;
    sched_on         = 1'b0;
    hold             = 1'b0;
    accepted_commands = 0;
    request_history  = '{0, 0, 0};
  end

  function automatic void accept(logic [2:0] op, logic [DFI_ADDR_W-1:0] addr);
    logic [36:0]      key;
    logic [TAG_W-1:0] tag;
    int               line;
    read_beat_t       beat;
    write_beat_t      write;
    key  = command_key(op, addr);
    tag  = addr[DFI_ADDR_W-1:LINE_W];
    line = addr[LINE_W-1:0];
    accepted_commands++;
    if (in_reset_window) after_reset_commands++;
    if (trace) $display("%0.3f ns: scheduler accepts %s tag %08h line %0d", $realtime, op_name(op), tag, line);
    if (!owed_commands.exists(key) || owed_commands[key] == 0) begin
      fail($sformatf("the scheduler accepted %s for tag %08h line %0d, which no pushed record owes",
                     op_name(op), tag, line));
    end else begin
      owed_commands[key]--;
    end

    case (op)
      OP_FETCH_HEADER, OP_FETCH_SLOT: begin
        beat.data = (op == OP_FETCH_HEADER) ? header_beat(tag) : slot_beat(tag, line);
        beat.due  = sched_cycle + longint'($urandom_range(2, 9));
        if (beat.due <= last_due) beat.due = last_due + 1;
        last_due  = beat.due;
        read_beats.push_back(beat);
      end
      OP_WRITE_SLOT, OP_WRITE_HEADER: begin
        write.op       = op;
        write.tag      = tag;
        write.line     = 4'(line);
        write.accepted = sched_cycle;
        write_beats.push_back(write);
      end
      default: begin
        write.op       = op;
        write.tag      = tag;
        write.line     = 4'(line);
        write.accepted = sched_cycle;
        write_beats.push_back(write);
        write_beats.push_back(write);
      end
    endcase
  endfunction

  // The write beat of a WRITE_SLOT or WRITE_HEADER of a known write record
  function automatic void check_write_beat(write_beat_t write, logic [255:0] data, logic [31:0] mask);
    logic [CMD_W-1:0] bits;
    int               line;
    if (!written.exists(write.tag)) return;
    bits = written[write.tag];
    line = bits[CMD_LINE_LO +: LINE_W];
    if (write.op == OP_WRITE_SLOT) begin
      if (mask !== 32'h0000_FFFF || data[127:0] !== d8_slot(bits))
        fail($sformatf("WRITE_SLOT beat of tag %08h: mask %08h, slot data wrong or D8 mask missing", write.tag, mask));
    end else if (write.op == OP_WRITE_HEADER) begin
      if (mask !== 32'(1) << (4 + line)
          || data[MEM_FORMATS_LO + 8 * line +: 2] !== (zero_data(bits) ? FMT_ZERO : FMT_D8))
        fail($sformatf("WRITE_HEADER beat of tag %08h: mask %08h or format byte wrong", write.tag, mask));
    end
  endfunction

  always @(negedge sched_clk) begin
    if (sched_on) begin
      bit request_now;
      sched_cycle++;

      // read beat
      if (read_beats.size() > 0 && read_beats[0].due <= sched_cycle) begin
        read_beat_t beat;
        beat             = read_beats.pop_front();
        dfi_rddata_valid = 1'b1;
        dfi_rddata       = beat.data;
      end else begin
        dfi_rddata_valid = 1'b0;
        dfi_rddata       = {8{$urandom()}};
      end

      // write beat request, and the beat three edges after a request
      request_now = !hold && write_beats.size() > 0 && write_beats[0].accepted < sched_cycle
                    && ($urandom_range(0, 99) < 70);
      dfi_wrdata_req = request_now;
      if (request_now) requested.push_back(write_beats.pop_front());
      if (dfi_wrdata_en !== request_history[2]) begin
        fail($sformatf("dfi_wrdata_en is %b, %0s wrdata_req three edges before", dfi_wrdata_en,
                       request_history[2] ? "after a" : "without a"));
      end else if (request_history[2] && requested.size() > 0) begin
        check_write_beat(requested.pop_front(), dfi_wrdata, dfi_wrdata_mask);
      end
      request_history[2] = request_history[1];
      request_history[1] = request_history[0];
      request_history[0] = request_now;

      // command, accepted at the next rising edge
      if ($isunknown(dfi_cmd_valid)) fail("dfi_cmd_valid is unknown");
      dfi_cmd_ready = !hold && ($urandom_range(0, 99) < 75);
      if (dfi_cmd_valid === 1'b1 && dfi_cmd_ready) accept(dfi_cmd_op, dfi_cmd_addr);
    end
  end

  // ---------------------------------------------------------------- reset window probe
  // The fclk side's timed reset reaches the command FIFO words at the third
  // fclk edge after f_rst_n falls. If the channel clock has no edge before
  // then, the channel side meets two edges afterwards at which it still
  // reads the words and is not yet in reset.
  int  channel_edges;
  int  fclk_edges;
  bit  counting;
  int  paused_windows [2];

  always @(posedge dut.cclk) if (counting) channel_edges++;
  always @(posedge fclk)     if (counting) fclk_edges++;

  // ---------------------------------------------------------------- phases
  task automatic abort(string text);
    fail(text);
    $display("%0d errors", errors);
    $display("CMD FIFO RESET FAIL");
    $finish;
  endtask

  // Waits until every pushed record has gone through and nothing is owed
  task automatic drain(string what);
    int waited;
    waited = 0;
    while (to_push.size() > 0 || second_due || read_beats.size() > 0 || write_beats.size() > 0
           || requested.size() > 0 || dfi_cmd_valid !== 1'b0 || expected_returns.size() > 0) begin
      @(negedge fclk);
      waited++;
      if (waited > DRAIN_CYCLES) begin
        foreach (expected_returns[i])
          fail($sformatf("%s: return kind %0d of entry %0d line %0d never came", what, expected_returns[i].kind,
                         expected_returns[i].entry, expected_returns[i].line));
        abort($sformatf("%s: %0d records unpushed, %0d read and %0d write beats owed, dfi_cmd_valid %b",
                        what, to_push.size(), read_beats.size(), write_beats.size() + requested.size(), dfi_cmd_valid));
      end
    end
  endtask

  task automatic queue_write(logic [TAG_W-1:0] tag, int line, bit zero_line);
    record_t record;
    record = write_record(tag, line, zero_line);
    written[tag] = record.bits;
    to_push.push_back(record);
  endtask

  // Fills and writes with the scheduler taking commands
  task automatic traffic(string what);
    to_push.push_back(fetch_record(new_tag()));
    queue_write(new_tag(), $urandom_range(0, 15), 1'b0);
    to_push.push_back(fetch_record(new_tag()));
    queue_write(new_tag(), $urandom_range(0, 15), 1'b1);
    drain(what);
  endtask

  // Records that wait: with dfi_cmd_ready low, a D8 write and a ZERO write
  // fill three of the four DFI command entries, the next write stops in the
  // re-encoder, and the later records stay in the command FIFO. The fill
  // parser stays idle.
  task automatic stall(int round);
    int waited;
    hold = 1'b1;
    queue_write(new_tag(), $urandom_range(0, 15), 1'b0);
    queue_write(new_tag(), $urandom_range(0, 15), 1'b1);
    for (int write = 0; write < 4; write++) queue_write(new_tag(), $urandom_range(0, 15), 1'b0);
    to_push.push_back(fetch_record(new_tag()));
    waited = 0;
    while (to_push.size() > 0 || second_due) begin
      @(negedge fclk);
      waited++;
      if (waited > 200) break;
    end
    to_push.delete();
    repeat (40) @(negedge fclk);
    if (cmd_space === 3'd4) fail($sformatf("round %0d: no record waits in the command FIFO", round));
    if (dfi_cmd_valid !== 1'b1) fail($sformatf("round %0d: no command waits for the scheduler", round));
  endtask

  // rate_lo changes, f_rst_n falls 2.0 to 3.3 ns later for 17 to 20 ns
  task automatic switch_with_reset(int round, bit to_lo);
    real   delay;
    real   length;
    int    waited;
    logic [36:0] waiting;
    bit    owed_seen;

    #(0.001 * $urandom_range(0, 999));
    delay  = 0.001 * $urandom_range(2000, 3300);
    length = 0.001 * $urandom_range(17000, 20000);
    rate_lo = to_lo;
    #(delay);
    waiting         = command_key(dfi_cmd_op, dfi_cmd_addr);
    f_rst_n         = 1'b0;
    push_enable     = 1'b0;
    in_reset_window = 1'b1;
    expected_returns.delete();
    channel_edges   = 0;
    fclk_edges      = 0;
    counting        = 1'b1;
    wait (fclk_edges == 3);
    counting = 1'b0;
    if (channel_edges == 0) paused_windows[to_lo]++;
    if (trace) $display("%0.3f ns: round %0d, f_rst_n asserted %0.3f ns after rate_lo, %0d channel edges before the fclk side's reset",
                        $realtime, round, delay, channel_edges);
    #(length - (3.0 * FCLK_NS));
    f_rst_n = 1'b1;

    // the mux follows rate_lo, then the scheduler moves to the new clock
    waited = 0;
    while (rate_lo_active !== to_lo) begin
      @(negedge fclk);
      waited++;
      if (waited > 200) abort($sformatf("round %0d: rate_lo_active did not follow rate_lo", round));
    end
    @(negedge sched_clk);
    sched_lo = to_lo;
    repeat (2) @(posedge sched_clk);
    hold = 1'b0;

    // ch_ready rises once both sides are out of reset
    waited = 0;
    while (ch_ready !== 1'b1) begin
      @(negedge fclk);
      waited++;
      if (waited > 2000) abort($sformatf("round %0d: ch_ready did not rise after f_rst_n", round));
    end

    // the command that waited at the reset is still owed and is taken
    owed_seen = owed_commands.exists(waiting) && owed_commands[waiting] > 0;
    drain($sformatf("round %0d after the reset", round));
    if (owed_seen && owed_commands[waiting] != 0)
      fail($sformatf("round %0d: %s for address %09h waited at the reset and was not taken", round,
                     op_name(waiting[36:34]), waiting[33:0]));
    in_reset_window = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int waited;
    int commands_after;

    trace             = $test$plusargs("trace");
    errors            = 0;
    pushed            = 0;
    next_entry        = '0;
    in_reset_window   = 1'b0;
    counting          = 1'b0;
    paused_windows[0] = 0;
    paused_windows[1] = 0;
    after_reset_commands = 0;

    // both resets at the partition's minimum length, from X
    #(80.0 + 0.3);
    f_rst_n = 1'b1;
    m_rst_n = 1'b1;
    waited  = 0;
    while (ch_ready !== 1'b1) begin
      @(negedge fclk);
      waited++;
      if (waited > 2000) abort("ch_ready did not rise after the first reset");
    end
    sched_on    = 1'b1;
    push_enable = 1'b1;
    $display("out of reset at %0.3f ns", $realtime);

    for (int round = 0; round < ROUNDS; round++) begin
      bit to_lo;
      to_lo = (round % 2) == 0;
      traffic($sformatf("round %0d before the stall", round));
      stall(round);
      switch_with_reset(round, to_lo);

      // the first records after ch_ready rises
      push_enable = 1'b1;
      traffic($sformatf("round %0d after the reset", round));
      $display("round %0d: switched to %s with f_rst_n, %0d commands taken so far", round,
               to_lo ? "mclk_lo" : "mclk_hi", accepted_commands);
    end

    $display("%0d records pushed, %0d commands taken, %0d of them between an f_rst_n and the next push, %0d return records",
             pushed, accepted_commands, after_reset_commands, returned);
    $display("resets that found the channel clock paused: %0d switching to mclk_lo, %0d to mclk_hi",
             paused_windows[1], paused_windows[0]);
    if (paused_windows[0] + paused_windows[1] == 0)
      fail("no reset found the channel clock paused, so the run did not test its case");
    if (after_reset_commands == 0) fail("no command waited through an f_rst_n");

    $display("%0d errors", errors);
    if (errors == 0) $display("CMD FIFO RESET PASS");
    else             $display("CMD FIFO RESET FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    abort("watchdog: the run did not end");
  end

endmodule
