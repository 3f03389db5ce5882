# ============================================================================
# grt.tcl
# Top global route, repair on routed estimates and route guides
# ============================================================================

set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 4_cts
flow_hook design
top_read_constraints $::env(TOP_SDC)
flow_route_adjustments
top_dfi_net_layers

# ---------------------------------------------------------------- global route
# The route may end with a few hundred gcell edges over the capacity that
# the adjustments leave, out of the share held back for the detailed
# router, but never with an edge short of its physical tracks; the make
# rule holds the log to that, and the detailed route to no violation.
global_route -allow_congestion -congestion_report_file [file join $report_dir 5_grt_congestion.rpt]
estimate_parasitics -global_routing
flow_report_timing $report_dir 5_grt_before $slow_corner

# ---------------------------------------------------------------- repair
flow_hook repair
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose

# Repair moved cells, so the routes are made again from the new placement
global_route -allow_congestion -congestion_report_file [file join $report_dir 5_grt_congestion.rpt]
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
