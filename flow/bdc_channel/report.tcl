# ============================================================================
# report.tcl
# Timing of one mode at a saved stage
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

foreach name {MODE MODE_SDC} {
  if {![info exists ::env($name)]} {
    error "report.tcl: $name is not set"
  }
}
set mode  $::env(MODE)
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set tree_built [expr {$stage ne "3_place"}]

# ---------------------------------------------------------------- database
# Behind the tree the port budgets follow the mean clock arrival, and the
# clocks are propagated. A routed stage is timed from its extracted SPEF.
flow_load $build_dir $stage
set ::clock_tree_built $tree_built
read_sdc $::env(MODE_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- timing
flow_report_timing $report_dir ${stage}_$mode $slow_corner
if {$tree_built} {
  flow_report_hold   $report_dir ${stage}_$mode $fast_corner
  flow_report_clocks $report_dir ${stage}_$mode $corners
}

# ---------------------------------------------------------------- congestion
# A trial global route, once, for the overflow and the crowded regions
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
  global_route -allow_congestion -verbose \
    -congestion_report_file [file join $report_dir 3_place_congestion.rpt]
}

# ---------------------------------------------------------------- constraint gaps
flow_check_constraints $report_dir ${stage}_$mode
