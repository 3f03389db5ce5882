// ============================================================================
// gate_rules_tb.sv
// Bench run with the clock gate rules bound inside
// ============================================================================

// Wraps the top-level testbench unchanged and checks the clock gate rules
// of the Woodstock-BDC Specification, section 10, on every gate that the
// tables in gate_rules_table.sv name.
//
// Reset rule. While the reset of a gate's domain is asserted, its enable
// is high, so that synchronous reset reaches the gated registers from any
// start state. The command FIFO's word gates are low instead while the
// partition's fclk port reset is asserted, so that no word loads the
// command bus in reset (section 10). The channel clock mux's two gates
// follow the mux's return to mclk_hi (section 4.1).
//
// Idle rule. In the workload's idle window, once no port of the block has
// moved for IDLE_BOUND fclk cycles, the enable of every root gate is low.
// The window follows the bench's drain, so no request, write or DFI beat
// is owed. With +require_idle the run fails unless every root gate was
// checked there in at least IDLE_MIN_CYCLES edges.
//
// The run prints GATE RULES PASS or GATE RULES FAIL as its last line, after
// the bench's own verdict.

module gate_rules_tb;

  import gate_rules_pkg::*;

  // ---------------------------------------------------------------- idle bound
  // The longest work left in the block once its ports are quiet and nothing
  // is owed is a burst of return records on their way into the banks:
  //   the read capture register and the FIFO write, two channel cycles,
  //   four fclk cycles at mclk_lo (2 x 1.666 ns, rounded up)           4
  //   the write pointer's two synchronizer stages and the clock phase   3
  //   the FIFO head register                                            1
  //   records left in four full return FIFOs and their head registers
  //   (4 x 9), written one a cycle, since all of them can use one bank 36
  //   the arbiter stage and its busy flag, which feeds the request
  //   pipeline's enable                                                  2
  localparam int IDLE_BOUND      = 4 + 3 + 1 + 4 * (bdc_pkg::RET_DEPTH + 1) + 2;
  localparam int IDLE_MIN_CYCLES = 1000;

  // Four root gates at the top and two in each partition, and the low and
  // high word gates of each command FIFO entry (section 10)
  localparam int ROOT_GATES      = 4 + 2 * bdc_pkg::CHANNELS;
  localparam int CLOSED_GATES    = 2 * bdc_pkg::CMD_DEPTH * bdc_pkg::CHANNELS;

  woodstock_bdc_tb bench ();

  // ---------------------------------------------------------------- port activity
  logic activity;
  bit   require_idle;

  always_comb begin
    activity = ~bench.f_rst_n | ~bench.m_rst_n | ~bench.cfg_rst_n
               | bench.l2_req_valid | bench.l2_rsp_valid | bench.cfg_req | bench.cfg_ack;
    for (int c = 0; c < 4; c++) begin
      activity = activity | bench.dfi_cmd_valid[c] | bench.dfi_rddata_valid[c]
                 | bench.dfi_wrdata_req[c] | bench.dfi_wrdata_en[c];
    end
  end

  always @(posedge bench.fclk or posedge activity) begin
    if (activity) begin
      quiet_cycles = 0;
    end else if (quiet_cycles < 32'h4000_0000) begin
      quiet_cycles++;
    end
    idle_check = bdc_tb_pkg::quiet_inputs & ~activity & (quiet_cycles >= IDLE_BOUND);
  end

  // ---------------------------------------------------------------- table against the design
  initial begin
    design_prefix = $sformatf("%m.bench.dut.");
    require_idle  = $test$plusargs("require_idle");
    #1;
    check_table();
  end

  function automatic void check_table();
    int roots;
    int closed;
    int muxes;
    foreach (elaborated[path]) begin
      if (!named.exists(path)) begin
        $display("GATE RULES ERROR table: clock gate %s is in the design but in no table", short_name(path));
        table_errors++;
      end
    end
    foreach (named[path]) begin
      if (!elaborated.exists(path)) begin
        $display("GATE RULES ERROR table: %s is named but is no clock gate of the design", short_name(path));
        table_errors++;
      end
    end
    roots  = 0;
    closed = 0;
    muxes  = 0;
    foreach (rule_kind[index]) begin
      if (rule_kind[index] == RULE_ROOT)   roots++;
      if (rule_kind[index] == RULE_CLOSED) closed++;
      if (rule_kind[index] == RULE_MUX)    muxes++;
    end
    if (roots != ROOT_GATES) begin
      $display("GATE RULES ERROR table: %0d root gates named, the specification lists %0d", roots, ROOT_GATES);
      table_errors++;
    end
    if (closed != CLOSED_GATES) begin
      $display("GATE RULES ERROR table: %0d gates named closed in reset, the specification lists %0d", closed,
               CLOSED_GATES);
      table_errors++;
    end
    $display("GATE RULES table: %0d clock gates in the design, %0d named (%0d root gates, %0d closed in reset, %0d clock mux gates), idle bound %0d fclk cycles",
             elaborated.size(), named.size(), roots, closed, muxes, IDLE_BOUND);
  endfunction

  // ---------------------------------------------------------------- verdict
  final begin
    int errors;
    int fewest_reset;
    int wrong_gates;
    int unseen_gates;
    errors       = table_errors;
    fewest_reset = 32'h7fff_ffff;
    wrong_gates  = 0;
    unseen_gates = 0;

    foreach (rule_gate[index]) begin
      if (reset_samples[index] == 0) begin
        $display("GATE RULES ERROR reset rule: %s never saw %s asserted", short_name(rule_gate[index]),
                 rule_reset[index]);
        unseen_gates++;
      end else if (reset_samples[index] < fewest_reset) begin
        fewest_reset = reset_samples[index];
      end
      if (reset_wrong[index] != 0) begin
        string level;
        level = "open";
        if (rule_kind[index] == RULE_CLOSED) level = "closed";
        $display("GATE RULES ERROR reset rule: %s was not %s in %0d of %0d edges with %s asserted",
                 short_name(rule_gate[index]), level, reset_wrong[index], reset_samples[index], rule_reset[index]);
        wrong_gates++;
      end
    end
    errors += wrong_gates + unseen_gates;
    $display("GATE RULES reset rule: %0d gates, %0d not as their rule asks in reset, %0d never saw their reset, fewest edges in reset %0d",
             rule_gate.size(), wrong_gates, unseen_gates, fewest_reset);

    foreach (rule_gate[index]) begin
      if (rule_kind[index] == RULE_ROOT) begin
        if (idle_samples[index] == 0) begin
          $display("GATE RULES idle rule: %s not checked, no idle window in this run", short_name(rule_gate[index]));
        end else if (idle_open[index] == 0) begin
          $display("GATE RULES idle rule: %s low in %0d of %0d idle edges, last open %0d fclk cycles after the last port event",
                   short_name(rule_gate[index]), idle_samples[index], idle_samples[index], idle_tail[index]);
        end else begin
          $display("GATE RULES ERROR idle rule: root gate %s was open in %0d of %0d idle edges",
                   short_name(rule_gate[index]), idle_open[index], idle_samples[index]);
          errors++;
        end
        if (require_idle && idle_samples[index] < IDLE_MIN_CYCLES) begin
          $display("GATE RULES ERROR idle rule: root gate %s was checked in %0d idle edges, fewer than %0d",
                   short_name(rule_gate[index]), idle_samples[index], IDLE_MIN_CYCLES);
          errors++;
        end
      end
    end

    if (errors == 0) $display("GATE RULES PASS");
    else             $display("GATE RULES FAIL (%0d errors)", errors);
  end

endmodule
