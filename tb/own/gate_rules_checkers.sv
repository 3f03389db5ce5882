// ============================================================================
// gate_rules_checkers.sv
// Clock gate tap, reset and idle rules, mux rule
// ============================================================================

// Enables are sampled at the falling edge of the domain's ungated clock,
// in the middle of the low phase in which the ICG latch follows them, so
// a stopped gated clock cannot hide a gate from its rule.

// ---------------------------------------------------------------- tap
// Bound into every bdc_clock_gate instance: enters the gate's path
module gate_rules_tap;

  string path;

  initial begin
    path = $sformatf("%m");
    gate_rules_pkg::elaborated[path.substr(0, path.len() - 7)] = 1'b1;
  end

endmodule

// ---------------------------------------------------------------- one gate
// Reset rule: while the reset of the gate's domain is asserted, the enable
// is high, or low for a gate that must stay closed in reset (CLOSED). Idle
// rule, for a root gate: while the testbench marks the block idle, the
// enable is low.
module gate_rule
  import gate_rules_pkg::*;
#(
  parameter string GATE   = "",
  parameter int    INDEX  = -1,
  parameter string SUFFIX = "",
  parameter string RESET  = "",
  parameter bit    ROOT   = 1'b0,
  parameter bit    CLOSED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable
);

  localparam logic RESET_LEVEL = CLOSED ? 1'b0 : 1'b1;

  int    id = -1;
  string gate;
  int    last_quiet;
  int    last_high;

  initial begin
    gate = {level_of($sformatf("%m")), ".", GATE};
    if (INDEX >= 0) begin
      gate = {gate, $sformatf("[%0d]", INDEX)};
    end
    gate = {gate, SUFFIX};
    id   = add_rule(gate, RESET, ROOT ? RULE_ROOT : (CLOSED ? RULE_CLOSED : RULE_RESET));
  end

  // ---------------------------------------------------------------- reset rule
  always @(negedge clk) begin
    if (id >= 0 && rst_n === 1'b0) begin
      reset_samples[id]++;
      if (enable !== RESET_LEVEL) begin
        if (reset_wrong[id] == 0) begin
          $display("GATE RULES ERROR reset rule: %s enable is %b at %0.3f ns while %s is asserted",
                   short_name(gate), enable, $realtime, RESET);
        end
        reset_wrong[id]++;
      end
    end
  end

  // ---------------------------------------------------------------- idle rule
  // last_high follows the quiet count of the latest open edge within the
  // current quiet stretch, so the first checked edge gives the tail after
  // the last port event.
  if (ROOT) begin : g_idle
    always @(negedge clk) begin
      if (id >= 0) begin
        if (quiet_cycles < last_quiet) begin
          last_high = 0;
        end
        if (enable !== 1'b0 && !idle_check) begin
          last_high = quiet_cycles;
        end
        last_quiet = quiet_cycles;
        if (idle_check) begin
          if (idle_samples[id] == 0) begin
            idle_tail[id] = last_high;
          end
          idle_samples[id]++;
          if (enable !== 1'b0) begin
            if (idle_open[id] == 0) begin
              $display("GATE RULES ERROR idle rule: root gate %s enable is %b at %0.3f ns, %0d fclk cycles after the last port event",
                       short_name(gate), enable, $realtime, quiet_cycles);
            end
            idle_open[id]++;
          end
        end
      end
    end
  end

endmodule

// ---------------------------------------------------------------- channel clock mux
// The mux's two ICG cells select the channel clock and gate no register
// group. The mux reset returns it to the mclk_hi side, which must run
// through the reset so that the channel's reset synchronizers are clocked:
// the mclk_lo enable is cleared at once, and the mclk_hi enable rises at
// the third mclk_hi edge (two synchronizer stages, then its own register).
module gate_mux_rule
  import gate_rules_pkg::*;
#(
  parameter string MUX          = "",
  parameter string RESET        = "",
  parameter int    RETURN_EDGES = 3
) (
  input  logic clk_hi,
  input  logic rst_n,
  input  logic hi_enable,
  input  logic lo_enable
);

  int    hi_id = -1;
  int    lo_id = -1;
  string level;
  int    edges;

  initial begin
    level = level_of($sformatf("%m"));
    hi_id = add_rule({level, ".", MUX, ".u_gate_hi"}, RESET, RULE_MUX);
    lo_id = add_rule({level, ".", MUX, ".u_gate_lo"}, RESET, RULE_MUX);
  end

  always @(negedge rst_n) begin
    edges = 0;
  end

  always @(posedge clk_hi) begin
    if (rst_n === 1'b0 && edges < RETURN_EDGES) begin
      edges++;
    end
  end

  always @(negedge clk_hi) begin
    if (hi_id >= 0 && rst_n === 1'b0) begin
      reset_samples[lo_id]++;
      if (lo_enable !== 1'b0) begin
        if (reset_wrong[lo_id] == 0) begin
          $display("GATE RULES ERROR mux rule: %s enable is %b at %0.3f ns while %s is asserted",
                   short_name(rule_gate[lo_id]), lo_enable, $realtime, RESET);
        end
        reset_wrong[lo_id]++;
      end
      if (edges >= RETURN_EDGES) begin
        reset_samples[hi_id]++;
        if (hi_enable !== 1'b1) begin
          if (reset_wrong[hi_id] == 0) begin
            $display("GATE RULES ERROR mux rule: %s enable is %b at %0.3f ns, %0d mclk_hi edges into %s",
                     short_name(rule_gate[hi_id]), hi_enable, $realtime, edges, RESET);
          end
          reset_wrong[hi_id]++;
        end
      end
    end
  end

endmodule
