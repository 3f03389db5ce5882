# ============================================================================
# route.tcl
# Detailed route on M2 to M5 with pin access on M1
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_grt
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------- guides
# The placement is that of the global route stage, so the same routes come
# back; the stage had no overflow.
global_route

# ---------------------------------------------------------------- detailed route
# Nothing is routed above M5, which belongs to the top.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M5 \
  -output_drc           [file join $report_dir 5_route_drc.rpt]

# ---------------------------------------------------------------- routed repair
# The global route reads the long wires to the north edge short, so setup
# is repaired once more on the extracted wires, and what changes is routed
# again. Hold buffers of the sign-off modes stay. The repair on extracted
# wires is a step of the tool's own (hook file); without it the route goes
# on as it is.
flow_hook repair $repair_area_per_period
if {![flow_hook routed_repair $hold_margin {-bottom_routing_layer M2 -top_routing_layer M5}]} {
  puts "route: no repair on extracted wires (the tool has no such step)"
}

# ---------------------------------------------------------------- checks
# The router's own check, run again on the finished wires (hook file); its
# report lists one violation a marker. Without the check, or without the
# check of open wires, the route counts as not clean.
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
set wiring     "unchecked"
if {[llength [info commands ::pnr_hook_wiring_check]]} {
  set wiring [pnr_hook_wiring_check]
}
puts "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# ---------------------------------------------------------------- results
flow_save $build_dir 5_route
if {$violations ne "0" || $antennas > 0 || $wiring ne "0"} {
  error "route: the routed design is not clean"
}
