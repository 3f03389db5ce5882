// ============================================================================
// gate_rules_pkg.sv
// Clock gate rule records shared by the checkers
// ============================================================================

// Every bdc_clock_gate instance enters its path in elaborated[] from the
// tap bound into it. Every rule of the tables enters the path of the gate
// that it checks in named[] and keeps its counts in the arrays below, by
// the index that add_rule() returns, so that the testbench can judge all
// of them at the end of the run.

package gate_rules_pkg;

  typedef enum int {
    RULE_RESET,
    RULE_CLOSED,
    RULE_ROOT,
    RULE_MUX
  } rule_kind_t;

  // ---------------------------------------------------------------- gates and rules
  bit         elaborated [string];
  int         named      [string];
  string      rule_gate  [$];
  string      rule_reset [$];
  rule_kind_t rule_kind  [$];

  // ---------------------------------------------------------------- counts by rule
  // reset_samples: clock edges seen with the reset asserted
  // reset_wrong:   of those, edges with the enable not at the level that
  //                the rule asks for (high, or low for a gate that stays
  //                closed in reset)
  // idle_samples:  clock edges seen in the checked idle stretch
  // idle_open:     of those, edges with the enable not low
  // idle_tail:     fclk cycles after the last port event at which the
  //                enable was last seen high before the stretch
  int         reset_samples [$];
  int         reset_wrong   [$];
  int         idle_samples  [$];
  int         idle_open     [$];
  int         idle_tail     [$];

  // ---------------------------------------------------------------- run state
  // Set by the testbench: fclk cycles since the last event at any port of
  // the block, and whether the idle rule applies in this cycle
  int         quiet_cycles;
  bit         idle_check;
  string      design_prefix;
  int         table_errors;

  function automatic int add_rule(string gate, string reset, rule_kind_t kind);
    int index;
    index = rule_gate.size();
    rule_gate.push_back(gate);
    rule_reset.push_back(reset);
    rule_kind.push_back(kind);
    reset_samples.push_back(0);
    reset_wrong.push_back(0);
    idle_samples.push_back(0);
    idle_open.push_back(0);
    idle_tail.push_back(0);
    if (named.exists(gate)) begin
      $display("GATE RULES ERROR table: %s is named twice", short_name(gate));
      table_errors++;
    end else begin
      named[gate] = index;
    end
    return index;
  endfunction

  // The path of the level that holds a bound table: the part of a rule's
  // own path before ".u_gate_rules"
  function automatic string level_of(string path);
    string marker;
    marker = ".u_gate_rules";
    for (int i = 0; i + marker.len() <= path.len(); i++) begin
      if (path.substr(i, i + marker.len() - 1) == marker) begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // A gate's path below the design instance, for messages
  function automatic string short_name(string path);
    if (design_prefix.len() > 0 && path.len() > design_prefix.len()
        && path.substr(0, design_prefix.len() - 1) == design_prefix) begin
      return path.substr(design_prefix.len(), path.len() - 1);
    end
    return path;
  endfunction

endpackage
