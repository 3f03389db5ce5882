# ============================================================================
# mode_repair.tcl
# Top repair in one sign-off mode on the global route
# ============================================================================

# The flow constraints time every mode at once but not alike (scan_en and
# scan_mode stay free, the tester's budget counts from fclk), so each
# sign-off mode gets passes of its own after the repair under them.
foreach name {MODE MODE_SDC MODE_REPAIR} {
  if {![info exists ::env($name)]} {
    error "mode_repair.tcl: $name is not set"
  }
}
set mode $::env(MODE)
set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_grt
flow_hook design
top_read_constraints $::env(MODE_SDC)
flow_route_adjustments
top_dfi_net_layers
global_route -allow_congestion
estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair
# Setup repair keeps the hold buffers of the other modes; hold repair never
# costs setup.
flow_hook repair $repair_area_per_period
if {"setup" in $::env(MODE_REPAIR)} {
  repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
}
if {"hold" in $::env(MODE_REPAIR)} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
global_route -allow_congestion
estimate_parasitics -global_routing
flow_report_timing $report_dir 5_grt_$mode $slow_corner
flow_report_hold   $report_dir 5_grt_$mode $fast_corner
flow_report_cell_groups $report_dir 5_grt_$mode
flow_save $build_dir 5_grt
