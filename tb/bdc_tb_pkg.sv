// ============================================================================
// bdc_tb_pkg.sv
// Testbench state, line formats and scoreboard rules
// ============================================================================

package bdc_tb_pkg;

  typedef bit [511:0] line_t;
  typedef bit [255:0] slot_t;
  typedef bit [29:0]  tag_t;
  typedef bit [33:0]  lkey_t;

  // ---------------------------------------------------------------- codes from the datasheet
  localparam bit [2:0] ST_HIT    = 3'd0;
  localparam bit [2:0] ST_ACK    = 3'd1;
  localparam bit [2:0] ST_MISS   = 3'd2;
  localparam bit [2:0] ST_RETRY  = 3'd3;
  localparam bit [2:0] ST_BYPASS = 3'd4;

  localparam bit [2:0] OP_FETCH_HEADER = 3'd0;
  localparam bit [2:0] OP_FETCH_SLOT   = 3'd1;
  localparam bit [2:0] OP_WRITE_SLOT   = 3'd2;
  localparam bit [2:0] OP_WRITE_HEADER = 3'd3;
  localparam bit [2:0] OP_WRITE_LINE   = 3'd4;

  localparam bit [1:0] FMT_ZERO = 2'd0;
  localparam bit [1:0] FMT_D8   = 2'd1;
  localparam bit [1:0] FMT_D16  = 2'd2;
  localparam bit [1:0] FMT_OVER = 2'd3;

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CONTROL     = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_HITS        = 12'h010;
  localparam bit [11:0] REG_MISSES      = 12'h014;
  localparam bit [11:0] REG_RETRIES     = 12'h018;
  localparam bit [11:0] REG_FILLS       = 12'h01C;
  localparam bit [11:0] REG_WRITES      = 12'h020;
  localparam bit [11:0] REG_SPLITS      = 12'h024;
  localparam bit [11:0] REG_FILL_ERRORS = 12'h028;
  localparam bit [31:0] ID_VALUE        = 32'h0BDC0100;

  localparam int RESPONSE_LATENCY = 6;
  localparam int WRDATA_LATENCY   = 3;

  // ---------------------------------------------------------------- run state
  int unsigned errors;
  int unsigned error_limit = 10;
  bit          trace_on    = 1'b1;
  bit          debug_dfi;
  bit          powered_on;

  function automatic void fail(string message);
    tb_lib::fail(message);
  endfunction

  function automatic void note(string message);
    tb_lib::note(message);
  endfunction

  // ---------------------------------------------------------------- random numbers
  // xorshift64* keeps the sequence independent of the simulator's own
  // generator. The generator and the larger helpers are static class methods
  // because Verilator keeps those out of line; inlined at every call they
  // made the bench's C++ too large to compile.
  class tb_random;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function void seed(int unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    static function int unsigned below(int unsigned n);
      if (n == 0) return 0;
      return next() % n;
    endfunction

    static function bit [511:0] line();
      bit [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic int unsigned rnd32();
    return tb_random::next();
  endfunction

  function automatic void rng_seed(int unsigned seed);
    tb_random::seed(seed);
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    return tb_random::below(n);
  endfunction

  function automatic int unsigned rrange(int unsigned low, int unsigned high);
    return low + tb_random::below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return tb_random::below(100) < percent;
  endfunction

  function automatic line_t rnd_line();
    return tb_random::line();
  endfunction

  // ---------------------------------------------------------------- line formats
  function automatic bit fits(bit [31:0] delta, int bits);
    bit [31:0] upper;
    upper = delta >> (bits - 1);
    return (upper == 0) || (upper == (32'hFFFF_FFFF >> (bits - 1)));
  endfunction

  function automatic bit [1:0] classify(line_t value, bit [31:0] base);
    bit d8;
    bit d16;
    if (value == '0) return FMT_ZERO;
    d8  = 1'b1;
    d16 = 1'b1;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] delta;
      delta = value[32*i +: 32] - base;
      if (!fits(delta, 8))  d8  = 1'b0;
      if (!fits(delta, 16)) d16 = 1'b0;
    end
    if (d8)  return FMT_D8;
    if (d16) return FMT_D16;
    return FMT_OVER;
  endfunction

  function automatic slot_t pack(line_t value, bit [31:0] base, bit [1:0] format);
    slot_t slot;
    slot = '0;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] delta;
      delta = value[32*i +: 32] - base;
      if (format == FMT_D8)  slot[8*i +: 8]   = delta[7:0];
      if (format == FMT_D16) slot[16*i +: 16] = delta[15:0];
    end
    return slot;
  endfunction

  function automatic line_t unpack(slot_t slot, bit [31:0] base, bit [1:0] format);
    line_t value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      if (format == FMT_D8)  value[32*i +: 32] = base + {{24{slot[8*i+7]}}, slot[8*i +: 8]};
      if (format == FMT_D16) value[32*i +: 32] = base + {{16{slot[16*i+15]}}, slot[16*i +: 16]};
    end
    return value;
  endfunction

  function automatic line_t merge(line_t old_value, line_t data, bit [63:0] mask);
    line_t value;
    value = old_value;
    for (int k = 0; k < 64; k++) begin
      if (mask[k]) value[8*k +: 8] = data[8*k +: 8];
    end
    return value;
  endfunction

  // Word-wise hash of a line, the same as the trace checker's
  function automatic bit [31:0] line_hash(line_t value);
    bit [31:0] hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < 16; i++) begin
      hash = hash ^ value[32*i +: 32];
      hash = hash * 32'h0100_0193;
    end
    return hash;
  endfunction

  function automatic bit [1:0] channel_of(tag_t tag);
    return tag[1:0];
  endfunction

  function automatic lkey_t key_of(bit [39:0] addr);
    return addr[39:6];
  endfunction

  // ---------------------------------------------------------------- memory image
  bit [255:0] mem_header [tag_t];
  slot_t      mem_slot   [lkey_t];
  line_t      mem_line   [lkey_t];

  function automatic bit [255:0] make_header(tag_t tag, bit [31:0] base, bit [31:0] formats, bit split);
    bit [255:0] header;
    header = '0;
    header[31:0] = base;
    for (int i = 0; i < 16; i++) header[32 + 8*i +: 8] = {6'd0, formats[2*i +: 2]};
    header[160 +: 32] = {2'b00, tag};
    header[192]       = split;
    return header;
  endfunction

  function automatic bit header_split(bit [255:0] header);
    return header[192];
  endfunction

  function automatic bit header_code3(bit [255:0] header);
    for (int i = 0; i < 16; i++) if (header[32 + 8*i +: 2] == FMT_OVER) return 1'b1;
    return 1'b0;
  endfunction

  function automatic tag_t header_tag(bit [255:0] header);
    return header[189:160];
  endfunction

  function automatic bit [1:0] header_format(bit [255:0] header, int line);
    return header[32 + 8*line +: 2];
  endfunction

  function automatic line_t mem_decode(tag_t tag, int line);
    return tb_lib::mem_decode(tag, line);
  endfunction

  // ---------------------------------------------------------------- groups and the L2 view
  typedef struct {
    tag_t        tag;
    bit   [31:0] base;
    bit          bad;
    bit          split;
    bit          filled;
    real         filled_time;
    bit  [255:0] header;
  } group_t;

  group_t groups [tag_t];
  tag_t   group_list[$];
  line_t  view [lkey_t];
  bit     uncertain [lkey_t];
  line_t  candidates [lkey_t][$];

  function automatic bit [39:0] line_addr(tag_t tag, int line);
    return {tag, 4'(line), 6'd0};
  endfunction

  // Kinds of group image
  localparam int GROUP_PLAIN       = 0;
  localparam int GROUP_SPLIT       = 1;
  localparam int GROUP_FOREIGN     = 2;
  localparam int GROUP_ZERO        = 3;
  localparam int GROUP_SPLIT_CODE3 = 4;
  localparam int GROUP_CODE3       = 5;

  // One group's image: random lines in the given mix of formats
  function automatic void make_group(tag_t tag, int kind, int zero_pct, int d8_pct);
    tb_lib::make_group(tag, kind, zero_pct, d8_pct);
  endfunction

  function automatic tag_t new_tag(int channel);
    return tb_lib::new_tag(channel);
  endfunction

  function automatic void print_image();
    tb_lib::print_image();
  endfunction

  function automatic void print_final_image();
    tb_lib::print_final_image();
  endfunction

  // ---------------------------------------------------------------- channel state seen by the bench
  bit       rate_lo;
  bit [3:0] fill_enable = 4'hF;
  real      fill_enable_changed;
  int unsigned reset_epoch;

  // Scheduler knobs, per channel
  int unsigned ready_pct   [4] = '{90, 90, 90, 90};
  int unsigned latency_min [4] = '{1, 1, 1, 1};
  int unsigned latency_max [4] = '{8, 8, 8, 8};
  int unsigned wrreq_pct   [4] = '{80, 80, 80, 80};
  bit          hold_ready  [4];
  bit          hold_wrreq  [4];
  bit          hold_read   [4];
  int unsigned split_stop  [4];
  bit          quiet;

  // Values of split_stop: write data requests stop once the split's last
  // old line is accepted, or once the first beat of that line is requested
  localparam int STOP_NONE        = 0;
  localparam int STOP_AT_ACCEPT   = 1;
  localparam int STOP_AFTER_FIRST = 2;

  // Per-channel activity that the drain waits for
  int unsigned sched_busy   [4];
  bit          sched_command[4];

  // Read beats the scheduler still owes, and when it drove the last one
  int unsigned sched_owed   [4];
  real         last_beat_ns [4];

  // ---------------------------------------------------------------- expected DFI writes
  typedef struct {
    tag_t        tag;
    bit   [3:0]  line;
    line_t       old_value;
    line_t       value;
    bit   [1:0]  format;
    slot_t       slot;
    bit          slot_done;
    bit          header_issued;
    bit          optional;
  } write_t;

  write_t pending_writes [4][$];

  // Splits: one record per group in order of the overflowing ACK
  typedef struct {
    tag_t        tag;
    bit   [15:0] old_seen;
    bit          header_issued;
    bit          optional;
  } split_t;

  split_t split_queue  [4][$];
  line_t  split_old    [lkey_t];
  write_t split_writes [4][$];

  // ---------------------------------------------------------------- fills
  typedef struct {
    int unsigned id;
    bit          active;
    tag_t        tag;
    bit          stale;
    real         accepted;
    bit          header_back;
    bit   [15:0] wanted;
    bit   [15:0] asked;
    bit   [15:0] back;
    bit          good;
    bit          error;
    bit          done;
  } fill_t;

  typedef struct {
    tag_t        tag;
    bit          stale;
    real         accepted;
  } fetch_t;

  fill_t       fill          [4];
  int unsigned fill_next_id = 1;
  tag_t        miss_tags     [4][$];
  real         miss_times    [4][$];
  fetch_t      fetch_tags    [4][$];
  int unsigned miss_number   [4];
  real         fill_done_at  [4][$];
  bit          stale_ok      [4];

  // Event counts as the registers must show them
  int unsigned count_hit;
  int unsigned count_miss;
  int unsigned count_retry;
  int unsigned count_ack;
  int unsigned count_bypass;
  int unsigned count_fill;
  int unsigned count_split;
  int unsigned count_fill_error;

  function automatic void fill_complete(int channel);
    tb_lib::fill_complete(channel);
  endfunction

  // MISS responses and FETCH_HEADER commands pair up in order on each
  // channel. After a fabric reset, headers left in the DFI queue may come
  // first; they are dropped here and their fills are not counted.
  function automatic void pair_fetch(int channel);
    tb_lib::pair_fetch(channel);
  endfunction

  // ---------------------------------------------------------------- requests
  typedef struct {
    bit          write;
    bit   [39:0] addr;
    line_t       wdata;
    bit   [63:0] wmask;
    int unsigned serial;
    int unsigned tries;
  } op_t;

  typedef struct {
    op_t         op;
    longint      cycle;
    real         time_ns;
    int unsigned epoch;
    bit   [7:0]  id;
  } accepted_t;

  op_t         op_queue[$];
  op_t         replay_queue[$];
  longint      replay_cycle[$];
  accepted_t   inflight[$];
  int unsigned serial_next = 1;
  int unsigned issue_gap_pct = 0;
  int unsigned replay_delay_max = 6;
  int unsigned max_tries = 3000;
  bit [2:0]    first_status [int unsigned];
  bit [2:0]    last_status [int unsigned];
  longint      accepted_cycle [int unsigned];
  bit          quiet_inputs;
  real         last_status_time [int unsigned];
  longint      fclk_cycle;
  bit          hit_phase;
  longint      hit_cycles[$];
  bit          ack_phase;
  longint      ack_cycles[$];

  function automatic int unsigned push_read(bit [39:0] addr);
    return tb_lib::push_read(addr);
  endfunction

  function automatic int unsigned push_write(bit [39:0] addr, line_t data, bit [63:0] mask);
    return tb_lib::push_write(addr, data, mask);
  endfunction

  function automatic bit requests_idle();
    return tb_lib::requests_idle();
  endfunction

  function automatic bit writes_idle();
    return tb_lib::writes_idle();
  endfunction

  // ---------------------------------------------------------------- write bookkeeping at ACK
  function automatic void accept_write(bit [39:0] addr, line_t data, bit [63:0] mask);
    tb_lib::accept_write(addr, data, mask);
  endfunction

  // ---------------------------------------------------------------- request data
  function automatic line_t make_data(tag_t tag, int style);
    return tb_lib::make_data(tag, style);
  endfunction

  function automatic bit [63:0] make_mask(int style);
    return tb_lib::make_mask(style);
  endfunction

  function automatic int unsigned random_write(tag_t tag, int line, bit overflow);
    return tb_lib::random_write(tag, line, overflow);
  endfunction

  function automatic tag_t add_group(int channel, int kind);
    return tb_lib::add_group(channel, kind);
  endfunction

  // ---------------------------------------------------------------- resets
  // Every line with a write not yet in memory becomes uncertain: its value is
  // taken from memory once the channels are quiet, and must be one of the
  // values that a prefix of those writes gives (torn lines only after m_rst_n).
  function automatic void add_candidate(write_t write);
    tb_lib::add_candidate(write);
  endfunction

  function automatic void reset_bookkeeping(bit fabric, bit channel_reset);
    tb_lib::reset_bookkeeping(fabric, channel_reset);
  endfunction

  // Lost requests at a fabric reset: their writes may still have reached the channel
  function automatic void drop_inflight();
    tb_lib::drop_inflight();
  endfunction

  // Called once the channels are quiet after a reset
  function automatic void resync(bit strict);
    tb_lib::resync(strict);
  endfunction

  // ---------------------------------------------------------------- final memory check
  function automatic void check_memory();
    tb_lib::check_memory();
  endfunction

  // ---------------------------------------------------------------- start state
  // Gate-level runs start every variable at random, so the state is set here
  function automatic void init_state();
    errors              = 0;
    debug_dfi           = 1'b0;
    powered_on          = 1'b0;
    rate_lo             = 1'b0;
    fill_enable         = 4'hF;
    fill_enable_changed = -1.0e6;
    reset_epoch         = 0;
    quiet               = 1'b0;
    quiet_inputs        = 1'b0;
    hit_phase           = 1'b0;
    ack_phase           = 1'b0;
    fclk_cycle          = 0;
    serial_next         = 1;
    issue_gap_pct       = 0;
    replay_delay_max    = 6;
    max_tries           = 3000;
    fill_next_id        = 1;
    count_hit           = 0;
    count_miss          = 0;
    count_retry         = 0;
    count_ack           = 0;
    count_bypass        = 0;
    count_fill          = 0;
    count_split         = 0;
    count_fill_error    = 0;
    for (int c = 0; c < 4; c++) begin
      ready_pct[c]     = 90;
      latency_min[c]   = 1;
      latency_max[c]   = 8;
      wrreq_pct[c]     = 80;
      hold_ready[c]    = 1'b0;
      hold_wrreq[c]    = 1'b0;
      hold_read[c]     = 1'b0;
      split_stop[c]    = STOP_NONE;
      sched_busy[c]    = 0;
      sched_command[c] = 1'b0;
      sched_owed[c]    = 0;
      last_beat_ns[c]  = -1.0e6;
      miss_number[c]   = 0;
      stale_ok[c]      = 1'b0;
      fill[c]          = '{default: 0};
    end
  endfunction

  // ---------------------------------------------------------------- out-of-line helpers
  class tb_lib;

    static function void fail(string message);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL (%0d errors, stopping)", errors);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction

    static function void make_group(tag_t tag, int kind, int zero_pct, int d8_pct);
      group_t     group;
      bit  [31:0] formats;
      bit  [31:0] base;
      case (rnd(4))
        0:       base = rnd32();
        1:       base = 32'(rnd(256)) - 32'd128;
        2:       base = 32'h7FFF_FF80 + 32'(rnd(256));
        default: base = rnd32() & 32'hFFFF_0000;
      endcase
      group.tag         = tag;
      group.base        = base;
      group.bad         = (kind == GROUP_FOREIGN || kind == GROUP_SPLIT_CODE3 || kind == GROUP_CODE3);
      group.split       = (kind == GROUP_SPLIT || kind == GROUP_SPLIT_CODE3);
      group.filled      = 1'b0;
      group.filled_time = 0.0;
      formats           = '0;
      for (int i = 0; i < 16; i++) begin
        line_t value;
        line_t filler;
        int    pick;
        lkey_t key;
        key  = {tag, 4'(i)};
        pick = rnd(100);
        value = '0;
        if (kind == GROUP_ZERO) begin
          value = '0;
        end else if (group.split) begin
          value = rnd_line();
        end else if (pick >= zero_pct) begin
          for (int w = 0; w < 16; w++) begin
            bit [31:0] delta;
            if (pick < zero_pct + d8_pct) delta = 32'(rnd(256)) - 32'd128;
            else                          delta = 32'(rnd(65536)) - 32'd32768;
            value[32*w +: 32] = base + delta;
          end
        end
        view[key]     = value;
        mem_line[key] = rnd_line();
        filler = rnd_line();
        if (group.split) begin
          mem_line[key] = value;
          mem_slot[key] = filler[255:0];
        end else begin
          bit [1:0] format;
          format = classify(value, base);
          formats[2*i +: 2] = format;
          mem_slot[key] = pack(value, base, format);
          if (format == FMT_D8) mem_slot[key][255:128] = filler[127:0];
        end
      end

      // A split group keeps stale format bytes of codes 0 to 2; a code 3
      // anywhere in the header marks it corrupt, split flag or not
      if (group.split) begin
        formats = rnd32();
        for (int i = 0; i < 16; i++) if (formats[2*i +: 2] == FMT_OVER) formats[2*i +: 2] = FMT_D16;
      end
      if (kind == GROUP_SPLIT_CODE3 || kind == GROUP_CODE3) formats[2*rnd(16) +: 2] = FMT_OVER;
      mem_header[tag] = make_header(kind == GROUP_FOREIGN ? tag ^ 30'h0000_0400 : tag, base, formats, group.split);
      group.header    = mem_header[tag];
      groups[tag] = group;
      group_list.push_back(tag);
    endfunction

    static function tag_t new_tag(int channel);
      tag_t        tag;
      bit   [31:0] upper;
      do begin
        upper = rnd32();
        tag   = {upper[27:0], 2'(channel)};
      end while (groups.exists(tag));
      return tag;
    endfunction

    static function void print_image();
      if (!trace_on) return;
      foreach (group_list[g]) begin
        tag_t tag;
        tag = group_list[g];
        $display("IMG %08h H %064h", tag, mem_header[tag]);
        for (int i = 0; i < 16; i++) begin
          if (header_split(mem_header[tag])) $display("IMG %08h L %0d %0128h", tag, i, mem_line[{tag, 4'(i)}]);
          else                               $display("IMG %08h S %0d %064h", tag, i, mem_slot[{tag, 4'(i)}]);
        end
      end
    endfunction

    static function void print_final_image();
      if (!trace_on) return;
      foreach (group_list[g]) begin
        tag_t tag;
        tag = group_list[g];
        $display("FIN %08h H %064h", tag, mem_header[tag]);
        for (int i = 0; i < 16; i++) begin
          if (header_split(mem_header[tag])) $display("FIN %08h L %0d %0128h", tag, i, mem_line[{tag, 4'(i)}]);
          else                               $display("FIN %08h S %0d %064h", tag, i, mem_slot[{tag, 4'(i)}]);
        end
      end
    endfunction

    static function void fill_complete(int channel);
      fill_done_at[channel].push_back($realtime);
      count_fill++;
      if (fill[channel].error) count_fill_error++;
      if (fill[channel].good && groups.exists(fill[channel].tag)) begin
        groups[fill[channel].tag].filled      = 1'b1;
        groups[fill[channel].tag].filled_time = $realtime;
      end
    endfunction

    static function void pair_fetch(int channel);
      while (miss_tags[channel].size() > 0 && fetch_tags[channel].size() > 0) begin
        tag_t   missed;
        fetch_t fetched;
        missed  = miss_tags[channel][0];
        fetched = fetch_tags[channel][0];
        if (fetched.stale && (fetched.tag != missed || fetched.accepted < miss_times[channel][0])) begin
          void'(fetch_tags[channel].pop_front());
          continue;
        end
        void'(miss_tags[channel].pop_front());
        void'(miss_times[channel].pop_front());
        void'(fetch_tags[channel].pop_front());
        if (missed != fetched.tag)
          fail($sformatf("channel %0d: FETCH_HEADER for group %08h, but the MISS was for group %08h",
                         channel, fetched.tag, missed));
        if (fetched.stale && fill[channel].active && fill[channel].accepted == fetched.accepted) begin
          fill[channel].stale = 1'b0;
          stale_ok[channel]   = 1'b0;
          if (fill[channel].done) fill_complete(channel);
        end
      end
    endfunction

    static function int unsigned push_read(bit [39:0] addr);
      op_t op;
      op.write  = 1'b0;
      op.addr   = addr;
      op.wdata  = '0;
      op.wmask  = '0;
      op.serial = serial_next++;
      op.tries  = 0;
      op_queue.push_back(op);
      return op.serial;
    endfunction

    static function int unsigned push_write(bit [39:0] addr, line_t data, bit [63:0] mask);
      op_t op;
      op.write  = 1'b1;
      op.addr   = addr;
      op.wdata  = data;
      op.wmask  = mask;
      op.serial = serial_next++;
      op.tries  = 0;
      op_queue.push_back(op);
      return op.serial;
    endfunction

    static function bit requests_idle();
      return op_queue.size() == 0 && replay_queue.size() == 0 && inflight.size() == 0;
    endfunction

    static function bit writes_idle();
      for (int c = 0; c < 4; c++) begin
        foreach (pending_writes[c][i]) if (!pending_writes[c][i].optional) return 1'b0;
        foreach (split_queue[c][i])    if (!split_queue[c][i].optional)    return 1'b0;
        if (sched_busy[c] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    static function void accept_write(bit [39:0] addr, line_t data, bit [63:0] mask);
      tag_t     tag;
      lkey_t    key;
      int       channel;
      line_t    old_value;
      line_t    value;
      bit [1:0] format;
      write_t   write;
      bit       splitting;
      tag     = addr[39:10];
      key     = key_of(addr);
      channel = channel_of(tag);
      old_value = view[key];
      value     = merge(old_value, data, mask);
      format    = classify(value, groups[tag].base);
      splitting = 1'b0;
      foreach (split_queue[channel][i]) if (split_queue[channel][i].tag == tag) splitting = 1'b1;
      write.tag       = tag;
      write.line      = addr[9:6];
      write.old_value = old_value;
      write.value     = value;
      write.format    = format;
      write.slot      = pack(value, groups[tag].base, format);
      write.slot_done     = 1'b0;
      write.header_issued = 1'b0;
      write.optional      = 1'b0;
      if (!splitting && format == FMT_OVER) begin
        split_t split;
        split.tag      = tag;
        split.old_seen      = '0;
        split.header_issued = 1'b0;
        split.optional      = 1'b0;
        for (int i = 0; i < 16; i++) split_old[{tag, 4'(i)}] = view[{tag, 4'(i)}];
        split_queue[channel].push_back(split);
        groups[tag].split = 1'b1;
        splitting         = 1'b1;
      end
      if (splitting) split_writes[channel].push_back(write);
      else           pending_writes[channel].push_back(write);
      view[key] = value;
    endfunction

    static function void add_candidate(write_t write);
      lkey_t key;
      key = {write.tag, write.line};
      if (!uncertain.exists(key)) begin
        uncertain[key] = 1'b1;
        candidates[key].delete();
        candidates[key].push_back(write.old_value);
      end
      candidates[key].push_back(write.value);
      if (trace_on) $display("T %0d UNCERTAIN %08h %0d", fclk_cycle, write.tag, write.line);
    endfunction

    // A split that has not set its flag leaves memory with either the old
    // lines or, once the flag is written, every line as the L2 sees it,
    // queued lines whose WRITE_LINE has already gone out included
    static function void add_split_candidates(tag_t tag);
      for (int i = 0; i < 16; i++) begin
        write_t write;
        lkey_t  key;
        key   = {tag, 4'(i)};
        write = '{default: 0};
        write.tag       = tag;
        write.line      = 4'(i);
        write.old_value = split_old.exists(key) ? split_old[key] : view[key];
        write.value     = view[key];
        add_candidate(write);
      end
    endfunction

    static function void reset_bookkeeping(bit fabric, bit channel_reset);
      reset_epoch++;
      for (int c = 0; c < 4; c++) begin
        foreach (pending_writes[c][i]) add_candidate(pending_writes[c][i]);
        foreach (split_writes[c][i])   add_candidate(split_writes[c][i]);
        foreach (split_queue[c][i])    add_split_candidates(split_queue[c][i].tag);
        miss_tags[c].delete();
        miss_times[c].delete();
        fetch_tags[c].delete();
        fill[c].active = 1'b0;
        fill_done_at[c].delete();
        miss_number[c] = 0;
        if (channel_reset) begin
          pending_writes[c].delete();
          split_writes[c].delete();
          split_queue[c].delete();
        end else begin
          foreach (pending_writes[c][i]) pending_writes[c][i].optional = 1'b1;
          foreach (split_writes[c][i])   split_writes[c][i].optional   = 1'b1;
          foreach (split_queue[c][i])    split_queue[c][i].optional    = 1'b1;
        end
      end

      // Either reset invalidates every entry, so every group is fetched again
      foreach (groups[t]) groups[t].filled = 1'b0;
      if (fabric) begin
        for (int c = 0; c < 4; c++) stale_ok[c] = 1'b1;
        count_hit        = 0;
        count_miss       = 0;
        count_retry      = 0;
        count_ack        = 0;
        count_bypass     = 0;
        count_fill       = 0;
        count_split      = 0;
        count_fill_error = 0;
      end
    endfunction

    static function void drop_inflight();
      while (inflight.size() > 0) begin
        accepted_t entry;
        entry = inflight.pop_front();
        if (!entry.op.write) begin
          replay_queue.push_back(entry.op);
          replay_cycle.push_back(fclk_cycle);
        end
        if (entry.op.write && groups.exists(entry.op.addr[39:10]) && groups[entry.op.addr[39:10]].filled) begin
          write_t   write;
          tag_t     tag;
          tag = entry.op.addr[39:10];
          write.tag       = tag;
          write.line      = entry.op.addr[9:6];
          write.old_value = view[key_of(entry.op.addr)];
          write.value     = merge(write.old_value, entry.op.wdata, entry.op.wmask);
          write.format    = classify(write.value, groups[tag].base);
          write.slot      = pack(write.value, groups[tag].base, write.format);
          write.slot_done     = 1'b0;
          write.header_issued = 1'b0;
          write.optional      = 1'b1;
          if (write.format != FMT_OVER) begin
            pending_writes[channel_of(tag)].push_back(write);
            add_candidate(write);
          end
        end
      end
    endfunction

    static function void resync(bit strict);
      foreach (uncertain[key]) begin
        line_t value;
        line_t allowed[$];
        bit    found;
        value = mem_decode(key[33:4], int'(key[3:0]));
        found = 1'b0;
        allowed = candidates[key];
        foreach (allowed[i]) if (allowed[i] == value) found = 1'b1;
        if (!found) begin
          if (strict) fail($sformatf("after reset, line %08h.%0d in memory is none of the values its writes allow", key[33:4], key[3:0]));
          else        note($sformatf("line %08h.%0d torn by a channel reset", key[33:4], key[3:0]));
        end
        view[key] = value;
        if (trace_on) $display("T %0d RESYNC %08h %0d %0128h", fclk_cycle, key[33:4], key[3:0], value);
      end
      uncertain.delete();
      candidates.delete();
      for (int c = 0; c < 4; c++) begin
        pending_writes[c].delete();
        split_writes[c].delete();
        split_queue[c].delete();
        stale_ok[c] = 1'b0;
      end
      foreach (groups[t]) begin
        if (groups[t].split != header_split(mem_header[t]) && trace_on)
          $display("T %0d SPLIT %08h %0d", fclk_cycle, t, header_split(mem_header[t]));
        groups[t].split = header_split(mem_header[t]);
      end
    endfunction

    static function void check_memory();
      int unsigned checked;
      checked = 0;
      for (int g = 0; g < group_list.size(); g++) begin
        tag_t tag;
        tag = group_list[g];
        if (groups[tag].bad) begin
          if (mem_header[tag] != groups[tag].header) fail($sformatf("group %08h: corrupt header was rewritten", tag));
        end else begin
          if (header_split(mem_header[tag]) != groups[tag].split)
            fail($sformatf("group %08h: split flag in memory is %0d, expected %0d", tag,
                           header_split(mem_header[tag]), groups[tag].split));
          for (int i = 0; i < 16; i++) begin
            line_t value;
            value   = mem_decode(tag, i);
            checked = checked + 1;
            if (value != view[{tag, 4'(i)}])
              fail($sformatf("memory of line %08h.%0d is %0128h, expected %0128h", tag, i, value, view[{tag, 4'(i)}]));
            if (!header_split(mem_header[tag]) && header_format(mem_header[tag], i) != classify(value, groups[tag].base))
              fail($sformatf("line %08h.%0d stored as format %0d, not the format the datasheet gives", tag, i,
                             header_format(mem_header[tag], i)));
          end
        end
      end
      $display("memory check: %0d lines of %0d groups", checked, group_list.size());
    endfunction

    static function line_t mem_decode(tag_t tag, int line);
      bit [255:0] header;
      lkey_t      key;
      header = mem_header.exists(tag) ? mem_header[tag] : '0;
      key    = {tag, 4'(line)};
      if (header_split(header)) return mem_line.exists(key) ? mem_line[key] : '0;
      return unpack(mem_slot.exists(key) ? mem_slot[key] : '0, header[31:0], header_format(header, line));
    endfunction

    static function line_t make_data(tag_t tag, int style);
      line_t     value;
      bit [31:0] base;
      base = groups[tag].base;
      for (int w = 0; w < 16; w++) begin
        case (style)
          0:       value[32*w +: 32] = base + 32'(rnd(256)) - 32'd128;
          1:       value[32*w +: 32] = base + 32'(rnd(65536)) - 32'd32768;
          2:       value[32*w +: 32] = '0;
          default: value[32*w +: 32] = rnd32();
        endcase
      end
      if (style == 3) value[31:0] = base + 32'h4000_0000;
      return value;
    endfunction

    static function bit [63:0] make_mask(int style);
      bit [63:0] mask;
      case (style)
        0: mask = '1;
        1: begin
          mask = '0;
          for (int w = 0; w < 16; w++) if (chance(50)) mask[4*w +: 4] = 4'hF;
        end
        2: mask = {rnd32(), rnd32()};
        default: mask = '0;
      endcase
      return mask;
    endfunction

    static function int unsigned random_write(tag_t tag, int line, bit overflow);
      line_t     data;
      bit [63:0] mask;
      int        pick;
      if (overflow) begin
        data = make_data(tag, 3);
        mask = '1;
      end else begin
        pick = rnd(100);
        data = make_data(tag, pick < 45 ? 0 : (pick < 92 ? 1 : 2));
        pick = rnd(100);
        mask = make_mask(pick < 30 ? 0 : (pick < 75 ? 1 : (pick < 96 ? 2 : 3)));
        if (classify(merge(view[{tag, 4'(line)}], data, mask), groups[tag].base) == FMT_OVER) mask = '1;
      end
      return push_write(line_addr(tag, line), data, mask);
    endfunction

    static function tag_t add_group(int channel, int kind);
      tag_t tag;
      tag = new_tag(channel);
      make_group(tag, kind, 20, 40);
      return tag;
    endfunction

  endclass

endpackage
