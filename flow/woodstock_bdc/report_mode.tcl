# ============================================================================
# report_mode.tcl
# Timing of a saved top stage in one mode
# ============================================================================

# Placement is timed at SS with ideal clocks. Behind the tree the port
# budgets follow the mean clock arrival, clocks are propagated and hold is
# read at FF; a routed stage is timed from its extracted SPEF.
set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set tree_built [expr {$stage ne "4_place"}]
if {$tree_built} {
  set ::env(TOP_CORNERS) "SS FF"
}
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir $stage
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set ::clock_tree_built $tree_built
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
} elseif {$tree_built} {
  top_read_constraints $::env(REPORT_SDC)
} else {
  set ::clock_tree_built 0
  read_sdc $::env(REPORT_SDC)
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- timing
flow_report_timing $report_dir ${stage}_$mode $slow_corner
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -digits 1 > [file join $report_dir ${stage}_${mode}_groups.rpt]
report_tns -digits 1 >> [file join $report_dir ${stage}_${mode}_groups.rpt]
if {$tree_built} {
  flow_report_hold   $report_dir ${stage}_$mode $fast_corner
  flow_report_clocks $report_dir ${stage}_$mode $corners
}
