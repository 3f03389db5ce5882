# ============================================================================
# route.tcl
# Top detailed route on M2 to M7 and routed repair
# ============================================================================

set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_grt
top_read_constraints $::env(TOP_SDC)
flow_route_adjustments

# ---------------------------------------------------------------- guides
global_route -allow_congestion

# ---------------------------------------------------------------- detailed route
# M8 and M9 carry the supply mesh alone.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           [file join $report_dir 5_route_drc.rpt]

# ---------------------------------------------------------------- routed repair
set_opt_config -close_reachable 1 -area_per_period $repair_area_per_period
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  $hold_margin \
  -extract_args [list -ext_model_file [file join $kit::platform rcx_patterns.rules]] \
  -repair_args  {-skip_buffer_removal} \
  -route_args   {-bottom_routing_layer M2 -top_routing_layer M7}

# ---------------------------------------------------------------- checks
set drc_report [file join $report_dir 5_route_check.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "route: the router's check wrote no report"
}
set channel    [open $drc_report]
set violations [regexp -all -nocase {violation type} [read $channel]]
close $channel
set antennas   [check_antennas -report_file [file join $report_dir 5_route_antennas.rpt]]
set wiring     [check_wiring]
puts "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# ---------------------------------------------------------------- results
# A route that is not clean still goes on to fill and GDS, so that sign-off
# reads every class of fault; its routing and DRC checks fail on what is
# left, and the count stands in the log and in reports/5_route_check.rpt.
flow_save $build_dir 5_route
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  puts "route: the routed design is not clean"
}
