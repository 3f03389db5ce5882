# ============================================================================
# route.tcl
# Top detailed route on M2 to M7 and routed repair
# ============================================================================

set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_grt
flow_hook design
top_read_constraints $::env(TOP_SDC)
flow_route_adjustments
top_dfi_net_layers

# ---------------------------------------------------------------- guides
global_route -allow_congestion

# ---------------------------------------------------------------- detailed route
# M8 and M9 carry the supply mesh alone.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           [file join $report_dir 5_route_drc.rpt]

# ---------------------------------------------------------------- routed repair
# Repair on extracted wires where the tool has such a step (a hook);
# without it the route goes on as it is.
flow_hook repair $repair_area_per_period
if {![flow_hook routed_repair $hold_margin {-bottom_routing_layer M2 -top_routing_layer M7}]} {
  puts "route: no repair on extracted wires (the tool has no such step)"
}

# ---------------------------------------------------------------- checks
# The router's own check of the finished wires is a step of the tool's own
# (hook file); without it the route counts as not clean.
set drc_report [file join $report_dir 5_route_check.rpt]
file delete $drc_report
set violations "unchecked"
if {[flow_hook route_check $drc_report]} {
  if {![file exists $drc_report]} {
    error "route: the router's check wrote no report"
  }
  set channel    [open $drc_report]
  set violations [regexp -all -nocase {violation type} [read $channel]]
  close $channel
}
set antennas   [check_antennas -report_file [file join $report_dir 5_route_antennas.rpt]]
# Open wires that the router's DRC does not count, where the tool checks
# them; without the check the route counts as not clean.
set wiring "unchecked"
if {[llength [info commands ::pnr_hook_wiring_check]]} {
  set wiring [pnr_hook_wiring_check]
}
puts "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# ---------------------------------------------------------------- results
# A route that is not clean still goes on to fill and GDS, so that sign-off
# reads every class of fault; its routing and DRC checks fail on what is
# left, and the count stands in the log and in reports/5_route_check.rpt.
flow_save $build_dir 5_route
if {$violations ne "0" || $antennas > 0 || $wiring ne "0"} {
  puts "route: the routed design is not clean"
}
