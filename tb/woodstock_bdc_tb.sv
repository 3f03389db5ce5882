// ============================================================================
// woodstock_bdc_tb.sv
// Top-level testbench of Woodstock-BDC
// ============================================================================

module woodstock_bdc_tb;

  import bdc_tb_pkg::*;

  // ---------------------------------------------------------------- clocks
  localparam real MCLK_HI_NS  = 1.0;
  localparam real MCLK_LO_NS  = 1.666;
  localparam real CFG_CLK_NS  = 10.0;
  localparam real SCAN_CLK_NS = 10.0;

  real fclk_ns = 1.0;

  logic fclk_pin    = 1'b0;
  logic mclk_hi     = 1'b0;
  logic mclk_lo     = 1'b0;
  logic cfg_clk_pin = 1'b0;
  logic scan_clk    = 1'b0;
  logic scan_mode   = 1'b0;
  logic fclk;
  logic cfg_clk;
  logic sched_clk;

  logic f_rst_n   = 1'b0;
  logic m_rst_n   = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ---------------------------------------------------------------- ports
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [7:0]   l2_req_id;
  logic [39:0]  l2_req_addr;
  logic [511:0] l2_req_wdata;
  logic [63:0]  l2_req_wmask;
  logic         l2_rsp_valid;
  logic [2:0]   l2_rsp_status;
  logic [7:0]   l2_rsp_id;
  logic [511:0] l2_rsp_data;

  logic         dfi_cmd_valid     [4];
  logic         dfi_cmd_ready     [4];
  logic [2:0]   dfi_cmd_op        [4];
  logic [33:0]  dfi_cmd_addr      [4];
  logic         dfi_rddata_valid  [4];
  logic [255:0] dfi_rddata        [4];
  logic         dfi_wrdata_req    [4];
  logic         dfi_wrdata_en     [4];
  logic [255:0] dfi_wrdata        [4];
  logic [31:0]  dfi_wrdata_mask   [4];

  logic         cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic [31:0]  scan_out;

  // The bench's own fabric, register and scheduler clocks follow scan_clk
  // in scan mode, as every clock root of the block does
  assign fclk      = scan_mode ? scan_clk : fclk_pin;
  assign cfg_clk   = scan_mode ? scan_clk : cfg_clk_pin;
  assign sched_clk = scan_mode ? scan_clk : (rate_lo ? mclk_lo : mclk_hi);

  // ---------------------------------------------------------------- design
  woodstock_bdc dut (
    .fclk              (fclk_pin),
    .mclk_hi           (mclk_hi),
    .mclk_lo           (mclk_lo),
    .cfg_clk           (cfg_clk_pin),
    .scan_clk          (scan_clk),
    .f_rst_n           (f_rst_n),
    .m_rst_n           (m_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (32'd0),
    .scan_out          (scan_out),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_write      (l2_req_write),
    .l2_req_id         (l2_req_id),
    .l2_req_addr       (l2_req_addr),
    .l2_req_wdata      (l2_req_wdata),
    .l2_req_wmask      (l2_req_wmask),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_status     (l2_rsp_status),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_data       (l2_rsp_data),
    .dfi0_cmd_valid    (dfi_cmd_valid[0]),
    .dfi0_cmd_ready    (dfi_cmd_ready[0]),
    .dfi0_cmd_op       (dfi_cmd_op[0]),
    .dfi0_cmd_addr     (dfi_cmd_addr[0]),
    .dfi0_rddata_valid (dfi_rddata_valid[0]),
    .dfi0_rddata       (dfi_rddata[0]),
    .dfi0_wrdata_req   (dfi_wrdata_req[0]),
    .dfi0_wrdata_en    (dfi_wrdata_en[0]),
    .dfi0_wrdata       (dfi_wrdata[0]),
    .dfi0_wrdata_mask  (dfi_wrdata_mask[0]),
    .dfi1_cmd_valid    (dfi_cmd_valid[1]),
    .dfi1_cmd_ready    (dfi_cmd_ready[1]),
    .dfi1_cmd_op       (dfi_cmd_op[1]),
    .dfi1_cmd_addr     (dfi_cmd_addr[1]),
    .dfi1_rddata_valid (dfi_rddata_valid[1]),
    .dfi1_rddata       (dfi_rddata[1]),
    .dfi1_wrdata_req   (dfi_wrdata_req[1]),
    .dfi1_wrdata_en    (dfi_wrdata_en[1]),
    .dfi1_wrdata       (dfi_wrdata[1]),
    .dfi1_wrdata_mask  (dfi_wrdata_mask[1]),
    .dfi2_cmd_valid    (dfi_cmd_valid[2]),
    .dfi2_cmd_ready    (dfi_cmd_ready[2]),
    .dfi2_cmd_op       (dfi_cmd_op[2]),
    .dfi2_cmd_addr     (dfi_cmd_addr[2]),
    .dfi2_rddata_valid (dfi_rddata_valid[2]),
    .dfi2_rddata       (dfi_rddata[2]),
    .dfi2_wrdata_req   (dfi_wrdata_req[2]),
    .dfi2_wrdata_en    (dfi_wrdata_en[2]),
    .dfi2_wrdata       (dfi_wrdata[2]),
    .dfi2_wrdata_mask  (dfi_wrdata_mask[2]),
    .dfi3_cmd_valid    (dfi_cmd_valid[3]),
    .dfi3_cmd_ready    (dfi_cmd_ready[3]),
    .dfi3_cmd_op       (dfi_cmd_op[3]),
    .dfi3_cmd_addr     (dfi_cmd_addr[3]),
    .dfi3_rddata_valid (dfi_rddata_valid[3]),
    .dfi3_rddata       (dfi_rddata[3]),
    .dfi3_wrdata_req   (dfi_wrdata_req[3]),
    .dfi3_wrdata_en    (dfi_wrdata_en[3]),
    .dfi3_wrdata       (dfi_wrdata[3]),
    .dfi3_wrdata_mask  (dfi_wrdata_mask[3]),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // ---------------------------------------------------------------- bench units
  bdc_tb_l2_driver u_driver (
    .fclk         (fclk),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_write (l2_req_write),
    .l2_req_id    (l2_req_id),
    .l2_req_addr  (l2_req_addr),
    .l2_req_wdata (l2_req_wdata),
    .l2_req_wmask (l2_req_wmask)
  );

  bdc_tb_scoreboard u_scoreboard (
    .fclk          (fclk),
    .f_rst_n       (f_rst_n),
    .m_rst_n       (m_rst_n),
    .l2_req_ready  (l2_req_ready),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_status (l2_rsp_status),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data)
  );

  bdc_tb_cfg_host u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    bdc_tb_scheduler #(
      .CHANNEL (c)
    ) u_scheduler (
      .clk          (sched_clk),
      .m_rst_n      (m_rst_n),
      .cmd_valid    (dfi_cmd_valid[c]),
      .cmd_ready    (dfi_cmd_ready[c]),
      .cmd_op       (dfi_cmd_op[c]),
      .cmd_addr     (dfi_cmd_addr[c]),
      .rddata_valid (dfi_rddata_valid[c]),
      .rddata       (dfi_rddata[c]),
      .wrdata_req   (dfi_wrdata_req[c]),
      .wrdata_en    (dfi_wrdata_en[c]),
      .wrdata       (dfi_wrdata[c]),
      .wrdata_mask  (dfi_wrdata_mask[c])
    );
  end

  // ---------------------------------------------------------------- clock generation
  // Phases are drawn from the seed, so the clocks stay asynchronous to each other
  real phase_f;
  real phase_hi;
  real phase_lo;
  real phase_cfg;
  bit  phases_drawn = 1'b0;

  // A held source stops low after its current high phase, and resumes on
  // its own phase grid
  bit  mclk_hi_held;
  bit  mclk_lo_held;

  initial begin
    wait (phases_drawn);
    #(phase_f - $realtime);
    forever #(fclk_ns / 2.0) fclk_pin = ~fclk_pin;
  end

  initial begin
    wait (phases_drawn);
    #(phase_hi - $realtime);
    forever begin
      #(MCLK_HI_NS / 2.0);
      if (mclk_hi || !mclk_hi_held) mclk_hi = ~mclk_hi;
    end
  end

  initial begin
    wait (phases_drawn);
    #(phase_lo - $realtime);
    forever begin
      #(MCLK_LO_NS / 2.0);
      if (mclk_lo || !mclk_lo_held) mclk_lo = ~mclk_lo;
    end
  end

  initial begin
    wait (phases_drawn);
    #(phase_cfg - $realtime);
    forever #(CFG_CLK_NS / 2.0) cfg_clk_pin = ~cfg_clk_pin;
  end

  initial begin
    #(0.123);
    forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------- reset bookkeeping
  bit  started;
  real last_f_assert = -1.0;
  real last_m_assert = -1.0;

  always @(negedge f_rst_n) begin
    if (started) begin
      last_f_assert = $realtime;
      if (trace_on) $display("T %0d RESET f", fclk_cycle);
      reset_bookkeeping(1'b1, 1'b0);
      purge_writes();
    end
  end

  always @(negedge m_rst_n) begin
    if (started) begin
      last_m_assert = $realtime;
      rate_lo       = 1'b0;
      if (trace_on) $display("T %0d RESET m", fclk_cycle);
      reset_bookkeeping(1'b0, 1'b1);
      purge_writes();
    end
  end

  always @(negedge cfg_rst_n) begin
    if (started) begin
      fill_enable         = 4'hF;
      fill_enable_changed = $realtime;
      if (trace_on) $display("T %0d RESET cfg", fclk_cycle);
    end
  end

  // Writes not yet ACKed are withdrawn at a reset, so none lands on a line
  // whose value the bench has to take from memory first
  function automatic void purge_writes();
    int index;
    index = 0;
    while (index < op_queue.size()) begin
      if (op_queue[index].write) op_queue.delete(index);
      else                       index++;
    end
    index = 0;
    while (index < replay_queue.size()) begin
      if (replay_queue[index].write) begin
        replay_queue.delete(index);
        replay_cycle.delete(index);
      end else begin
        index++;
      end
    end
    u_driver.drop_held_write();
  endfunction

  // ---------------------------------------------------------------- ready bubbles
  // Outside reset, l2_req_ready falls for the cycle after each accepted
  // write, and otherwise only for single cycles that a waiting record or
  // split read claims. A claim may follow a write's bubble directly.
  bit          bubble_watch;
  bit          ready_was_low;
  bit          write_bubble_was;
  int unsigned bubbles_seen;

  // Port rule, every run: after a write is accepted at an edge, ready is
  // low until the next edge
  bit          write_accepted;
  int unsigned write_bubbles_seen;

  // Edges at which a write was accepted during the write-rate phase
  bit          write_phase;
  longint      write_cycles[$];

  always @(posedge fclk) begin
    write_accepted <= f_rst_n && m_rst_n && l2_req_valid === 1'b1 && l2_req_ready === 1'b1
                      && l2_req_write === 1'b1;
    if (write_phase && l2_req_valid === 1'b1 && l2_req_ready === 1'b1 && l2_req_write === 1'b1)
      write_cycles.push_back(fclk_cycle);
  end

  always @(negedge fclk) begin
    if (write_accepted && f_rst_n && m_rst_n) begin
      if (l2_req_ready !== 1'b0) fail("l2_req_ready high in the cycle after an accepted write");
      else write_bubbles_seen++;
    end
    if (bubble_watch && f_rst_n && m_rst_n) begin
      if (!l2_req_ready && ready_was_low && !write_bubble_was)
        fail("l2_req_ready low for two cycles in a row outside reset, other than behind a write");
      if (!l2_req_ready && !write_accepted && !(ready_was_low && !write_bubble_was)) bubbles_seen++;
      ready_was_low    = !l2_req_ready;
      write_bubble_was = write_accepted;
    end else begin
      ready_was_low    = 1'b0;
      write_bubble_was = 1'b0;
    end
  end

  // ---------------------------------------------------------------- unknown outputs
  // In a four-state run, no output of the L2 and DFI ports may be X or Z
  // once the resets have acted. Each output is reported once.
  bit xwatch;
  bit xreported [string];

  function automatic void x_output(bit unknown, string name);
    if (unknown && !xreported.exists(name)) begin
      xreported[name] = 1'b1;
      fail($sformatf("%s is unknown", name));
    end
  endfunction

  always @(negedge fclk) begin
    if (xwatch && f_rst_n && m_rst_n) begin
      x_output($isunknown(l2_req_ready), "l2_req_ready");
      x_output($isunknown(l2_rsp_valid), "l2_rsp_valid");
      x_output($isunknown(l2_rsp_status), "l2_rsp_status");
      x_output($isunknown(l2_rsp_id), "l2_rsp_id");
      x_output($isunknown(l2_rsp_data), "l2_rsp_data");
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_xwatch
    always @(negedge sched_clk) begin
      if (xwatch && f_rst_n && m_rst_n) begin
        x_output($isunknown(dfi_cmd_valid[c]), $sformatf("dfi%0d_cmd_valid", c));
        x_output($isunknown(dfi_cmd_op[c]), $sformatf("dfi%0d_cmd_op", c));
        x_output($isunknown(dfi_cmd_addr[c]), $sformatf("dfi%0d_cmd_addr", c));
        x_output($isunknown(dfi_wrdata_en[c]), $sformatf("dfi%0d_wrdata_en", c));
        x_output($isunknown(dfi_wrdata[c]), $sformatf("dfi%0d_wrdata", c));
        x_output($isunknown(dfi_wrdata_mask[c]), $sformatf("dfi%0d_wrdata_mask", c));
      end
    end
  end

  // ---------------------------------------------------------------- helpers
  task automatic fcycles(int count);
    repeat (count) @(negedge fclk);
  endtask

  function automatic real f_min_ns();
    return 16.0 * fclk_ns;
  endfunction

  function automatic real m_min_ns();
    return 8.0 * CFG_CLK_NS;
  endfunction

  function automatic real cfg_min_ns();
    return 8.0 * CFG_CLK_NS;
  endfunction

  function automatic bit channels_quiet();
    for (int c = 0; c < 4; c++) if (sched_busy[c] != 0 || sched_command[c]) return 1'b0;
    return 1'b1;
  endfunction

  // Waits until every request is answered and every write is in memory
  task automatic drain(string what, int limit = 40000);
    int quiet_cycles;
    int waited;
    quiet_cycles = 0;
    waited       = 0;

    // a scan_clk cycle is ten fclk cycles long, so a hang shows sooner
    if (scan_mode && limit > 4000) limit = 4000;
    while (quiet_cycles < 40) begin
      @(negedge fclk);
      waited++;
      if (requests_idle() && writes_idle() && channels_quiet()) quiet_cycles++;
      else                                                      quiet_cycles = 0;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (%0d queued, %0d replaying, %0d in flight, busy %0d %0d %0d %0d)",
                       what, limit, op_queue.size(), replay_queue.size(), inflight.size(),
                       sched_busy[0], sched_busy[1], sched_busy[2], sched_busy[3]));
        abort();
      end
    end
  endtask

  task automatic settle(string what, bit strict);
    drain(what);
    if (uncertain.size() > 0) resync(strict);
  endtask

  task automatic abort();
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // A write whose merged line fits the base, unless overflow is asked for

  task automatic fill_groups(tag_t tags[$]);
    foreach (tags[g]) for (int i = 0; i < 16; i++) void'(push_read(line_addr(tags[g], i)));
    drain("fill");
  endtask

  // One read a group, enough for its fill
  task automatic fetch_groups(tag_t tags[$]);
    foreach (tags[g]) void'(push_read(line_addr(tags[g], rnd(16))));
    drain("fetch");
  endtask

  task automatic set_fill_enable(bit [3:0] value);
    u_cfg.write_reg(REG_CONTROL, {24'd0, value, 3'd0, rate_lo});
    fill_enable         = value;
    fill_enable_changed = $realtime;
    if (trace_on) $display("T %0d FILLEN %01h", fclk_cycle, value);
    fcycles(250);
  endtask

  task automatic set_scheduler(int channel, int ready, int lat_low, int lat_high, int wrreq);
    ready_pct[channel]   = ready;
    latency_min[channel] = lat_low;
    latency_max[channel] = lat_high;
    wrreq_pct[channel]   = wrreq;
  endtask

  task automatic random_schedulers();
    for (int c = 0; c < 4; c++) set_scheduler(c, rrange(25, 100), rrange(1, 4), rrange(4, 30), rrange(30, 100));
  endtask

  // Random reads and writes over the given groups
  task automatic random_traffic(tag_t tags[$], int count, int write_pct, int overflow_per_mille);
    for (int n = 0; n < count; n++) begin
      tag_t tag;
      int   line;
      tag  = tags[rnd(tags.size())];
      line = rnd(16);
      if (chance(write_pct) && !groups[tag].split && !groups[tag].bad)
        void'(random_write(tag, line, rnd(1000) < overflow_per_mille));
      else
        void'(push_read(line_addr(tag, line)));
      if (op_queue.size() > 24) @(negedge fclk);
      while (op_queue.size() > 48) @(negedge fclk);
    end
  endtask

  task automatic wait_accepted(int unsigned serial, int limit = 5000);
    int waited;
    waited = 0;
    while (!accepted_cycle.exists(serial)) begin
      @(negedge fclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d not accepted in %0d cycles", serial, limit));
        abort();
      end
    end
  endtask

  task automatic expect_first(int unsigned serial, bit [2:0] status, string what);
    if (!first_status.exists(serial))       fail($sformatf("%s: no response", what));
    else if (first_status[serial] != status) fail($sformatf("%s: first response %0d, expected %0d", what, first_status[serial], status));
  endtask

  task automatic expect_last(int unsigned serial, bit [2:0] status, string what);
    if (!last_status.exists(serial))       fail($sformatf("%s: no response", what));
    else if (last_status[serial] != status) fail($sformatf("%s: final response %0d, expected %0d", what, last_status[serial], status));
  endtask

  // ---------------------------------------------------------------- resets
  // Asserts the chosen resets together, holds each for its length and
  // releases them in a random order
  task automatic pulse_resets(bit do_f, bit do_m, bit do_cfg, real f_len, real m_len, real cfg_len);
    real start;
    real f_end;
    real m_end;
    real cfg_end;
    real release_at;

    // asserted just after an fclk edge, so that no handshake sampled
    // before the assertion completes at the next edge
    @(posedge fclk);
    #(clear_of_edges($realtime + 0.1 + 0.1 * rnd(3)) - $realtime);
    start = $realtime;
    if (do_f)   f_rst_n   = 1'b0;
    if (do_m)   m_rst_n   = 1'b0;
    if (do_cfg) cfg_rst_n = 1'b0;
    f_end   = clear_of_edges(start + (do_f ? f_len : 0.0));
    m_end   = clear_of_edges(start + (do_m ? m_len : 0.0));
    cfg_end = clear_of_edges(start + (do_cfg ? cfg_len : 0.0));
    while ((do_f && !f_rst_n) || (do_m && !m_rst_n) || (do_cfg && !cfg_rst_n)) begin
      release_at = 1.0e9;
      if (do_f && !f_rst_n && f_end < release_at)       release_at = f_end;
      if (do_m && !m_rst_n && m_end < release_at)       release_at = m_end;
      if (do_cfg && !cfg_rst_n && cfg_end < release_at) release_at = cfg_end;
      if (release_at > $realtime) #(release_at - $realtime);

      // The wait may end a fraction of the 1 ps precision early or late,
      // depending on how the simulator rounds it, so the earliest release
      // is made whatever $realtime reads; a comparison with $realtime
      // could wait again by nothing and never advance.
      if (do_f && !f_rst_n && f_end <= release_at)       f_rst_n = 1'b1;
      if (do_m && !m_rst_n && m_end <= release_at)       m_rst_n = 1'b1;
      if (do_cfg && !cfg_rst_n && cfg_end <= release_at) cfg_rst_n = 1'b1;
    end
  endtask

  // An asynchronous reset that falls on a clock edge has no defined order
  // in a zero-delay simulation, so assertions keep 20 ps from every edge
  function automatic bit near_edge(real when, real phase, real half);
    real offset;
    offset = when - phase;
    offset = offset - half * $floor(offset / half);
    return offset < 0.02 || half - offset < 0.02;
  endfunction

  function automatic real clear_of_edges(real when);
    while (near_edge(when, phase_f, fclk_ns / 2.0) || near_edge(when, phase_hi, MCLK_HI_NS / 2.0)
           || near_edge(when, phase_lo, MCLK_LO_NS / 2.0) || near_edge(when, phase_cfg, CFG_CLK_NS / 2.0))
      when = when + 0.013;
    return when;
  endfunction

  // The block must leave reset within eight cycles of its slowest clock
  // after the later of the release and the last read beat owed from before
  // it. Ready must stay low while any of those beats is still owed. A beat
  // counts from the channel edge after the scheduler drives it.
  task automatic expect_ready_after_reset(string what);
    real   released;
    real   last_beat;
    real   arrived;
    real   start;
    real   bound;
    string owed;
    released  = $realtime;
    last_beat = -1.0e6;
    owed      = $sformatf("read beats owed at release %0d %0d %0d %0d", sched_owed[0], sched_owed[1], sched_owed[2], sched_owed[3]);
    while (!l2_req_ready && $realtime - released < 2000.0) begin
      @(negedge fclk);
      for (int c = 0; c < 4; c++) begin
        if (last_beat_ns[c] > released - 0.5 * MCLK_LO_NS && last_beat_ns[c] > last_beat) last_beat = last_beat_ns[c];
      end
    end
    if (l2_req_ready) begin
      for (int c = 0; c < 4; c++) begin
        if (sched_owed[c] != 0)
          fail($sformatf("%s: l2_req_ready rose while channel %0d still owed %0d read beats from before the reset",
                         what, c, sched_owed[c]));
      end
    end
    arrived = last_beat + 0.5 * (rate_lo ? MCLK_LO_NS : MCLK_HI_NS);
    start   = (arrived > released) ? arrived : released;
    bound   = 8.0 * MCLK_LO_NS + 3.0 * fclk_ns;
    if ($realtime - start > bound)
      fail($sformatf("%s: l2_req_ready rose %0.1f ns after the reset was released and %0.1f ns after the last owed read beat, later than eight mclk_lo cycles (%s)",
                     what, $realtime - released, $realtime - start, owed));
  endtask

  task automatic expect_cfg_after_reset();
    bit [31:0] value;
    u_cfg.access(1'b0, REG_ID, '0, value, 8 + 14);
    if (value != ID_VALUE) fail($sformatf("first register access after cfg_rst_n read ID %08h", value));
  endtask

  // ---------------------------------------------------------------- rate switch
  task automatic rate_switch(bit to_lo);
    stop_dfi();
    u_cfg.write_reg(REG_CONTROL, {24'd0, fill_enable, 3'd0, to_lo});
    await_rate(to_lo);
  endtask

  // Step 1 of the switch procedure: no new DFI traffic, and every
  // outstanding beat completed
  task automatic stop_dfi();
    int waited;
    quiet  = 1'b1;
    waited = 0;
    while (sched_busy[0] + sched_busy[1] + sched_busy[2] + sched_busy[3] != 0) begin
      @(negedge fclk);
      waited++;
      if (waited > 4000) begin
        fail("rate switch: outstanding DFI beats did not complete");
        abort();
      end
    end
  endtask

  // Steps 3 and 4: STATUS polled until every channel runs at the new rate
  task automatic await_rate(bit to_lo);
    int        polls;
    bit [31:0] status;
    polls = 0;
    do begin
      u_cfg.read_reg(REG_STATUS, status);
      polls++;
      if (polls > 60) begin
        fail($sformatf("rate switch to %s: STATUS reads %08h", to_lo ? "mclk_lo" : "mclk_hi", status));
        abort();
      end
    end while (status[3:0] != {4{to_lo}});
    rate_lo = to_lo;
    if (trace_on) $display("T %0d RATE %0d", fclk_cycle, to_lo);
    fcycles(4);
    quiet = 1'b0;
  endtask

  // ---------------------------------------------------------------- counters
  task automatic check_counters();
    bit [31:0] value;
    fcycles(200);
    u_cfg.expect_reg(REG_ID,      ID_VALUE,    "ID");
    u_cfg.expect_reg(REG_HITS,    count_hit,   "HIT_COUNT");
    u_cfg.expect_reg(REG_MISSES,  count_miss,  "MISS_COUNT");
    u_cfg.expect_reg(REG_RETRIES, count_retry, "RETRY_COUNT");
    u_cfg.expect_reg(REG_WRITES,  count_ack,   "WRITE_COUNT");
    if (last_m_assert <= last_f_assert) begin
      u_cfg.expect_reg(REG_FILLS,       count_fill,       "FILL_COUNT");
      u_cfg.expect_reg(REG_SPLITS,      count_split,      "SPLIT_COUNT");
      u_cfg.expect_reg(REG_FILL_ERRORS, count_fill_error, "FILL_ERROR_COUNT");
    end
    u_cfg.read_reg(REG_CONTROL, value);
    if (value[7:4] != fill_enable || value[0] != rate_lo) fail($sformatf("CONTROL reads %08h", value));
    u_cfg.read_reg(REG_STATUS, value);
    if (value[8:0] != {5'd0, {4{rate_lo}}}) fail($sformatf("STATUS reads %08h", value));
    $display("counters: %0d hits, %0d misses, %0d retries, %0d writes, %0d bypasses, %0d fills, %0d splits, %0d fill errors",
             count_hit, count_miss, count_retry, count_ack, count_bypass, count_fill, count_split, count_fill_error);
  endtask

  task automatic finish_run();
    settle("end of run", 1'b1);
    check_memory();
    check_counters();
    print_final_image();
    $display("FIGURE cycles %0d", fclk_cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ================================================================ tests

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    tag_t   resident[$];
    tag_t   everything[$];
    longint first;
    longint last;
    int     fewest;
    int     index;

    for (int c = 0; c < 4; c++) for (int g = 0; g < 6; g++) resident.push_back(add_group(c, 0));
    for (int c = 0; c < 4; c++) for (int g = 0; g < 4; g++) everything.push_back(add_group(c, 0));
    everything = {everything, resident};
    print_image();
    fill_groups(resident);

    // sustained hits
    hit_cycles.delete();
    hit_phase = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      tag_t tag;
      tag = resident[rnd(resident.size())];
      void'(push_read(line_addr(tag, rnd(16))));
    end
    while (op_queue.size() > 0 || inflight.size() > 0) @(negedge fclk);
    hit_phase = 1'b0;
    fewest = 0;
    if (hit_cycles.size() < 1000) begin
      fail($sformatf("hit phase returned only %0d HIT lines", hit_cycles.size()));
    end else begin
      first  = hit_cycles[0];
      last   = hit_cycles[hit_cycles.size() - 1];
      fewest = 1000;
      index  = 0;
      for (int low = 0; low < hit_cycles.size() && hit_cycles[low] + 999 <= last; low++) begin
        while (index < hit_cycles.size() && hit_cycles[index] < hit_cycles[low] + 1000) index++;
        if (index - low < fewest) fewest = index - low;
      end
    end
    $display("FIGURE hit_lines_per_1000_cycles %0d", fewest);
    if (fewest < 1000) fail($sformatf("sustained hits: %0d lines in the worst 1000-cycle window", fewest));

    // write rate at both channel clock rates
    begin
      int most;
      int fewest_acks;
      write_rate_phase(resident, most, fewest_acks);
      $display("FIGURE write_accepts_per_1000_cycles %0d", most);
      $display("FIGURE write_acks_per_1000_cycles_hi %0d", fewest_acks);
      check_write_rate("mclk_hi", most, fewest_acks);
      rate_switch(1'b1);
      write_rate_phase(resident, most, fewest_acks);
      $display("FIGURE write_accepts_per_1000_cycles_lo %0d", most);
      $display("FIGURE write_acks_per_1000_cycles_lo %0d", fewest_acks);
      check_write_rate("mclk_lo", most, fewest_acks);
      rate_switch(1'b0);
    end

    // full load on all four channels
    for (int c = 0; c < 4; c++) set_scheduler(c, 95, 2, 12, 95);
    $display("FIGURE full_load_start_ns %0.1f", $realtime);
    random_traffic(everything, 3500, 40, 0);
    while (op_queue.size() > 0) @(negedge fclk);
    $display("FIGURE full_load_end_ns %0.1f", $realtime);
    drain("full load");

    // idle
    quiet_inputs = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    fcycles(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    quiet_inputs = 1'b0;
    finish_run();
  endtask

  // ---------------------------------------------------------------- write rate
  // The L2 offers a write in every cycle, so the port rule of section 5.1
  // accepts one in two cycles, 500 in any 1,000. The writes go to the four
  // channels in turn, 125 a channel in 1,000 cycles or one every 8 cycles,
  // and no line is written again within 384 writes, so none meets a line
  // still pending.
  //
  // ACK floor. A channel ACKs a write only with a free credit, and each of
  // its four credits comes back one write round trip R after it was taken
  // (section 5.3), so a channel sustains 4 writes in R cycles and keeps up
  // with one write in 8 while R is at most 32 fclk cycles. Section 5.3 gives
  // R as about 16 fclk cycles with both clocks at 1.0 GHz. At mclk_lo only
  // the channel side of the trip slows, and even a trip spent wholly on
  // mclk_lo would take 16 x 1.666 = 27 fclk cycles. The re-encoder's limit
  // of one write in three channel cycles (section 7.1) is 5 fclk cycles at
  // mclk_lo. The specification states no ACK figure; from these, every
  // accepted write must be ACKed at both rates, and the floor is the port
  // rule's 500 ACKs in every 1,000-cycle window of the phase. The
  // schedulers take every command and beat at once, so that the figure is
  // the block's and not the memory's.
  localparam int WRITE_ACK_FLOOR = 500;

  task automatic write_rate_phase(tag_t resident[$], output int most, output int fewest_acks);
    int     per_channel;
    int     saved_gap;
    int     index;
    int     high;
    longint stream_end;
    per_channel = resident.size() / 4;
    saved_gap   = issue_gap_pct;
    issue_gap_pct = 0;
    for (int c = 0; c < 4; c++) set_scheduler(c, 100, 1, 4, 100);
    write_cycles.delete();
    ack_cycles.delete();
    write_phase = 1'b1;
    ack_phase   = 1'b1;
    for (int n = 0; n < 2400; n++) begin
      int channel;
      int group;
      int line;
      channel = n % 4;
      group   = (n / 4) % per_channel;
      line    = (n / (4 * per_channel)) % 16;
      void'(random_write(resident[channel * per_channel + group], line, 1'b0));
      while (op_queue.size() > 48) @(negedge fclk);
    end
    while (op_queue.size() > 0) @(negedge fclk);
    stream_end    = fclk_cycle;
    write_phase   = 1'b0;
    issue_gap_pct = saved_gap;
    drain("write rate");
    ack_phase = 1'b0;

    // most accepts in any window
    most  = 0;
    index = 0;
    for (int low = 0; low < write_cycles.size(); low++) begin
      while (index < write_cycles.size() && write_cycles[index] < write_cycles[low] + 1000) index++;
      if (index - low > most) most = index - low;
    end

    // fewest ACKs in any window between the first accept and the stream's end
    fewest_acks = 0;
    if (write_cycles.size() > 0 && stream_end - write_cycles[0] >= 1000) begin
      fewest_acks = 1000;
      index = 0;
      high  = 0;
      for (longint start = write_cycles[0]; start + 999 <= stream_end; start++) begin
        while (index < ack_cycles.size() && ack_cycles[index] < start) index++;
        while (high < ack_cycles.size() && ack_cycles[high] <= start + 999) high++;
        if (high - index < fewest_acks) fewest_acks = high - index;
      end
    end else begin
      fail("write rate: the write stream lasted less than 1000 cycles");
    end
  endtask

  task automatic check_write_rate(string clock, int most, int fewest_acks);
    if (most != 500)
      fail($sformatf("write rate at %s: at most %0d writes accepted in a 1000-cycle window, not the port rule's 500",
                     clock, most));
    if (fewest_acks < WRITE_ACK_FLOOR)
      fail($sformatf("write rate at %s: %0d ACKs in the worst 1000-cycle window, below the floor of %0d",
                     clock, fewest_acks, WRITE_ACK_FLOOR));
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    tag_t tags[$];
    for (int c = 0; c < 4; c++) for (int g = 0; g < 4; g++) tags.push_back(add_group(c, 0));
    tags.push_back(add_group(rnd(4), 3));
    print_image();
    for (int phase = 0; phase < 4; phase++) begin
      random_schedulers();
      issue_gap_pct    = rnd(40);
      replay_delay_max = rrange(0, 12);
      random_traffic(tags, 700, 50, 4);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------- splits
  task automatic test_splits();
    tag_t        main_group [4];
    tag_t        other_group[4];
    tag_t        absent;
    tag_t        zero_group;
    tag_t        bad_group;
    tag_t        split_group;
    tag_t        tags[$];
    int unsigned serial;
    int unsigned probes[$];
    real         stream_end;
    bit          ended;

    for (int c = 0; c < 4; c++) begin
      main_group[c]  = add_group(c, 0);
      other_group[c] = add_group(c, 0);
      tags.push_back(main_group[c]);
      tags.push_back(other_group[c]);
    end
    absent      = add_group(1, 0);
    zero_group  = add_group(2, 3);
    bad_group   = add_group(2, 2);
    split_group = add_group(2, 1);
    print_image();
    fill_groups(tags);

    // cmd_ready held low under writes and misses to one channel
    hold_ready[1] = 1'b1;
    for (int i = 0; i < 6; i++) void'(random_write(main_group[1], i, 1'b0));
    void'(push_read(line_addr(absent, 3)));
    for (int i = 0; i < 4; i++) void'(random_write(other_group[1], i, 1'b0));
    fcycles(400);
    begin
      int retried;
      retried = 0;
      for (int unsigned s = serial_next - 11; s < serial_next; s++)
        if (first_status.exists(s) && first_status[s] == ST_RETRY) retried++;
      if (retried == 0) fail("no write or miss got RETRY while the channel's scheduler accepted nothing");
    end
    hold_ready[1] = 1'b0;
    drain("held channel");

    // fills that end at once, each followed by a new miss on the channel
    serial = push_read(line_addr(zero_group, 5));
    drain("all-ZERO group");
    expect_last(serial, ST_HIT, "read of an all-ZERO group");
    serial = push_read(line_addr(other_group[2], 7));
    drain("miss after all-ZERO group");
    serial = push_read(line_addr(bad_group, 1));
    drain("group with a bad tag");
    expect_last(serial, ST_BYPASS, "read of a group whose header tag does not match");
    serial = push_read(line_addr(main_group[2], 9));
    drain("miss after bad tag");
    expect_last(serial, ST_HIT, "miss after a bad tag");
    serial = push_read(line_addr(split_group, 2));
    drain("split header");
    expect_last(serial, ST_BYPASS, "read of a split group");
    void'(push_read(line_addr(zero_group, 0)));
    serial = push_read(line_addr(other_group[2], 12));
    drain("miss after split header");
    expect_last(serial, ST_HIT, "miss after a split header");
    fill_groups(tags);

    // splits with one and with four queued writes, then four more writes get ACK
    void'(random_write(main_group[3], 3, 1'b1));
    drain("split with one write");
    probe_writes(other_group[3], "after a split with one queued write");
    void'(random_write(main_group[0], 2, 1'b1));
    for (int i = 5; i < 8; i++) void'(random_write(main_group[0], i, 1'b0));
    drain("split with four writes");
    probe_writes(other_group[0], "after a split with four queued writes");
    fill_groups(tags);

    // reads of a line in every cycle after its UPDATE, under same-bank hits
    replay_delay_max = 0;
    for (int round = 0; round < 4; round++) begin
      tag_t tag;
      int   line;
      tag  = (round < 2) ? other_group[0] : other_group[1];
      line = 2 * rnd(8);
      void'(random_write(tag, line, 1'b0));
      for (int n = 0; n < 300; n++) begin
        if (round[0] && n[0]) void'(push_read(line_addr(tag, (line + 2 + 2 * rnd(7)) % 16)));
        else                  void'(push_read(line_addr(tag, line)));
      end
      drain("reads after UPDATE");
    end

    // split under sustained same-bank hits
    void'(random_write(main_group[1], 1, 1'b1));
    probes.delete();
    for (int n = 0; n < 1500; n++) begin
      if (n % 50 == 25) probes.push_back(push_read(line_addr(main_group[1], 0)));
      else              void'(push_read(line_addr(other_group[0], 2 * rnd(8))));
    end
    while (op_queue.size() > 0) @(negedge fclk);
    stream_end = $realtime;
    drain("split under hits");
    ended = 1'b0;
    foreach (probes[i]) if (last_status.exists(probes[i]) && last_status[probes[i]] == ST_BYPASS
                            && last_status_time[probes[i]] < stream_end) ended = 1'b1;
    if (!ended) fail("split did not finish under a sustained same-bank hit stream");
    replay_delay_max = 6;
    split_under_writes();
    finish_run();
  endtask

  // ---------------------------------------------------------------- split under a write stream
  // A split on one channel while the L2 offers an ACKed write to one of the
  // other three channels in every cycle. The port then takes a write every
  // second cycle, and the slot behind each one carries its second beat, so
  // no slot is free and the split engine gets each slot only through its
  // claim. The stream starts at four successive cycles after the split's
  // write, so that its accepts fall both on the engine's claim pulses and
  // between them.
  //
  // Bound, from the overflowing write's accept to the split flag's
  // WRITE_HEADER at the scheduler, in fclk cycles:
  //   write round trip to the SPLIT record (section 5.3)           16
  //   17 engine slots (16 WRITEBACK, SPLIT_END), each at most:
  //     reservation 1, wait limit 16, claim 1, held port behind
  //     an accepted write 1, claimed slot down to S2 2 (5.1, 6)    17 x 21 = 357
  //   SPLIT_END through the command FIFO and the partition, then
  //   the parked line and the header at the scheduler, one more
  //   round trip and two command and beat pairs                    16 + 4
  // which gives 393 cycles.
  localparam int SPLIT_WRITE_BOUND = 16 + 17 * 21 + 16 + 4;

  task automatic split_under_writes();
    for (int offset = 0; offset < 4; offset++) begin
      int          split_channel;
      tag_t        splitting;
      tag_t        writers[$];
      int unsigned overflow;
      int unsigned stream[$];
      longint      accepted;
      longint      ended;
      int          sent;

      split_channel = (offset + 1) % 4;
      splitting     = add_group(split_channel, 0);
      for (int c = 0; c < 4; c++) begin
        if (c == split_channel) continue;
        writers.push_back(add_group(c, 0));
        writers.push_back(add_group(c, 0));
      end
      print_image_of({splitting, writers});
      fetch_groups({splitting, writers});
      for (int c = 0; c < 4; c++) set_scheduler(c, 100, 1, 4, 100);

      overflow = random_write(splitting, rnd(16), 1'b1);
      wait_accepted(overflow);
      accepted = accepted_cycle[overflow];
      while (fclk_cycle < accepted + 1 + offset) @(negedge fclk);

      // writes to the other channels in turn, no line again within 96 writes
      sent  = 0;
      ended = 0;
      while (ended == 0 && fclk_cycle < accepted + SPLIT_WRITE_BOUND + 200) begin
        while (op_queue.size() < 4) begin
          tag_t tag;
          tag = writers[sent % writers.size()];
          stream.push_back(push_write(line_addr(tag, (sent / writers.size()) % 16), make_data(tag, rnd(2)), '1));
          sent++;
        end
        @(negedge fclk);
        if (first_status.exists(overflow) && split_queue[split_channel].size() == 0) ended = fclk_cycle;
      end
      while (op_queue.size() > 0) @(negedge fclk);
      drain("split under a write stream");

      expect_first(overflow, ST_ACK, "overflowing write under a write stream");
      if (ended == 0)
        fail($sformatf("split on channel %0d did not end within %0d cycles under a write stream (offset %0d)",
                       split_channel, SPLIT_WRITE_BOUND + 200, offset));
      else if (ended - accepted > SPLIT_WRITE_BOUND)
        fail($sformatf("split on channel %0d took %0d cycles under a write stream (offset %0d), over the bound of %0d",
                       split_channel, ended - accepted, offset, SPLIT_WRITE_BOUND));
      else
        $display("split under a write stream, offset %0d: %0d cycles, %0d writes offered", offset, ended - accepted, sent);
      foreach (stream[i]) if (!last_status.exists(stream[i])) fail("write of the stream never answered");
    end
  endtask

  task automatic probe_writes(tag_t tag, string what);
    int unsigned serials[4];
    real         started_at;
    started_at = $realtime;
    for (int i = 0; i < 4; i++) serials[i] = random_write(tag, 12 + i, 1'b0);
    drain(what);
    for (int i = 0; i < 4; i++) begin
      expect_last(serials[i], ST_ACK, what);
      if (last_status_time.exists(serials[i]) && last_status_time[serials[i]] - started_at > 2000.0 * fclk_ns)
        fail($sformatf("%s: write took %0.1f ns to be ACKed", what, last_status_time[serials[i]] - started_at));
    end
  endtask

  // ---------------------------------------------------------------- resets
  task automatic background(tag_t tags[$], int count);
    random_traffic(tags, count, 40, 0);
  endtask

  task automatic test_resets();
    string       resets_case;
    tag_t        tags[$];
    tag_t        spare[4];
    int unsigned serial;
    int          channel;

    for (int c = 0; c < 4; c++) for (int g = 0; g < 3; g++) tags.push_back(add_group(c, 0));
    for (int c = 0; c < 4; c++) spare[c] = add_group(c, 0);
    print_image();
    random_schedulers();
    fill_groups(tags);

    // +case=behind_writes runs the directed resets behind a write alone
    if ($value$plusargs("case=%s", resets_case) && resets_case == "behind_writes") begin
      resets_behind_writes();
      finish_run();
    end

    // each reset alone in mid-traffic, then all together, at minimum length
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 2) begin
        rate_switch(1'b1);
        set_fill_enable(4'b1011);
      end
      background(tags, 150);
      fcycles(rrange(5, 60));
      serial = push_read(line_addr(tags[rnd(tags.size())], rnd(16)));
      case (kind)
        0: pulse_resets(1'b1, 1'b0, 1'b0, f_min_ns(), 0.0, 0.0);
        1: pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
        2: fork
             pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, cfg_min_ns());
             background(tags, 200);
           join
        default: pulse_resets(1'b1, 1'b1, 1'b1, f_min_ns(), m_min_ns(), cfg_min_ns());
      endcase
      if (kind != 2) expect_ready_after_reset($sformatf("reset case %0d", kind));
      if (kind >= 2) expect_cfg_after_reset();
      settle($sformatf("reset case %0d", kind), kind != 1 && kind != 3);
      if (kind == 2) begin
        bit [31:0] value;
        u_cfg.read_reg(REG_CONTROL, value);
        if (value[0] != 1'b1 || value[7:4] != 4'hF) fail($sformatf("CONTROL after cfg_rst_n reads %08h", value));
        rate_switch(1'b0);
      end
      fill_groups(tags);
    end

    // first access right after each reset to a filled group, which either
    // reset invalidates; the read is offered once the port has closed
    for (int kind = 0; kind < 2; kind++) begin
      tag_t tag;
      fill_groups(tags);
      tag = tags[rnd(tags.size())];
      fork
        begin
          if (kind == 0) pulse_resets(1'b1, 1'b0, 1'b0, f_min_ns(), 0.0, 0.0);
          else           pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
        end
        begin
          #(4.0 * fclk_ns);
          serial = push_read(line_addr(tag, rnd(16)));
        end
      join
      expect_ready_after_reset("first access");
      settle("first access", kind == 0);
      expect_first(serial, ST_MISS, kind == 0 ? "first access after f_rst_n" : "first access after m_rst_n");
    end

    // a reset at each cycle offset of a write and of a fill crossing the clocks
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 28; offset++) begin
        tag_t        tag;
        int unsigned write_serial;
        int unsigned probe;
        channel = rnd(4);
        tag     = tags[channel * 3];
        probe   = push_read(line_addr(tag, 0));
        drain("group for the offset case");
        write_serial = random_write(tag, rnd(16), 1'b0);
        void'(push_read(line_addr(spare[(channel + 1) % 4], rnd(16))));
        wait_accepted(write_serial);
        while (fclk_cycle < accepted_cycle[write_serial] + offset) @(negedge fclk);
        if (kind == 0) pulse_resets(1'b1, 1'b0, 1'b0, f_min_ns(), 0.0, 0.0);
        else           pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
        expect_ready_after_reset($sformatf("reset at offset %0d", offset));
        settle($sformatf("reset at offset %0d", offset), kind == 0);
      end
    end

    // a fetch owed by the scheduler when f_rst_n pulses
    fill_groups(tags);
    for (int round = 0; round < 3; round++) begin
      int unsigned old_serial;
      int unsigned new_serial;
      tag_t        old_group;
      tag_t        new_group;
      channel = round;
      set_scheduler(channel, 100, 60, 90, 100);
      old_group = add_group(channel, 0);
      new_group = add_group(channel, 0);
      print_image_of('{old_group, new_group});
      old_serial = push_read(line_addr(old_group, 0));
      while (!(fill[channel].active && !fill[channel].header_back && fill[channel].tag == old_group)) @(negedge fclk);
      fcycles(rrange(0, 20));
      new_serial = push_read(line_addr(new_group, 1));
      pulse_resets(1'b1, 1'b0, 1'b0, f_min_ns(), 0.0, 0.0);
      set_scheduler(channel, 90, 1, 8, 90);
      for (int i = 0; i < 16; i++) void'(push_read(line_addr(new_group, i)));
      settle("fetch owed at f_rst_n", 1'b1);
      expect_last(new_serial, ST_HIT, "new fill after f_rst_n");
    end

    // an UPDATE in flight when m_rst_n pulses
    for (int offset = 0; offset < 8; offset++) begin
      tag_t tag;
      int   line;
      tag  = tags[rnd(tags.size())];
      line = rnd(16);
      fill_groups('{tag});
      void'(random_write(tag, line, 1'b0));
      drain_to_header(channel_of(tag));
      fcycles(offset);
      pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
      for (int n = 0; n < 20; n++) void'(push_read(line_addr(tag, line)));
      settle("UPDATE in flight at m_rst_n", 1'b0);
    end

    resets_behind_writes();

    fill_groups(tags);
    random_schedulers();
    background(tags, 400);
    finish_run();
  endtask

  // ---------------------------------------------------------------- resets behind a write's beats
  // A reset asserted just after the Nth fclk edge that follows a write's
  // accept, for N = 2 to 6, at both channel clock rates, so that it falls
  // before the write's first command beat, between its two beats, and
  // after both. The first request once l2_req_ready rises is a write to
  // another line of the same group, in the cycle in which ready rises. The
  // write misses, since either reset invalidates the group, so its FETCH
  // and then its WRITE are the channel's first records after the reset,
  // and a half entry left by the interrupted write must not join them. The
  // write's ACK, a read of its line and the memory check at the end show
  // that it was executed whole. The interrupted write is never ZERO, so
  // that its header, if it still reaches memory, follows its slot and
  // cannot be taken for the new write's.
  bit          ready_watch;
  longint      ready_rise_cycle;

  always @(posedge fclk) begin
    if (ready_watch && l2_req_ready === 1'b1) begin
      ready_rise_cycle <= fclk_cycle;
      ready_watch      <= 1'b0;
    end
  end

  // Groups of their own, which only full-mask writes that fit their base
  // reach, so that none is split by an earlier case
  task automatic resets_behind_writes();
    tag_t tags[$];
    for (int c = 0; c < 4; c++) tags.push_back(add_group(c, 0));
    print_image_of(tags);
    for (int slow = 0; slow < 2; slow++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 2; offset <= 6; offset++) begin
          tag_t        tag;
          int          line;
          int          next_line;
          int unsigned cut;
          int unsigned first;
          int unsigned probe;
          string       what;
          what = $sformatf("%s %0d edges after a write's accept at %s", kind == 0 ? "f_rst_n" : "m_rst_n", offset,
                           slow ? "mclk_lo" : "mclk_hi");
          for (int c = 0; c < 4; c++) set_scheduler(c, 100, 1, 6, 100);
          if (slow && !rate_lo) rate_switch(1'b1);
          tag       = tags[rnd(tags.size())];
          line      = rnd(16);
          next_line = (line + 1 + rnd(15)) % 16;
          fill_groups('{tag});
          cut = push_write(line_addr(tag, line), make_data(tag, rnd(2)), '1);
          wait_accepted(cut);
          while (fclk_cycle < accepted_cycle[cut] + offset) @(negedge fclk);
          if (kind == 0) pulse_resets(1'b1, 1'b0, 1'b0, f_min_ns(), 0.0, 0.0);
          else           pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
          ready_watch = 1'b1;
          first = random_write(tag, next_line, 1'b0);
          expect_ready_after_reset(what);
          wait_accepted(first);
          if (accepted_cycle[first] != ready_rise_cycle)
            fail($sformatf("%s: the first write was accepted at cycle %0d, not at cycle %0d where l2_req_ready rose",
                           what, accepted_cycle[first], ready_rise_cycle));
          settle(what, kind == 0);
          expect_last(first, ST_ACK, {what, ", first write after the reset"});
          probe = push_read(line_addr(tag, next_line));
          drain(what);
          expect_last(probe, ST_HIT, {what, ", read of the first write's line"});
        end
      end
    end
    if (rate_lo) rate_switch(1'b0);
  endtask

  // Waits until the channel has written every pending header beat
  task automatic drain_to_header(int channel);
    int waited;
    waited = 0;
    while (pending_writes[channel].size() > 0) begin
      @(negedge fclk);
      waited++;
      if (waited > 5000) begin
        fail("write never reached memory");
        abort();
      end
    end
  endtask

  // ---------------------------------------------------------------- rate
  task automatic test_rate();
    tag_t tags[$];
    tag_t hot;
    for (int c = 0; c < 4; c++) for (int g = 0; g < 3; g++) tags.push_back(add_group(c, 0));
    hot = tags[0];
    print_image();
    fill_groups(tags[0:0]);

    for (int direction = 1; direction >= 0; direction--) begin
      tag_t fresh[$];
      for (int c = 0; c < 4; c++) fresh.push_back(add_group(c, 0));
      print_image_of(fresh);
      for (int c = 0; c < 4; c++) set_scheduler(c, 100, 1, 3, 100);
      foreach (fresh[i]) for (int line = 0; line < 16; line++) void'(push_read(line_addr(fresh[i], line)));
      for (int n = 0; n < 2000; n++) void'(push_read(line_addr(hot, 2 * rnd(8))));
      while (!(fill[0].back != 0 && fill[1].back != 0 && fill[2].back != 0 && fill[3].back != 0)) @(negedge fclk);
      rate_switch(direction[0]);
      drain("fills across the rate switch");
      foreach (fresh[i]) tags.push_back(fresh[i]);
      random_schedulers();
      random_traffic(tags, 600, 40, 0);
      drain("traffic after the rate switch");
    end
    held_source_switches(tags);
    finish_run();
  endtask

  // ---------------------------------------------------------------- switches with a source stopped
  // Neither side of a clock mux may be enabled before the other side's
  // enable has been seen low, which takes edges of the other side's clock.
  // At the nominal rates the old side always drops its enable long before
  // the new side could rise without waiting for it, so a mux without the
  // handshake still switches cleanly. With the old source stopped, only the
  // handshake holds the new side back.
  task automatic held_source_switches(tag_t tags[$]);
    tag_t      absent[4];
    bit [31:0] status;
    real       frozen_until;

    for (int c = 0; c < 4; c++) absent[c] = add_group(c, 0);
    print_image_of('{absent[0], absent[1], absent[2], absent[3]});

    // mclk_hi stopped: the mclk_hi side keeps its enable, so STATUS must
    // not show mclk_lo on any channel until mclk_hi runs again
    stop_dfi();
    mclk_hi_held = 1'b1;
    #(2.0 * MCLK_HI_NS);
    u_cfg.write_reg(REG_CONTROL, {24'd0, fill_enable, 3'd0, 1'b1});
    repeat (4) begin
      u_cfg.read_reg(REG_STATUS, status);
      if (status[3:0] != 4'h0)
        fail($sformatf("STATUS reads %08h: a channel runs from mclk_lo while mclk_hi, stopped, still holds its enable", status));
    end
    mclk_hi_held = 1'b0;
    await_rate(1'b1);
    random_traffic(tags, 100, 40, 0);
    drain("traffic after the switch that waited for mclk_hi");

    // mclk_lo stopped: the mux cannot leave mclk_lo, so every channel clock
    // stays stopped and a miss on each channel must reach no DFI port.
    // m_rst_n then returns the muxes to mclk_hi with mclk_lo still stopped.
    stop_dfi();
    mclk_lo_held = 1'b1;
    #(2.0 * MCLK_LO_NS);
    u_cfg.write_reg(REG_CONTROL, {24'd0, fill_enable, 3'd0, 1'b0});
    for (int c = 0; c < 4; c++) void'(push_read(line_addr(absent[c], rnd(16))));
    frozen_until = $realtime + 400.0;
    while ($realtime < frozen_until) begin
      @(negedge fclk);
      for (int c = 0; c < 4; c++) begin
        if (dfi_cmd_valid[c] !== 1'b0) begin
          fail($sformatf("channel %0d issued a DFI command while mclk_lo, stopped, still held its mux", c));
          frozen_until = $realtime;
        end
      end
    end
    u_cfg.read_reg(REG_STATUS, status);
    if (status[3:0] != 4'hF) fail($sformatf("STATUS reads %08h while mclk_lo, stopped, still holds every mux", status));
    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
    quiet = 1'b0;
    expect_ready_after_reset("m_rst_n with mclk_lo stopped");
    settle("m_rst_n with mclk_lo stopped", 1'b0);
    u_cfg.read_reg(REG_STATUS, status);
    if (status[3:0] != 4'h0) fail($sformatf("STATUS reads %08h after m_rst_n with mclk_lo stopped", status));
    mclk_lo_held = 1'b0;
    random_traffic(tags, 100, 40, 0);
    drain("traffic after mclk_lo restarts");
  endtask

  // ---------------------------------------------------------------- mclk_lo restart after a reset it did not clock
  // mclk_lo is needed only at the lower rate, and m_rst_n needs only fclk,
  // mclk_hi and cfg_clk (Integration Notes, sections 4 and 5). The run
  // keeps mclk_lo stopped through the power-on resets, and later through an
  // m_rst_n taken after traffic at the lower rate, and each time starts it
  // in the middle of traffic on mclk_hi. The channels must go on from
  // mclk_hi undisturbed, so every DFI output changes only at a rising edge
  // of the source that its channel runs from, and the scheduler finds every
  // write beat three edges after its request.
  bit  edge_watch;
  bit  edge_either;
  real hi_rise_ns = -1.0;
  real lo_rise_ns = -1.0;

  always @(posedge mclk_hi) hi_rise_ns = $realtime;
  always @(posedge mclk_lo) lo_rise_ns = $realtime;

  // Under m_rst_n the outputs close at once, since the scheduler and PHY
  // are reset with it. During a rate switch either source may drive them.
  function automatic void check_dfi_edge(int channel);
    bit    on_hi;
    bit    on_lo;
    string source;
    if (!edge_watch || m_rst_n !== 1'b1) return;
    on_hi = $realtime == hi_rise_ns;
    on_lo = $realtime == lo_rise_ns;
    if (edge_either ? (on_hi || on_lo) : (rate_lo ? on_lo : on_hi)) return;
    if (edge_either)  source = "either source";
    else if (rate_lo) source = "mclk_lo";
    else              source = "mclk_hi";
    fail($sformatf("channel %0d: DFI output changed at %0.3f ns, not at a rising edge of %s", channel, $realtime, source));
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_edge_watch
    always @(dfi_cmd_valid[c] or dfi_cmd_op[c] or dfi_cmd_addr[c] or dfi_wrdata_en[c] or dfi_wrdata[c]
             or dfi_wrdata_mask[c]) begin
      check_dfi_edge(c);
    end
  end

  // mclk_lo stopped from power-up. An asynchronous reset acts on its
  // falling edge in simulation, and m_rst_n is low from time 0 without one.
  // The flops on the mclk_lo side see no clock edge before mclk_lo starts,
  // so the run gives m_rst_n a falling edge ahead of every clock edge.
  initial begin
    string name;
    wait (phases_drawn);
    if ($value$plusargs("test=%s", name) && name == "lo_restart") begin
      mclk_lo_held = 1'b1;
      #(0.01);
      m_rst_n = 1'b1;
      #(0.01);
      m_rst_n = 1'b0;
    end
  end

  // Reads and full-mask writes that fit the base, so that no group splits
  // and every write reaches DFI
  task automatic lo_traffic(tag_t tags[$], int count);
    for (int n = 0; n < count; n++) begin
      tag_t tag;
      tag = tags[rnd(tags.size())];
      if (chance(50)) void'(push_write(line_addr(tag, rnd(16)), make_data(tag, rnd(2)), '1));
      else            void'(push_read(line_addr(tag, rnd(16))));
      while (op_queue.size() > 24) @(negedge fclk);
    end
  endtask

  // mclk_lo starts a drawn 200 to 500 ns into reads and writes on all four
  // channels
  task automatic start_lo_in_traffic(tag_t tags[$], string what);
    bit [31:0] status;
    fork
      lo_traffic(tags, 600);
      begin
        #(200.0 + rnd(301));
        mclk_lo_held = 1'b0;
        $display("%s: mclk_lo starts at %0.3f ns", what, $realtime);
      end
    join
    drain(what);
    u_cfg.read_reg(REG_STATUS, status);
    if (status[3:0] != 4'h0) fail($sformatf("%s: STATUS reads %08h", what, status));
  endtask

  task automatic switch_rate(bit to_lo);
    edge_either = 1'b1;
    rate_switch(to_lo);
    edge_either = 1'b0;
  endtask

  task automatic test_lo_restart();
    tag_t tags[$];

    for (int c = 0; c < 4; c++) for (int g = 0; g < 2; g++) tags.push_back(add_group(c, 0));
    print_image();
    for (int c = 0; c < 4; c++) set_scheduler(c, 100, 1, 4, 100);
    edge_watch = 1'b1;

    // first start after power-up
    fill_groups(tags);
    start_lo_in_traffic(tags, "first start of mclk_lo");

    // m_rst_n after traffic at mclk_lo, which stops low at the assertion
    switch_rate(1'b1);
    lo_traffic(tags, 300);
    drain("traffic at mclk_lo");
    do begin
      @(negedge mclk_lo);
      #(clear_of_edges($realtime + 0.1) - $realtime);
    end while (mclk_lo);
    mclk_lo_held = 1'b1;
    m_rst_n      = 1'b0;
    #(clear_of_edges($realtime + 90.0 + 0.1 * rnd(100)) - $realtime);
    m_rst_n = 1'b1;
    expect_ready_after_reset("m_rst_n with mclk_lo stopped at the assertion");
    settle("m_rst_n with mclk_lo stopped at the assertion", 1'b0);
    fill_groups(tags);
    start_lo_in_traffic(tags, "mclk_lo restart after m_rst_n");

    // the switch procedure to mclk_lo and back, with traffic at each rate
    switch_rate(1'b1);
    lo_traffic(tags, 300);
    drain("traffic at mclk_lo after the restart");
    switch_rate(1'b0);
    lo_traffic(tags, 300);
    finish_run();
  endtask

  function automatic void print_image_of_headers(tag_t tags[$]);
    if (!trace_on) return;
    foreach (tags[g]) $display("IMG %08h H %064h", tags[g], mem_header[tags[g]]);
  endfunction

  function automatic void print_image_of(tag_t tags[$]);
    if (!trace_on) return;
    foreach (tags[g]) begin
      $display("IMG %08h H %064h", tags[g], mem_header[tags[g]]);
      for (int i = 0; i < 16; i++) $display("IMG %08h S %0d %064h", tags[g], i, mem_slot[{tags[g], 4'(i)}]);
    end
  endfunction

  // ---------------------------------------------------------------- fill errors and registers
  task automatic test_registers();
    tag_t        tags[$];
    tag_t        bad[$];
    tag_t        absent[4];
    int unsigned serial;
    bit [31:0]   value;

    for (int c = 0; c < 4; c++) for (int g = 0; g < 2; g++) tags.push_back(add_group(c, 0));
    bad.push_back(add_group(0, GROUP_FOREIGN));
    bad.push_back(add_group(3, GROUP_FOREIGN));
    bad.push_back(add_group(1, GROUP_SPLIT));
    bad.push_back(add_group(2, GROUP_CODE3));
    bad.push_back(add_group(1, GROUP_SPLIT_CODE3));
    for (int c = 0; c < 4; c++) absent[c] = add_group(c, 0);
    print_image();

    // identity, read-only and unmapped addresses
    u_cfg.expect_reg(REG_ID, ID_VALUE, "ID");
    u_cfg.write_reg(REG_ID, 32'hFFFF_FFFF);
    u_cfg.expect_reg(REG_ID, ID_VALUE, "ID after a write");
    u_cfg.expect_reg(12'h00C, 32'd0, "unmapped 00C");
    u_cfg.write_reg(12'h02C, 32'h1234_5678);
    u_cfg.expect_reg(12'h02C, 32'd0, "unmapped 02C");
    u_cfg.expect_reg(12'hFFC, 32'd0, "unmapped FFC");
    u_cfg.expect_reg(12'h013, 32'd0, "HIT_COUNT through an unaligned address");
    u_cfg.read_reg(REG_CONTROL, value);
    if (value[7:4] != 4'hF || value[0] != 1'b0) fail($sformatf("CONTROL after reset reads %08h", value));
    u_cfg.expect_reg(REG_STATUS, 32'd0, "STATUS after reset");
    u_cfg.write_reg(REG_HITS, 32'h0000_0055);
    u_cfg.expect_reg(REG_HITS, 32'd0, "HIT_COUNT after a write");

    // a code 3 in each line's format byte on each channel ends the fill
    // before any slot is fetched
    begin
      tag_t        code3[$];
      int unsigned serials[$];
      for (int line = 0; line < 16; line++) begin
        for (int c = 0; c < 4; c++) begin
          tag_t       tag;
          bit [255:0] header;
          tag    = add_group(c, GROUP_CODE3);
          header = mem_header[tag];
          for (int i = 0; i < 16; i++) if (header[32 + 8*i +: 2] == FMT_OVER) header[32 + 8*i +: 2] = FMT_D16;
          header[32 + 8*line +: 2] = FMT_OVER;
          mem_header[tag]    = header;
          groups[tag].header = header;
          code3.push_back(tag);
        end
      end
      print_image_of_headers(code3);
      foreach (code3[g]) serials.push_back(push_read(line_addr(code3[g], rnd(16))));
      drain("code 3 in each line");
      foreach (serials[g]) expect_last(serials[g], ST_BYPASS, $sformatf("code 3 in line %0d", g / 4));
    end

    // fill errors (foreign tag, code 3), split headers and ordinary fills
    fill_groups(tags);
    foreach (bad[i]) begin
      serial = push_read(line_addr(bad[i], rnd(16)));
      drain("bad header");
      expect_last(serial, ST_BYPASS, "group with a bad header");
    end
    for (int n = 0; n < 40; n++) void'(random_write(tags[rnd(tags.size())], rnd(16), 1'b0));
    void'(random_write(tags[3], 6, 1'b1));
    drain("writes");
    check_counters();

    // fills disabled on channels 0 and 2
    set_fill_enable(4'b1010);
    u_cfg.read_reg(REG_CONTROL, value);
    if (value[7:4] != 4'b1010) fail($sformatf("CONTROL reads %08h after writing fill_enable 1010", value));
    // A random write queued behind another to its line can still overflow
    // and split the group, so the present group is one that did not split
    for (int c = 0; c < 4; c++) begin
      int unsigned present;
      tag_t        resident;
      resident = groups[tags[2 * c]].split ? tags[2 * c + 1] : tags[2 * c];
      serial   = push_read(line_addr(absent[c], 4));
      present  = push_read(line_addr(resident, 4));
      drain("fills disabled");
      expect_first(serial, c[0] ? ST_MISS : ST_BYPASS, $sformatf("absent group on channel %0d", c));
      expect_last(present, groups[resident].split ? ST_BYPASS : ST_HIT, $sformatf("present group on channel %0d", c));
    end
    foreach (bad[i]) begin
      serial = push_read(line_addr(bad[i], rnd(16)));
      drain("bad header with fills disabled");
    end
    set_fill_enable(4'hF);
    for (int c = 0; c < 4; c += 2) begin
      serial = push_read(line_addr(absent[c], 5));
      drain("fills enabled again");
      expect_last(serial, ST_HIT, "absent group after fills are enabled");
    end
    check_counters();

    // STATUS and counters while a reset is held
    fork
      begin
        @(posedge fclk);
        #(clear_of_edges($realtime + 0.3) - $realtime);
        m_rst_n = 1'b0;
        #(400.0);
        m_rst_n = 1'b1;
      end
      begin
        #(50.0);
        u_cfg.read_reg(REG_STATUS, value);
        if (value[7:4] != 4'hF || value[8]) fail($sformatf("STATUS during m_rst_n reads %08h", value));
      end
    join
    settle("m_rst_n held", 1'b0);
    fork
      begin
        @(posedge fclk);
        #(clear_of_edges($realtime + 0.3) - $realtime);
        f_rst_n = 1'b0;
        #(400.0);
        f_rst_n = 1'b1;
      end
      begin
        #(50.0);
        u_cfg.read_reg(REG_STATUS, value);
        if (!value[8]) fail($sformatf("STATUS during f_rst_n reads %08h", value));
        u_cfg.expect_reg(REG_HITS, 32'd0, "HIT_COUNT during f_rst_n");
      end
    join
    settle("f_rst_n held", 1'b1);
    fill_groups(tags);
    finish_run();
  endtask

  // ---------------------------------------------------------------- victims
  // Every entry holds a group that is then split, so each entry must be a
  // victim again once its SPLIT_DONE has cleared the lines left pending
  task automatic test_victims();
    tag_t        old_groups[$];
    tag_t        new_groups[$];
    int unsigned serials[$];

    for (int g = 0; g < 8; g++) for (int c = 0; c < 4; c++) old_groups.push_back(add_group(c, 0));
    for (int g = 0; g < 8; g++) for (int c = 0; c < 4; c++) new_groups.push_back(add_group(c, 0));
    print_image();
    fetch_groups(old_groups);

    // a split in every entry, up to four waiting on each channel
    foreach (old_groups[g]) void'(random_write(old_groups[g], rnd(16), 1'b1));
    drain("a split in every entry");

    // 32 misses, one channel's group after another, take the 32 entries
    foreach (new_groups[g]) begin
      serials.push_back(push_read(line_addr(new_groups[g], rnd(16))));
      if (g % 4 == 3) drain("misses on new groups");
    end
    foreach (serials[g]) expect_first(serials[g], ST_MISS, $sformatf("first read of new group %0d", g));
    serials.delete();
    foreach (new_groups[g]) serials.push_back(push_read(line_addr(new_groups[g], rnd(16))));
    drain("reads of the new groups");
    foreach (serials[g]) expect_first(serials[g], ST_HIT, $sformatf("new group %0d after 32 misses", g));

    // a write and then a read of its line in every entry: the read comes
    // in the first slot after the write's bubble, so it must find the line
    // pending and get RETRY, and then return the new line
    for (int g = 0; g < new_groups.size(); g += 4) begin
      int unsigned writes[4];
      int unsigned reads [4];
      for (int i = 0; i < 4; i++) begin
        tag_t  tag;
        int    line;
        line_t data;
        tag  = new_groups[g + i];
        line = rnd(16);
        data = make_data(tag, 0);
        if (data == view[{tag, 4'(line)}]) data[0] = ~data[0];
        writes[i] = push_write(line_addr(tag, line), data, '1);
        reads[i]  = push_read(line_addr(tag, line));
      end
      drain("a write and a read in every entry");
      for (int i = 0; i < 4; i++) begin
        expect_first(writes[i], ST_ACK, $sformatf("write to new group %0d", g + i));
        expect_first(reads[i], ST_RETRY, $sformatf("read right after a write to new group %0d", g + i));
      end
    end

    // every split group has lost its entry, so it is fetched again
    serials.delete();
    foreach (old_groups[g]) begin
      serials.push_back(push_read(line_addr(old_groups[g], rnd(16))));
      if (g % 4 == 3) drain("reads of the split groups");
    end
    foreach (serials[g]) begin
      expect_first(serials[g], ST_MISS, $sformatf("split group %0d after its entry was taken", g));
      expect_last(serials[g], ST_BYPASS, $sformatf("split group %0d fetched again", g));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------- split order
  int unsigned queued_serials[4][4];

  // Four distinct lines of one group in a random order, the first overflowing
  task automatic queued_split(tag_t tag);
    int lines[16];
    for (int i = 0; i < 16; i++) lines[i] = i;
    for (int i = 15; i > 0; i--) begin
      int pick;
      int held;
      pick        = rnd(i + 1);
      held        = lines[i];
      lines[i]    = lines[pick];
      lines[pick] = held;
    end
    for (int i = 0; i < 4; i++) queued_serials[channel_of(tag)][i] = random_write(tag, lines[i], i == 0);
  endtask

  // Every write of the four must have been ACKed, so that all of them queue
  task automatic expect_queued(string what);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        expect_first(queued_serials[c][i], ST_ACK, $sformatf("%s, channel %0d write %0d", what, c, i));
      end
    end
  endtask

  task automatic test_split_order();
    tag_t        four  [4];
    tag_t        first [4];
    tag_t        second[4];
    tag_t        other [4];
    tag_t        tags[$];
    int unsigned probe;

    for (int c = 0; c < 4; c++) begin
      four[c]   = add_group(c, 0);
      first[c]  = add_group(c, 0);
      second[c] = add_group(c, 0);
      other[c]  = add_group(c, 0);
      tags.push_back(four[c]);
      tags.push_back(first[c]);
      tags.push_back(second[c]);
      tags.push_back(other[c]);
    end
    print_image();
    fetch_groups(tags);

    // four queued writes on every channel: the scheduler model takes the
    // old lines first, then these in ACK order, then the split flag
    for (int c = 0; c < 4; c++) queued_split(four[c]);
    drain("split with four queued writes");
    expect_queued("split with four queued writes");

    // a second group overflows while the first one's split runs; its lines
    // may only follow the first group's split flag
    for (int c = 0; c < 4; c++) begin
      int line;
      line = rnd(15);
      queued_serials[c][0] = random_write(first[c], line, 1'b1);
      queued_serials[c][1] = random_write(first[c], line + 1, 1'b0);
      queued_serials[c][2] = random_write(second[c], line, 1'b1);
      queued_serials[c][3] = random_write(second[c], 15 - line, 1'b0);
    end
    for (int c = 0; c < 4; c++) void'(random_write(other[c], rnd(16), 1'b0));
    drain("second split queued behind the first");
    expect_queued("second split queued behind the first");
    for (int c = 0; c < 4; c++) begin
      probe = push_read(line_addr(first[c], rnd(16)));
      drain("first split group");
      expect_last(probe, ST_BYPASS, $sformatf("first split group of channel %0d", c));
      probe = push_read(line_addr(second[c], rnd(16)));
      drain("second split group");
      expect_last(probe, ST_BYPASS, $sformatf("second split group of channel %0d", c));
    end

    // two groups overflow together and their queued writes interleave, so
    // the running split's next line sits behind the waiting group's lines
    for (int pattern = 0; pattern < 3; pattern++) begin
      int   owner[4];
      tag_t pair[2][4];
      tag_t fresh[$];
      case (pattern)
        0:       owner = '{0, 1, 0, 1};
        1:       owner = '{0, 1, 1, 0};
        default: owner = '{0, 1, 0, 0};
      endcase
      for (int c = 0; c < 4; c++) begin
        pair[0][c] = add_group(c, 0);
        pair[1][c] = add_group(c, 0);
        fresh.push_back(pair[0][c]);
        fresh.push_back(pair[1][c]);
      end
      print_image_of(fresh);
      fetch_groups(fresh);
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 4; i++) begin
          bit overflow;
          overflow = (i == 0) || (i == 1);
          queued_serials[c][i] = random_write(pair[owner[i]][c], 2 + 3 * i, overflow);
        end
      end
      drain("interleaved splits");
      expect_queued("interleaved splits");
    end

    // each reset while splits hold queued writes, then splits back to back
    for (int kind = 0; kind < 2; kind++) begin
      tag_t fresh[$];
      tag_t pulsed[4];
      tag_t after [4];
      tag_t again [4];
      int   waited;
      for (int c = 0; c < 4; c++) begin
        pulsed[c] = add_group(c, 0);
        after[c]  = add_group(c, 0);
        again[c]  = add_group(c, 0);
        fresh.push_back(pulsed[c]);
        fresh.push_back(after[c]);
        fresh.push_back(again[c]);
      end
      print_image_of(fresh);
      fetch_groups(fresh);
      for (int c = 0; c < 4; c++) queued_split(pulsed[c]);
      waited = 0;
      while (!(split_queue[kind + 1].size() > 0 && split_queue[kind + 1][0].old_seen != 0)) begin
        @(negedge fclk);
        waited++;
        if (waited > 5000) begin
          fail("split never started before the reset");
          abort();
        end
      end
      fcycles(rrange(0, 12));
      if (kind == 0) pulse_resets(1'b1, 1'b0, 1'b0, f_min_ns(), 0.0, 0.0);
      else           pulse_resets(1'b0, 1'b1, 1'b0, 0.0, m_min_ns(), 0.0);
      expect_ready_after_reset($sformatf("reset %0d during splits", kind));
      settle($sformatf("reset %0d during splits", kind), kind == 0);
      fetch_groups(fresh);
      for (int c = 0; c < 4; c++) queued_split(after[c]);
      drain("split after a reset");
      expect_queued("split after a reset");
      for (int c = 0; c < 4; c++) queued_split(again[c]);
      drain("second split after a reset");
      expect_queued("second split after a reset");
    end
    congested_splits();
    // On every channel, since a fault may sit in one partition alone
    for (int c = 0; c < 4; c++) begin
      split_behind_held_beats(c);
      drain_behind_held_returns(c);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------- splits under a congested return path
  // Every request of the stream reads a stored line of bank 0, so the fill
  // lines, the UPDATE and the split reads that need that bank only reach it
  // through ready bubbles. The fills on channel 0 also keep its return FIFO
  // full while its four splits end one after the other, and a fill on each
  // other channel competes for the same bank.
  function automatic tag_t dense_group(int channel);
    tag_t tag;
    tag = new_tag(channel);
    make_group(tag, GROUP_PLAIN, 0, 50);
    return tag;
  endfunction

  task automatic congested_splits();
    tag_t        hot;
    tag_t        splitting[4];
    tag_t        written;
    tag_t        fresh[$];
    tag_t        resident[$];
    int unsigned split_probes[4];
    int unsigned fresh_probes[$];
    int unsigned update_probes[$];
    int          written_line;
    real         stream_end;

    hot      = dense_group(3);
    written  = dense_group(1);
    resident = '{hot, written};
    for (int g = 0; g < 4; g++) begin
      splitting[g] = dense_group(0);
      resident.push_back(splitting[g]);
    end
    for (int g = 0; g < 3; g++) fresh.push_back(dense_group(0));
    for (int c = 1; c < 4; c++) fresh.push_back(dense_group(c));
    print_image_of({resident, fresh});
    fetch_groups(resident);

    // A long read latency keeps each fill's return entries reserved. It is
    // fixed, so the reserved beats come back as close together as they were
    // issued, and the fills on the other channels share bank 0's writes, so
    // channel 0's FIFO pops slowly: a record written into an entry that a
    // fill reserved finds the FIFO full before the top can pop a slot free.
    set_scheduler(0, 100, 70, 70, 100);

    // four splits on channel 0, each queued behind the one before, so
    // that every SPLIT_DONE is followed at once by the next group's SPLIT
    for (int g = 0; g < 4; g++) queued_serials[0][g] = random_write(splitting[g], 2 * g, 1'b1);
    written_line = 2 * rnd(8);
    void'(random_write(written, written_line, 1'b0));

    // the stream, with one probe of each group that waits for bank 0.
    // Replays are spaced far apart, since every RETRY leaves the bank free
    // for a cycle.
    replay_delay_max = 400;
    bubbles_seen     = 0;
    bubble_watch     = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      case (n)
        0:       update_probes.push_back(push_read(line_addr(written, written_line)));
        1, 2, 3, 4, 5, 6: fresh_probes.push_back(push_read(line_addr(fresh[n - 1], 2 * rnd(8))));
        default: void'(push_read(line_addr(hot, 2 * rnd(8))));
      endcase
    end
    while (op_queue.size() > 0) @(negedge fclk);
    if (split_queue[0].size() != 0) fail("splits did not set their split flags under the same-bank stream");
    stream_end = $realtime + (replay_delay_max + 20) * fclk_ns;
    drain("splits under a congested return path");
    bubble_watch     = 1'b0;
    replay_delay_max = 6;
    for (int g = 0; g < 4; g++) split_probes[g] = push_read(line_addr(splitting[g], 1));
    drain("split groups after the stream");

    // every probe in the stream is answered within one replay delay of its end
    for (int i = 0; i < 4; i++) expect_first(queued_serials[0][i], ST_ACK, $sformatf("congested splits, write %0d", i));
    for (int g = 0; g < 4; g++) expect_last(split_probes[g], ST_BYPASS, $sformatf("group %0d split under the same-bank stream", g));
    if (!served_before(update_probes, ST_HIT, stream_end))    fail("write did not reach its bank under the same-bank stream");
    if (!served_before(fresh_probes, ST_HIT, stream_end))     fail("fills did not end under the same-bank stream");
    if (bubbles_seen == 0) fail("no ready bubble while records waited for a bank under the same-bank stream");
    $display("congested splits: %0d ready bubbles", bubbles_seen);
    set_scheduler(0, 90, 1, 8, 80);
  endtask

  // ---------------------------------------------------------------- split steps that need one resource
  // Of a split's steps after SPLIT_END, a parked line needs only command and
  // beat entries, the header needs those and a return entry, and the SPLIT
  // of a group queued behind needs only a return entry (section 8). Each case
  // below holds one resource at the scheduler, which may withhold write-data
  // requests and read beats for any time (Interface Datasheet, section 2.2),
  // and bounds the steps that do not need it.

  // The SPLIT behind a SPLIT_DONE while the beat queue is full. The first
  // group has one parked line, and the scheduler stops asking for write data
  // after the first beat of the split's last old line, so that line's second
  // beat, the parked line and the header fill the four beat entries.
  //
  // Bound, in fclk cycles at mclk_hi, from the first read that finds the
  // first group BYPASS to the earliest read of the queued group that must
  // find it SPLITTING:
  //   the SPLIT needs only a return entry, so it follows SPLIT_DONE
  //   in the next channel cycle (sections 7.2 and 8)                  1
  //   the two pointer updates can cross the synchronizer one
  //   fclk cycle further apart                                        1
  //   the top applies one such record a cycle (section 6)             1
  //   a read decided in the cycle of the update sees the old state    1
  localparam int SPLIT_NEXT_BOUND = 4;

  task automatic split_behind_held_beats(int channel);
    tag_t        first;
    tag_t        queued;
    int          first_line;
    int          queued_line;
    int unsigned writes[2];
    int unsigned first_probes[$];
    int unsigned queued_probes[$];
    longint      held_at;
    longint      bypass_at;
    longint      splitting_at;
    int          checked;
    int          waited;
    int unsigned probe;

    first  = add_group(channel, 0);
    queued = add_group(channel, 0);
    print_image_of({first, queued});
    fetch_groups({first, queued});
    set_scheduler(channel, 100, 1, 4, 100);

    first_line          = rnd(16);
    queued_line         = rnd(16);
    split_stop[channel] = STOP_AFTER_FIRST;
    writes[0] = random_write(first, first_line, 1'b1);
    writes[1] = random_write(queued, queued_line, 1'b1);

    // reads of both groups in turn, away from the written lines, until the
    // write data has been held for 200 cycles; replays come long after
    replay_delay_max = 2000;
    held_at = 0;
    waited  = 0;
    while (held_at == 0 || fclk_cycle < held_at + 200) begin
      if (op_queue.size() < 2) begin
        first_probes.push_back(push_read(line_addr(first, (first_line + 1 + rnd(15)) % 16)));
        queued_probes.push_back(push_read(line_addr(queued, (queued_line + 1 + rnd(15)) % 16)));
      end
      @(negedge fclk);
      if (held_at == 0 && hold_wrreq[channel]) held_at = fclk_cycle;
      waited++;
      if (waited > 5000) begin
        fail($sformatf("channel %0d: the split never reached its last old line", channel));
        abort();
      end
    end
    while (op_queue.size() > 0) @(negedge fclk);
    fcycles(20);

    bypass_at = -1;
    foreach (first_probes[i]) begin
      probe = first_probes[i];
      if (first_status.exists(probe) && first_status[probe] == ST_BYPASS
          && (bypass_at < 0 || accepted_cycle[probe] < bypass_at))
        bypass_at = accepted_cycle[probe];
    end
    checked      = 0;
    splitting_at = -1;
    if (bypass_at < 0) begin
      fail($sformatf("channel %0d: the first group's SPLIT_DONE did not reach the top while write data was held", channel));
    end else begin
      foreach (queued_probes[i]) begin
        probe = queued_probes[i];
        if (first_status.exists(probe) && first_status[probe] == ST_RETRY && accepted_cycle[probe] >= bypass_at
            && (splitting_at < 0 || accepted_cycle[probe] < splitting_at))
          splitting_at = accepted_cycle[probe];
      end
      foreach (queued_probes[i]) begin
        probe = queued_probes[i];
        if (!first_status.exists(probe) || accepted_cycle[probe] < bypass_at + SPLIT_NEXT_BOUND) continue;
        checked++;
        if (first_status[probe] != ST_RETRY) begin
          fail($sformatf("channel %0d: a read %0d cycles after the first group's SPLIT_DONE found the queued group still VALID while write data was held, over the bound of %0d",
                         channel, accepted_cycle[probe] - bypass_at, SPLIT_NEXT_BOUND));
          break;
        end
      end
      if (checked == 0) fail($sformatf("channel %0d: no read of the queued group after the first group's SPLIT_DONE", channel));
    end

    hold_wrreq[channel] = 1'b0;
    replay_delay_max    = 6;
    drain("split behind held write data");
    foreach (writes[i]) expect_first(writes[i], ST_ACK, $sformatf("split behind held write data, write %0d", i));
    probe = push_read(line_addr(queued, queued_line));
    drain("queued group after held write data");
    expect_last(probe, ST_BYPASS, "queued group after held write data");
    $display("split behind held write data: queued group SPLITTING %0d cycles after the first group's SPLIT_DONE, %0d reads checked",
             splitting_at - bypass_at, checked);
    set_scheduler(channel, 90, 1, 8, 80);
  endtask

  // Parked lines while a fill holds every return entry. The fill's header
  // beat waits until the split's last old line is accepted, and the write
  // data waits from then until the fill has reserved all eight return
  // entries with its slot reads. Those beats are then held, and the write
  // data is released: the remaining parked lines need only DFI entries.
  //
  // Bound, in fclk cycles at mclk_hi, from the release of the write data to
  // the scheduler's acceptance of the last parked line:
  //   four beats queued and four parked lines of two beats pass
  //   the write-data port, one request a cycle                       12
  //   a requested beat is sent three cycles later (Interface
  //   Datasheet, section 2.2), which frees its entry                  3
  //   the last line's command reaches the port register and is
  //   accepted                                                        2
  //   the release at an fclk edge meets the next channel edge,
  //   and the acceptance is seen at the next fclk edge                2
  localparam int SPLIT_DRAIN_BOUND = 19;

  task automatic drain_behind_held_returns(int channel);
    tag_t        splitting;
    tag_t        filling;
    int unsigned miss;
    int unsigned probe;
    longint      released;
    longint      done_at;
    int          waited;
    bit          parked;

    splitting = add_group(channel, 0);
    filling   = dense_group(channel);
    print_image_of({splitting, filling});
    fetch_groups({splitting});
    set_scheduler(channel, 100, 1, 4, 100);

    // The miss follows the writes, so that the splitting group, whose lines
    // are then pending, cannot be the fill's victim. Its FETCH still enters
    // the command FIFO well ahead of the split's WRITEBACK records.
    hold_read[channel]  = 1'b1;
    split_stop[channel] = STOP_AT_ACCEPT;
    queued_split(splitting);
    miss   = push_read(line_addr(filling, rnd(16)));
    waited = 0;
    while (!hold_wrreq[channel]) begin
      @(negedge fclk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("channel %0d: the split never reached its last old line", channel));
        abort();
      end
    end
    if (!(fill[channel].active && fill[channel].tag == filling)) begin
      fail($sformatf("channel %0d: the fill's header read came after the split's last old line", channel));
      abort();
    end

    // The slot beats cannot come back while write data is held, since they
    // follow the held write commands in the scheduler's order
    hold_read[channel] = 1'b0;
    waited = 0;
    while ($countones(fill[channel].asked) < 8) begin
      @(negedge fclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("channel %0d: the fill did not reserve every return entry", channel));
        abort();
      end
    end
    hold_read[channel]  = 1'b1;
    released            = fclk_cycle;
    hold_wrreq[channel] = 1'b0;

    done_at = 0;
    while (fclk_cycle < released + 200) begin
      @(negedge fclk);
      parked = 1'b0;
      foreach (split_writes[channel][i]) if (split_writes[channel][i].tag == splitting) parked = 1'b1;
      if (done_at == 0 && !parked) done_at = fclk_cycle;
    end
    hold_read[channel] = 1'b0;
    drain("parked lines behind held return entries");

    expect_queued("parked lines behind held return entries");
    expect_last(miss, ST_HIT, "fill that held the return entries");
    probe = push_read(line_addr(splitting, rnd(16)));
    drain("split group after held return entries");
    expect_last(probe, ST_BYPASS, "split group after held return entries");
    if (done_at == 0)
      fail($sformatf("channel %0d: parked lines not at the scheduler 200 cycles after write data was released, while a fill held every return entry",
                     channel));
    else if (done_at - released > SPLIT_DRAIN_BOUND)
      fail($sformatf("channel %0d: parked lines at the scheduler %0d cycles after write data was released, over the bound of %0d, while a fill held every return entry",
                     channel, done_at - released, SPLIT_DRAIN_BOUND));
    else
      $display("parked lines behind held return entries: %0d cycles", done_at - released);
    set_scheduler(channel, 90, 1, 8, 80);
  endtask

  // True when every request was last answered with the status by the time
  function automatic bit served_before(int unsigned serials[$], bit [2:0] status, real deadline);
    foreach (serials[i]) begin
      if (!(last_status.exists(serials[i]) && last_status[serials[i]] == status && last_status_time[serials[i]] < deadline))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- command entries from reset
  // Meant for a four-state run, in which the command FIFO's entries start
  // unknown. The first record of each channel after reset is a FETCH, the
  // next an overflowing WRITE, and the split's first WRITEBACK records
  // then fill the two entries that no WRITE has written, whose high halves
  // are still unknown. No unit may read those bits, so no X may reach an
  // output, and the split's lines must reach memory intact.
  task automatic test_entries();
    tag_t        tags[$];
    tag_t        later[$];
    int unsigned serials[$];

    for (int c = 0; c < 4; c++) tags.push_back(add_group(c, 0));
    for (int c = 0; c < 4; c++) later.push_back(add_group(c, 0));
    print_image();
    xwatch = 1'b1;

    foreach (tags[g]) serials.push_back(push_read(line_addr(tags[g], rnd(16))));
    drain("first fetch on each channel");
    foreach (serials[g]) expect_first(serials[g], ST_MISS, $sformatf("first read on channel %0d", g));
    serials.delete();
    foreach (tags[g]) serials.push_back(random_write(tags[g], rnd(16), 1'b1));
    drain("split on each channel");
    foreach (serials[g]) expect_first(serials[g], ST_ACK, $sformatf("overflowing write on channel %0d", g));
    serials.delete();
    foreach (tags[g]) serials.push_back(push_read(line_addr(tags[g], rnd(16))));
    fetch_groups(later);
    for (int n = 0; n < 40; n++) void'(random_write(later[n % 4], (n / 4) % 16, 1'b0));
    drain("writes after the splits");
    foreach (serials[g]) expect_last(serials[g], ST_BYPASS, $sformatf("split group on channel %0d", g));
    finish_run();
  endtask

  // ---------------------------------------------------------------- scan mode
  // With scan_mode high and scan_en low, every clock root takes scan_clk
  // while fclk and both channel clocks keep running at their pins. The
  // bench's units then run on scan_clk, so an edge of another clock that
  // reaches the block's logic breaks the L2, DFI or register timing.
  task automatic test_scan();
    tag_t        tags[$];
    bit   [31:0] value;
    int          waited;

    for (int c = 0; c < 4; c++) for (int g = 0; g < 2; g++) tags.push_back(add_group(c, 0));
    print_image();

    // enter scan mode under all three resets; the bench's clocks switch
    // while scan_clk and fclk are both low
    @(posedge fclk);
    #(clear_of_edges($realtime + 0.3) - $realtime);
    f_rst_n   = 1'b0;
    m_rst_n   = 1'b0;
    cfg_rst_n = 1'b0;
    @(negedge scan_clk);
    #(1.0);
    while (fclk_pin) #(0.05);
    scan_mode = 1'b1;
    if (trace_on) $display("T %0d SCAN 1", fclk_cycle);
    repeat (24) @(negedge scan_clk);
    #(2.5);
    f_rst_n   = 1'b1;
    m_rst_n   = 1'b1;
    cfg_rst_n = 1'b1;
    waited = 0;
    while (!l2_req_ready) begin
      @(negedge fclk);
      waited++;
      if (waited > 10) begin
        fail("scan mode: l2_req_ready did not rise within eight scan_clk cycles of the reset release");
        abort();
      end
    end
    expect_cfg_after_reset();

    // fills, splits and random traffic at the scan_clk rate
    for (int c = 0; c < 4; c++) set_scheduler(c, 80, 1, 6, 80);
    fill_groups(tags);
    for (int c = 0; c < 4; c++) void'(random_write(tags[2 * c], rnd(16), 1'b1));
    random_traffic(tags, 200, 40, 0);
    drain("traffic in scan mode");

    // scan mode holds every channel on the mclk_hi side
    u_cfg.write_reg(REG_CONTROL, {24'd0, fill_enable, 3'd0, 1'b1});
    fcycles(20);
    u_cfg.read_reg(REG_STATUS, value);
    if (value[3:0] != 4'h0) fail($sformatf("scan mode with rate_lo set: STATUS reads %08h", value));
    u_cfg.read_reg(REG_CONTROL, value);
    if (value[0] != 1'b1) fail($sformatf("scan mode: CONTROL reads %08h after rate_lo was written", value));
    random_schedulers();
    random_traffic(tags, 100, 40, 0);
    drain("traffic in scan mode with rate_lo set");
    u_cfg.write_reg(REG_CONTROL, {24'd0, fill_enable, 3'd0, 1'b0});
    finish_run();
  endtask

  // ---------------------------------------------------------------- port outputs at clock edges
  // Every L2 output is a register on fclk and every register port output a
  // register on cfg_clk, so in a zero-delay run each changes only in the
  // time step of a rising edge of its clock. A reset term that reaches a
  // port output around the registers shows as a change between edges. Each
  // output is reported once, and time zero, where initial values settle,
  // is left out.
  real fclk_rose_at = -1.0;
  real cfg_rose_at  = -1.0;
  bit  off_edge_reported [string];

  always @(posedge fclk)    fclk_rose_at = $realtime;
  always @(posedge cfg_clk) cfg_rose_at  = $realtime;

  function automatic void off_edge(string name, real rose_at, string clock);
    if ($realtime > 0.0 && $realtime != rose_at && !off_edge_reported.exists(name)) begin
      off_edge_reported[name] = 1'b1;
      fail($sformatf("%s changed at %0.3f ns, between rising edges of %s (last at %0.3f ns)",
                     name, $realtime, clock, rose_at));
    end
  endfunction

  always @(l2_req_ready)  off_edge("l2_req_ready", fclk_rose_at, "fclk");
  always @(l2_rsp_valid)  off_edge("l2_rsp_valid", fclk_rose_at, "fclk");
  always @(l2_rsp_status) off_edge("l2_rsp_status", fclk_rose_at, "fclk");
  always @(l2_rsp_id)     off_edge("l2_rsp_id", fclk_rose_at, "fclk");
  always @(l2_rsp_data)   off_edge("l2_rsp_data", fclk_rose_at, "fclk");
  always @(cfg_ack)       off_edge("cfg_ack", cfg_rose_at, "cfg_clk");
  always @(cfg_rdata)     off_edge("cfg_rdata", cfg_rose_at, "cfg_clk");

  // ---------------------------------------------------------------- ports at reset assertion and release
  // No port takes a transfer while the logic behind it is in reset, the
  // first access after a reset is served, and a register port reset never
  // switches a channel clock (Interface Datasheet, sections 3 and 6).
  // +case=control runs the register port cases alone, +case=stream the L2
  // stream alone.
  task automatic test_port_resets();
    string port_case;
    tag_t  tags[$];
    if (!$value$plusargs("case=%s", port_case)) port_case = "all";
    for (int c = 0; c < 4; c++) for (int g = 0; g < 2; g++) tags.push_back(add_group(c, 0));
    print_image();
    fill_groups(tags);
    if (port_case != "stream") begin
      for (int offset = 0; offset <= 2; offset++) control_after_channel_reset(offset);
      for (int round = 0; round < 3; round++) control_in_register_reset(round);
      ack_at_register_reset();
    end
    if (port_case != "control") begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int round = 0; round < 6; round++) reset_under_stream(tags, kind, round);
      end
    end
    finish_run();
  endtask

  // Waits for a point drawn inside an fclk cycle, clear of every edge
  task automatic inside_fclk_cycle(real fraction);
    @(posedge fclk);
    #(clear_of_edges($realtime + fraction * fclk_ns) - $realtime);
  endtask

  // Returns every channel to mclk_hi if a case left CONTROL's rate_lo set
  task automatic rate_back_to_hi();
    bit [31:0] value;
    u_cfg.read_reg(REG_CONTROL, value);
    if (value[0]) begin
      u_cfg.write_reg(REG_CONTROL, {24'd0, fill_enable, 3'd0, 1'b0});
      await_rate(1'b0);
    end
    quiet = 1'b0;
  endtask

  // A CONTROL write of rate_lo raised once l2_req_ready is high again after
  // an m_rst_n of 85 to 95 ns, 0 to 2 cfg_clk cycles after the release,
  // while the cfg_clk copy of m_rst_n may still be in reset. The write must
  // take effect whole, and the switch to mclk_lo then ends as section 5
  // gives it.
  task automatic control_after_channel_reset(int offset);
    real       released;
    bit [31:0] value;
    string     what;
    what = $sformatf("CONTROL write %0d cfg_clk cycles after the release of m_rst_n", offset);
    stop_dfi();
    inside_fclk_cycle(0.01 * rrange(5, 95));
    m_rst_n = 1'b0;
    #(clear_of_edges($realtime + 85.0 + 0.1 * rnd(101)) - $realtime);
    m_rst_n  = 1'b1;
    released = $realtime;
    expect_ready_after_reset(what);
    while ($realtime < released + offset * CFG_CLK_NS) @(negedge fclk);
    u_cfg.write_reg(REG_CONTROL, 32'h0000_00F1);
    u_cfg.read_reg(REG_CONTROL, value);
    if (value != 32'h0000_00F1) begin
      fail($sformatf("%s: CONTROL reads %08h after a write of 000000F1 was acknowledged", what, value));
      rate_back_to_hi();
    end else begin
      await_rate(1'b1);
      rate_switch(1'b0);
    end
  endtask

  // A CONTROL write of rate_lo raised 25 to 45 ns into a cfg_rst_n, held
  // for 40 to 60 ns and lowered 20 to 30 ns before the release, with DFI
  // traffic stopped. Nothing may be acknowledged, CONTROL keeps its reset
  // value and every channel stays on mclk_hi.
  task automatic control_in_register_reset(int round);
    real       start;
    real       release_at;
    bit        acked;
    bit [31:0] value;
    bit [31:0] status;
    string     what;
    what = $sformatf("CONTROL write inside cfg_rst_n, round %0d", round);
    stop_dfi();
    inside_fclk_cycle(0.01 * rrange(5, 95));
    cfg_rst_n = 1'b0;
    start     = $realtime;
    #(25.0 + 0.1 * rnd(201));
    u_cfg.held_request(1'b1, REG_CONTROL, 32'h0000_00F1, 40.0 + 0.1 * rnd(201), acked);
    release_at = $realtime + 20.0 + 0.1 * rnd(101);
    if (release_at < start + cfg_min_ns()) release_at = start + cfg_min_ns();
    #(clear_of_edges(release_at) - $realtime);
    cfg_rst_n = 1'b1;
    if (acked) fail($sformatf("%s: cfg_ack while the register port was in reset", what));
    expect_cfg_after_reset();
    u_cfg.read_reg(REG_CONTROL, value);
    fcycles(300);
    u_cfg.read_reg(REG_STATUS, status);
    if (value != 32'h0000_00F0 || status[3:0] != 4'h0)
      fail($sformatf("%s: CONTROL reads %08h and STATUS %08h after the reset, expected 000000F0 with every channel on mclk_hi",
                     what, value, status));
    rate_back_to_hi();
  endtask

  // A read whose cfg_ack is high when cfg_rst_n is asserted. The port took
  // it before it closed, so the acknowledge lasts its cycle and the read
  // completes with its data.
  task automatic ack_at_register_reset();
    bit [31:0] value;
    fork
      u_cfg.read_reg(REG_ID, value);
      begin
        @(posedge cfg_ack);
        #(clear_of_edges($realtime + 0.5 + 0.1 * rnd(30)) - $realtime);
        cfg_rst_n = 1'b0;
        #(clear_of_edges($realtime + cfg_min_ns()) - $realtime);
        cfg_rst_n = 1'b1;
      end
    join
    if (value != ID_VALUE) fail($sformatf("read acknowledged as cfg_rst_n was asserted returned %08h", value));
    expect_cfg_after_reset();
  endtask

  // The L2 offers a read in every cycle while a reset falls at a point
  // inside the fclk cycle; the six rounds of each reset spread the points
  // over the whole cycle. The scoreboard holds every accepted request to
  // one response, in order, six cycles later; f_rst_n drops the responses
  // still outstanding (section 6).
  task automatic reset_under_stream(tag_t tags[$], int kind, int round);
    string what;
    bit    streaming;
    real   fraction;
    what      = $sformatf("%s under a request in every cycle, round %0d", kind == 0 ? "m_rst_n" :
                          (kind == 1 ? "f_rst_n" : "cfg_rst_n"), round);
    fraction  = (round + 0.01 * rnd(100)) / 6.0;
    streaming = 1'b1;
    issue_gap_pct = 0;
    fork
      while (streaming) begin
        while (op_queue.size() < 8) void'(push_read(line_addr(tags[rnd(tags.size())], rnd(16))));
        @(negedge fclk);
      end
      begin
        fcycles(rrange(20, 40));
        inside_fclk_cycle(fraction);
        case (kind)
          0: begin
            m_rst_n = 1'b0;
            #(clear_of_edges($realtime + m_min_ns()) - $realtime);
            m_rst_n = 1'b1;
          end
          1: begin
            f_rst_n = 1'b0;
            #(clear_of_edges($realtime + f_min_ns()) - $realtime);
            f_rst_n = 1'b1;
          end
          default: begin
            cfg_rst_n = 1'b0;
            #(clear_of_edges($realtime + cfg_min_ns()) - $realtime);
            cfg_rst_n = 1'b1;
          end
        endcase
        if (kind != 2) expect_ready_after_reset(what);
        fcycles(20);
        streaming = 1'b0;
      end
    join
    settle(what, kind != 0);
  endtask

  // ================================================================ run control
  string       test_name;
  int unsigned seed;
  real         limit_us;

  initial begin
    init_state();
    bubble_watch  = 1'b0;
    xwatch        = 1'b0;
    ready_watch   = 1'b0;
    ready_was_low = 1'b0;
    bubbles_seen  = 0;
    scan_mode     = 1'b0;
    started       = 1'b0;
    last_f_assert = -1.0;
    last_m_assert = -1.0;
    if (!$value$plusargs("period_ns=%f", fclk_ns)) fclk_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))    test_name = "random";
    if (!$value$plusargs("seed=%d", seed))         seed = 1;
    if ($test$plusargs("notrace"))                 trace_on = 1'b0;
    if ($test$plusargs("debug_dfi"))               debug_dfi = 1'b1;
    rng_seed(seed);
    phase_f   = 0.05 + 0.01 * rnd(90);
    phase_hi  = 0.05 + 0.01 * rnd(90);
    phase_lo  = 0.05 + 0.01 * rnd(150);
    phase_cfg = 0.05 + 0.1 * rnd(90);
    mclk_hi_held = 1'b0;
    mclk_lo_held = 1'b0;
    phases_drawn = 1'b1;
    $display("TRACE test %s seed %0d fclk %0.3f ns", test_name, seed, fclk_ns);

    // power-on reset with the other inputs at random; outputs are judged
    // only once the reset has acted, since a random start leaves them free
    f_rst_n   = 1'b0;
    m_rst_n   = 1'b0;
    cfg_rst_n = 1'b0;
    #(f_min_ns() + 0.1 * rnd(200));
    f_rst_n = 1'b1;
    #(m_min_ns() + 0.1 * rnd(100));
    m_rst_n = 1'b1;
    #(cfg_min_ns() + 0.1 * rnd(100));
    cfg_rst_n  = 1'b1;
    powered_on = 1'b1;
    expect_ready_after_reset("power-on reset");
    started = 1'b1;
    fcycles(10);

    case (test_name)
      "workload":  test_workload();
      "random":    test_random();
      "splits":    test_splits();
      "resets":    test_resets();
      "rate":      test_rate();
      "lo_restart": test_lo_restart();
      "registers": test_registers();
      "victims":   test_victims();
      "order":     test_split_order();
      "scan":      test_scan();
      "entries":   test_entries();
      "port_resets": test_port_resets();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        abort();
      end
    endcase
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run still going after %0.1f us (%0d queued, %0d replaying, %0d in flight)",
             limit_us, op_queue.size(), replay_queue.size(), inflight.size());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
