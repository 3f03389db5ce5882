# ============================================================================
# grt.tcl
# Global route, repair on routed estimates and route guides
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 4_cts
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------- global route
# Without -allow_congestion the route fails on any overflow that is left.
global_route -congestion_report_file [file join $report_dir 5_grt_congestion.rpt]
estimate_parasitics -global_routing
flow_report_timing $report_dir 5_grt_before $slow_corner

# ---------------------------------------------------------------- repair
# Every end within reach, as after the tree
flow_hook repair
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose

# Repair moved cells, so the routes are made again from the new placement
global_route -congestion_report_file [file join $report_dir 5_grt_congestion.rpt]
estimate_parasitics -global_routing

# ---------------------------------------------------------------- antennas
# The ASAP7 technology file has no antenna rules; the check still runs, so
# that a rule that appears is seen.
check_antennas -report_file [file join $report_dir 5_grt_antennas.rpt]

# ---------------------------------------------------------------- results
flow_report_design $report_dir 5_grt
flow_report_clocks $report_dir 5_grt $corners
flow_report_timing $report_dir 5_grt $slow_corner
flow_report_hold   $report_dir 5_grt $fast_corner
flow_save $build_dir 5_grt
write_guides [file join $build_dir 5_grt.guide]
