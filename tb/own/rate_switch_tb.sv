// ============================================================================
// rate_switch_tb.sv
// Rate switch under fill traffic, both directions
// ============================================================================

// A stream of hits on bank 0 holds fill records in the return FIFOs while
// the rate is switched by the procedure of the Woodstock-BDC Interface
// Datasheet, section 5. A run in which no switch of either direction found
// fill beats inside the partitions fails, since it did not test the case
// it is for.
//
// With RATE_SWITCH_NETLIST the partitions are netlists: the pulses are
// taken at the mux's output cell, and the FIFO records are judged only at
// the partition's ports and by the lines read back.

module rate_switch_tb;

  import rate_switch_pkg::*;

  // ---------------------------------------------------------------- clocks
  localparam real FCLK_NS     = 1.0;
  localparam real MCLK_HI_NS  = 1.0;
  localparam real MCLK_LO_NS  = 1.666;
  localparam real CFG_CLK_NS  = 10.0;
  localparam real SCAN_CLK_NS = 10.0;

  localparam int  ROUNDS         = 6;
  localparam int  ROUND_CYCLES   = 30000;
  localparam int  REPLAY_CYCLES  = 12;

  logic fclk     = 1'b0;
  logic mclk_hi  = 1'b0;
  logic mclk_lo  = 1'b0;
  logic cfg_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic sched_lo = 1'b0;
  logic sched_clk;

  logic f_rst_n   = 1'b0;
  logic m_rst_n   = 1'b0;
  logic cfg_rst_n = 1'b0;

  real phase_f;
  real phase_hi;
  real phase_lo;
  real phase_cfg;

  // Phases are drawn from the seed
  initial begin
    phase_f   = 0.001 * $urandom_range(1, 999);
    phase_hi  = 0.001 * $urandom_range(1, 999);
    phase_lo  = 0.001 * $urandom_range(1, 1665);
    phase_cfg = 0.001 * $urandom_range(1, 9999);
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
        #(phase_cfg);
        forever #(CFG_CLK_NS / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(3.209);
        forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  // The scheduler follows the rate once the switch has completed
  assign sched_clk = sched_lo ? mclk_lo : mclk_hi;

  // ---------------------------------------------------------------- ports
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [7:0]   l2_req_id;
  logic [39:0]  l2_req_addr;
  logic         l2_rsp_valid;
  logic [2:0]   l2_rsp_status;
  logic [7:0]   l2_rsp_id;
  logic [511:0] l2_rsp_data;

  logic         dfi_cmd_valid    [4];
  logic         dfi_cmd_ready    [4];
  logic [2:0]   dfi_cmd_op       [4];
  logic [33:0]  dfi_cmd_addr     [4];
  logic         dfi_rddata_valid [4];
  logic [255:0] dfi_rddata       [4];
  logic         dfi_wrdata_req   [4];
  logic         dfi_wrdata_en    [4];
  logic [255:0] dfi_wrdata       [4];
  logic [31:0]  dfi_wrdata_mask  [4];

  logic         cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [31:0]  scan_out;

  // ---------------------------------------------------------------- design
  woodstock_bdc dut (
    .fclk              (fclk),
    .mclk_hi           (mclk_hi),
    .mclk_lo           (mclk_lo),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .f_rst_n           (f_rst_n),
    .m_rst_n           (m_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'd0),
    .scan_out          (scan_out),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_write      (1'b0),
    .l2_req_id         (l2_req_id),
    .l2_req_addr       (l2_req_addr),
    .l2_req_wdata      (512'd0),
    .l2_req_wmask      (64'd0),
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

  // ---------------------------------------------------------------- schedulers
  bit quiet;
  bit enable;
  int sched_owed    [4];
  int sched_errors  [4];
  int sched_headers [4];
  int sched_slots   [4];
  int sched_returned[4];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    rate_switch_scheduler #(
      .CHANNEL (c)
    ) u_scheduler (
      .clk          (sched_clk),
      .enable       (enable),
      .quiet        (quiet),
      .cmd_valid    (dfi_cmd_valid[c]),
      .cmd_ready    (dfi_cmd_ready[c]),
      .cmd_op       (dfi_cmd_op[c]),
      .cmd_addr     (dfi_cmd_addr[c]),
      .rddata_valid (dfi_rddata_valid[c]),
      .rddata       (dfi_rddata[c]),
      .wrdata_req   (dfi_wrdata_req[c]),
      .wrdata_en    (dfi_wrdata_en[c]),
      .owed         (sched_owed[c]),
      .errors       (sched_errors[c]),
      .headers      (sched_headers[c]),
      .slots        (sched_slots[c]),
      .returned     (sched_returned[c])
    );
  end

  // ---------------------------------------------------------------- probes inside the partitions
  int  probe_errors        [4];
  int  probe_switches      [4];
  int  probe_with_beats    [4];
  real probe_high          [4];
  real probe_low           [4];

`ifdef RATE_SWITCH_NETLIST
  `define RATE_SWITCH_PROBE(n)                                                     \
    rate_switch_probe #(.CHANNEL (n), .WATCH_RECORDS (1'b0)) u_probe``n (          \
      .enable              (enable),                                               \
      .clk_out             (dut.u_ch``n.\u_clock_mux.u_or .Y),                     \
      .lo_active           (dut.u_ch``n.rate_lo_active),                           \
      .hi_enable           (dut.u_ch``n.\u_clock_mux.u_gate_hi.u_icg .ENA),        \
      .lo_enable           (dut.u_ch``n.\u_clock_mux.u_gate_lo.u_icg .ENA),        \
      .beats_returned      (sched_returned[n]),                                    \
      .ret_write           (1'b0),                                                 \
      .ret_write_data      ('0),                                                   \
      .fclk                (fclk),                                                 \
      .ret_valid           (dut.u_ch``n.ret_valid),                                \
      .ret_pop             (dut.u_ch``n.ret_pop),                                  \
      .ret_data            (dut.u_ch``n.ret_data),                                 \
      .cmd_push            (1'b0),                                                 \
      .cmd_data            ('0),                                                   \
      .cmd_valid           (1'b0),                                                 \
      .cmd_pop             (1'b0),                                                 \
      .cmd_head            ('0),                                                   \
      .errors              (probe_errors[n]),                                      \
      .switches            (probe_switches[n]),                                    \
      .switches_with_beats (probe_with_beats[n]),                                  \
      .shortest_high       (probe_high[n]),                                        \
      .shortest_low        (probe_low[n])                                          \
    );
`else
  `define RATE_SWITCH_PROBE(n)                                                     \
    rate_switch_probe #(.CHANNEL (n), .WATCH_RECORDS (1'b1)) u_probe``n (          \
      .enable              (enable),                                               \
      .clk_out             (dut.u_ch``n.u_clock_mux.clk_out),                      \
      .lo_active           (dut.u_ch``n.rate_lo_active),                           \
      .hi_enable           (dut.u_ch``n.u_clock_mux.u_gate_hi.u_icg.ENA),          \
      .lo_enable           (dut.u_ch``n.u_clock_mux.u_gate_lo.u_icg.ENA),          \
      .beats_returned      (sched_returned[n]),                                    \
      .ret_write           (dut.u_ch``n.u_ret_fifo.write),                         \
      .ret_write_data      (dut.u_ch``n.u_ret_fifo.write_data),                    \
      .fclk                (fclk),                                                 \
      .ret_valid           (dut.u_ch``n.ret_valid),                                \
      .ret_pop             (dut.u_ch``n.ret_pop),                                  \
      .ret_data            (dut.u_ch``n.ret_data),                                 \
      .cmd_push            (dut.u_ch``n.cmd_push),                                 \
      .cmd_data            (dut.u_ch``n.cmd_data),                                 \
      .cmd_valid           (dut.u_ch``n.fifo_valid),                               \
      .cmd_pop             (dut.u_ch``n.fifo_pop),                                 \
      .cmd_head            (dut.u_ch``n.fifo_data),                                \
      .errors              (probe_errors[n]),                                      \
      .switches            (probe_switches[n]),                                    \
      .switches_with_beats (probe_with_beats[n]),                                  \
      .shortest_high       (probe_high[n]),                                        \
      .shortest_low        (probe_low[n])                                          \
    );
`endif

  `RATE_SWITCH_PROBE(0)
  `RATE_SWITCH_PROBE(1)
  `RATE_SWITCH_PROBE(2)
  `RATE_SWITCH_PROBE(3)

  // ---------------------------------------------------------------- errors
  int errors;

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  function automatic int total_errors();
    int sum;
    sum = errors;
    for (int c = 0; c < 4; c++) sum += sched_errors[c] + probe_errors[c];
    return sum;
  endfunction

  task automatic abort(string text);
    fail(text);
    $display("%0d errors", total_errors());
    $display("RATE FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------- register port host
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    waited    = 0;
    do begin
      @(posedge cfg_clk);
      rdata = cfg_rdata;
      waited++;
      if (waited > 40) abort($sformatf("register access to %03h not acknowledged", addr));
    end while (cfg_ack !== 1'b1);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    @(negedge cfg_clk);
  endtask

  // ---------------------------------------------------------------- L2 requests and responses
  typedef struct {
    logic [29:0] tag;
    int          line;
    bit          blocker;
    longint      ready_at;
    logic [7:0]  id;
    longint      due;
  } read_t;

  read_t  replays  [$];
  read_t  inflight [$];
  read_t  presented;
  bit     presenting;
  bit     taken;
  longint cycle;
  int     remaining;
  int     misses;
  int     hits;
  int     retries;
  bit     blocker_on;
  bit     blocker_only;
  logic [29:0] blocker_tag;
  int     blocker_lines [$];
  int     blocker_next;
  logic [7:0]  next_id;

  initial begin
    cycle        = 0;
    remaining    = 0;
    misses       = 0;
    hits         = 0;
    retries      = 0;
    presenting   = 1'b0;
    taken        = 1'b0;
    blocker_on   = 1'b0;
    blocker_only = 1'b0;
    blocker_next = 0;
    next_id      = '0;
    l2_req_valid = 1'b0;
    l2_req_id    = '0;
    l2_req_addr  = '0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
  end

  // Acceptance and responses, read before the edge changes anything
  always @(posedge fclk) begin
    if (enable) begin
      cycle++;

      if (l2_rsp_valid === 1'b1) begin
        if (inflight.size() == 0) begin
          fail($sformatf("response id %02h with no request outstanding", l2_rsp_id));
        end else begin
          read_t request;
          request = inflight.pop_front();
          if (request.due != cycle)  fail($sformatf("response id %02h at cycle %0d, due at %0d", request.id, cycle, request.due));
          if (l2_rsp_id !== request.id) fail($sformatf("response id %02h, expected %02h", l2_rsp_id, request.id));
          case (l2_rsp_status)
            STATUS_HIT: begin
              hits++;
              if (l2_rsp_data !== line_value(request.tag, request.line))
                fail($sformatf("line %0d of tag %08h read wrong data", request.line, request.tag));
              if (!request.blocker) remaining--;
            end
            STATUS_MISS, STATUS_RETRY: begin
              if (l2_rsp_status == STATUS_MISS) misses++;
              else                              retries++;
              if (!request.blocker) begin
                request.ready_at = cycle + REPLAY_CYCLES;
                replays.push_back(request);
              end
            end
            default: fail($sformatf("status %0d for line %0d of tag %08h", l2_rsp_status, request.line, request.tag));
          endcase
        end
      end else if (l2_rsp_valid !== 1'b0) begin
        fail("l2_rsp_valid is unknown");
      end
      if (inflight.size() > 0 && inflight[0].due < cycle) begin
        fail($sformatf("no response for id %02h", inflight[0].id));
        void'(inflight.pop_front());
      end

      if (l2_req_valid && l2_req_ready === 1'b1) begin
        read_t request;
        request     = presented;
        request.due = cycle + 6;
        inflight.push_back(request);
        taken = 1'b1;
      end
    end
  end

  function automatic bit next_request(output read_t request);
    if (!blocker_only) begin
      foreach (replays[i]) begin
        if (replays[i].ready_at <= cycle) begin
          request = replays[i];
          replays.delete(i);
          return 1'b1;
        end
      end
    end
    if (blocker_on || blocker_only) begin
      request.tag     = blocker_tag;
      request.line    = blocker_lines[blocker_next];
      request.blocker = 1'b1;
      blocker_next    = (blocker_next + 1) % blocker_lines.size();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A request is held until it is taken
  always @(negedge fclk) begin
    if (enable) begin
      if (taken || !presenting) begin
        read_t request;
        taken      = 1'b0;
        presenting = next_request(request);
        if (presenting) begin
          request.id  = next_id;
          next_id     = next_id + 8'd1;
          presented   = request;
          l2_req_addr = {request.tag, 4'(request.line), 6'd0};
          l2_req_id   = request.id;
        end
      end
      l2_req_valid = presenting;
    end
  end

  // ---------------------------------------------------------------- groups
  function automatic logic [29:0] new_tag(int channel);
    return {$urandom_range(1, 1 << 27), 2'(channel)};
  endfunction

  function automatic void read_group(logic [29:0] tag);
    for (int line = 0; line < 16; line++) begin
      read_t request;
      request.tag      = tag;
      request.line     = line;
      request.blocker  = 1'b0;
      request.ready_at = cycle;
      replays.push_back(request);
      remaining++;
    end
  endfunction

  task automatic wait_groups(string what);
    int waited;
    waited = 0;
    while (remaining > 0) begin
      @(negedge fclk);
      waited++;
      if (waited > ROUND_CYCLES) abort($sformatf("%s: %0d lines not read after %0d cycles", what, remaining, ROUND_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------- rate switch
  int switches_with_beats [2];

  // The datasheet's procedure: DFI quiet, owed beats back, CONTROL, STATUS
  task automatic rate_switch(bit to_lo);
    logic [31:0] status;
    int          waited;
    int          polls;
    int          switches_before;
    int          switches_after;

    blocker_only = 1'b1;
    quiet        = 1'b1;
    waited       = 0;
    while (sched_owed[0] + sched_owed[1] + sched_owed[2] + sched_owed[3] != 0) begin
      @(negedge fclk);
      waited++;
      if (waited > 4000) abort("rate switch: owed read beats did not return");
    end
    switches_before = 0;
    for (int c = 0; c < 4; c++) switches_before += probe_with_beats[c];
    $display("switch to %s at %0.3f ns", to_lo ? "mclk_lo" : "mclk_hi", $realtime);

    cfg_access(1'b1, REG_CONTROL, {24'd0, 4'hF, 3'd0, to_lo}, status);
    polls = 0;
    do begin
      cfg_access(1'b0, REG_STATUS, '0, status);
      polls++;
      if (polls > 40) abort($sformatf("rate switch to %s: STATUS reads %08h", to_lo ? "mclk_lo" : "mclk_hi", status));
    end while (status[3:0] !== {4{to_lo}});

    switches_after = 0;
    for (int c = 0; c < 4; c++) begin
      if (probe_switches[c] == 0) fail($sformatf("channel %0d: the mux never switched", c));
      switches_after += probe_with_beats[c];
    end
    switches_with_beats[to_lo] += switches_after - switches_before;

    // The scheduler moves to the new clock while still quiet, and resumes
    // at a rising edge, so that no command is taken on the old clock
    @(negedge sched_clk);
    sched_lo = to_lo;
    repeat (2) @(posedge sched_clk);
    quiet = 1'b0;
    repeat (200) @(negedge fclk);
    blocker_only = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  logic [29:0] groups [$];

  initial begin
    logic [31:0] value;
    int          started_headers [4];
    int          waited;
    bit          progressed;

    errors                   = 0;
    quiet                    = 1'b0;
    enable                   = 1'b0;
    switches_with_beats[0] = 0;
    switches_with_beats[1] = 0;

    // Resets at their minimum lengths, released together
    #(8.0 * CFG_CLK_NS + 0.3);
    f_rst_n   = 1'b1;
    m_rst_n   = 1'b1;
    cfg_rst_n = 1'b1;
    waited = 0;
    while (l2_req_ready !== 1'b1) begin
      @(negedge fclk);
      waited++;
      if (waited > 2000) abort("l2_req_ready did not rise after reset");
    end
    enable = 1'b1;
    $display("out of reset at %0.3f ns", $realtime);

    // Groups at mclk_hi, two per channel; the first one's bank-0 lines
    // serve as the hit stream
    for (int c = 0; c < 8; c++) groups.push_back(new_tag(c % 4));
    blocker_tag = groups[0];
    for (int line = 0; line < 16; line += 2) if (line_format(blocker_tag, line) != FORMAT_ZERO) blocker_lines.push_back(line);
    if (blocker_lines.size() == 0) blocker_lines.push_back(0);
    foreach (groups[g]) read_group(groups[g]);
    wait_groups("first fill");
    $display("%0d groups filled at mclk_hi by %0.3f ns", groups.size(), $realtime);

    // Rounds: fills started, then a switch with fill beats in flight
    for (int round = 0; round < ROUNDS; round++) begin
      bit to_lo;
      to_lo = (round % 2) == 0;
      for (int c = 0; c < 4; c++) begin
        started_headers[c] = sched_headers[c];
        groups.push_back(new_tag(c));
        read_group(groups[groups.size() - 1]);
      end
      blocker_on = 1'b1;

      // Once every channel has started its new fill, the hit stream alone
      // runs, so that fill records pile up behind bank 0
      waited = 0;
      do begin
        @(negedge fclk);
        waited++;
        progressed = 1'b1;
        for (int c = 0; c < 4; c++) if (sched_headers[c] == started_headers[c]) progressed = 1'b0;
        if (waited > ROUND_CYCLES) abort($sformatf("round %0d: fills did not start", round));
      end while (!progressed);
      blocker_only = 1'b1;
      repeat (60) @(negedge fclk);

      rate_switch(to_lo);
      blocker_on = 1'b0;
      wait_groups($sformatf("round %0d", round));
      $display("round %0d: switched to %s, %0d groups read back", round, to_lo ? "mclk_lo" : "mclk_hi", groups.size());
    end

    // Every group once more, all at the final rate
    foreach (groups[g]) read_group(groups[g]);
    wait_groups("read back");

    // Fill count against the misses
    while (inflight.size() > 0) @(negedge fclk);
    repeat (100) @(negedge fclk);
    cfg_access(1'b0, REG_FILL_COUNT, '0, value);
    if (value != misses) fail($sformatf("FILL_COUNT reads %0d after %0d misses", value, misses));

    // Results
    g_channel[0].u_scheduler.finish();
    g_channel[1].u_scheduler.finish();
    g_channel[2].u_scheduler.finish();
    g_channel[3].u_scheduler.finish();
    u_probe0.finish();
    u_probe1.finish();
    u_probe2.finish();
    u_probe3.finish();
    for (int c = 0; c < 4; c++)
      $display("channel %0d: %0d headers and %0d slots fetched", c, sched_headers[c], sched_slots[c]);
    $display("%0d hits, %0d misses, %0d retries, FILL_COUNT %0d", hits, misses, retries, value);
    $display("mux switches with fill beats inside the partition: %0d to mclk_lo, %0d to mclk_hi",
             switches_with_beats[1], switches_with_beats[0]);
    if (switches_with_beats[0] == 0 || switches_with_beats[1] == 0)
      fail("no mux switch in one direction found fill beats inside the partition");

    $display("%0d errors", total_errors());
    if (total_errors() == 0) $display("RATE PASS");
    else                     $display("RATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    abort("watchdog: the run did not end");
  end

endmodule
