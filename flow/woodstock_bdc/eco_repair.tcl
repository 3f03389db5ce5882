# ============================================================================
# eco_repair.tcl
# Repair step of the top's timing ECO, sourced by eco.tcl
# ============================================================================

# ---------------------------------------------------------------- repair
read_spef $spef_file
set channel [open $slack_file]
lassign [read $channel] - - - - - - repair
close $channel
set before [eco_snapshot]
# An ECO pays what the last picoseconds cost in area
flow_hook repair $eco_area_per_period
# Setup repair may remove buffers, hold buffers among them; hold is then
# repaired in every mode that asks for it where it misses now.
if {"setup" in $repair} {
  eco_hold_buffers_on_setup_paths $slow_corner $fast_corner hold $hold_margin
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $::env(ECO_REPAIR) && [sta::worst_slack -min -corner $fast_corner] < 0} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
}
eco_legalize $before
check_placement -verbose

# ---------------------------------------------------------------- route what changed
eco_release_nets $before
global_route -allow_congestion
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           [file join $report_dir 5_eco_${mode}_drc.rpt]

# ---------------------------------------------------------------- checks
set drc_report [file join $report_dir 5_eco_${mode}_check.rpt]
file delete $drc_report
set violations "unchecked"
if {[flow_hook route_check $drc_report]} {
  if {![file exists $drc_report]} {
    error "eco: the router's check wrote no report"
  }
  set channel    [open $drc_report]
  set violations [regexp -all -nocase {violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file [file join $report_dir 5_eco_${mode}_antennas.rpt]]
set wiring "unchecked"
if {[llength [info commands ::pnr_hook_wiring_check]]} {
  set wiring [pnr_hook_wiring_check]
}
puts "eco: $mode: $violations router violations, $antennas antenna violations, $wiring wiring faults"
flow_save $build_dir $::env(ECO_OUT)
