# ============================================================================
# cts.tcl
# Clock trees, port budgets, timing repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 3_place
read_sdc $flow_sdc
source [file join $kit::platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, a thin lower layer. The
# trees route on M4 and M5, and M5 has about 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- scan enable tree
# scan_en reaches every scan flop and every clock gate's test enable.
# Design repair at placement buffered it as a tree; a net that still drives
# more loads than a clock cluster would be a fault of that stage.
if {[flow_report_port_tree scan_en] > $scan_enable_fanout} {
  error "cts: scan_en is not buffered as a tree"
}

# ---------------------------------------------------------------- clock trees
# One tree from fclk, and one from the mux output for the channel clock,
# which both sources reach through the test muxes and the glitch-free mux.
# Strong buffers keep the insertion short. The tool's own options (hook
# file) bound the skew and the slew, which leaves room for routing within
# the specification's 80 ps, and the builder balances the gated branches
# (root gate, leaf gates) against the free ones.
#
# A leaf gate reaches its clock a whole subtree ahead of its registers, and
# the gate of the return FIFO head takes its enable from ret_pop, 740 ps
# into the cycle. The hook file therefore lets the builder copy leaf gates
# next to their registers and size them up, which shortens the subtree
# behind each.
unset_dont_use $clock_gate_sizes
clock_tree_synthesis \
  -buf_list   $clock_buffers \
  -root_buf   $clock_root_buffer \
  {*}[flow_hook_options clock_tree_synthesis]
report_cts -out_file [file join $report_dir 4_cts_tree.rpt]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- tree balance
# In scan shift and capture, scan_clk drives both trees, and the paths from
# the fclk side into the channel side (command FIFO words into the
# re-encoder) and back would need thousands of hold buffers while the fclk
# tree is the shallower one. Buffers at the fclk root delay it to the mean
# arrival of the channel tree; the first buffer measures the step.
set channel_mean [mean_clock_arrival mclk_hi $slow_corner]
set fclk_mean    [mean_clock_arrival fclk $slow_corner]
set fclk_net     [[[ord::get_db_block] findBTerm fclk] getNet]
set delay_count  0
while {$channel_mean - $fclk_mean > $clock_balance_step / 2 && $delay_count < 12} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [$fclk_net getName] \
    -buffer_name fclk_delay -net_name fclk_delay
  incr delay_count
  estimate_parasitics -placement
  set step      [expr {[mean_clock_arrival fclk $slow_corner] - $fclk_mean}]
  set fclk_mean [expr {$fclk_mean + $step}]
  set clock_balance_step $step
}
puts [format "cts: %d buffers at the fclk root, mean arrival fclk %.1f ps, channel %.1f ps" \
        $delay_count $fclk_mean $channel_mean]

# ---------------------------------------------------------------- port budgets
# Port delays count from the mean clock arrival at the port registers once
# the tree stands, so the constraints are read again.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
flow_report_clocks $report_dir 4_cts_built $corners

# ---------------------------------------------------------------- repair
# Setup at SS and hold at FF in the same session, with margins for routing
# and for the top's flat timing. The flow constraints let the mclk_hi
# budget of the DFI inputs reach the registers that mclk_lo clocks through
# the mux, a path that no mode has, so setup repair closes every end within
# reach and not only down to the worst one.
flow_hook repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose
flow_check_supplies {VDD VSS}

# ---------------------------------------------------------------- results
estimate_parasitics -placement
flow_report_design $report_dir 4_cts
flow_report_clocks $report_dir 4_cts $corners
flow_report_timing $report_dir 4_cts $slow_corner
flow_report_hold   $report_dir 4_cts $fast_corner
flow_save $build_dir 4_cts
