# ============================================================================
# mode_repair.tcl
# Repair in one sign-off mode on the global route
# ============================================================================

# The flow constraints time every mode at once but not alike: they cut the
# hold checks of the raw resets, and time the outputs in scan shift against
# fclk, where the tester's budget counts from the mean of both trees. Each
# sign-off mode therefore gets passes of its own (MODE_REPAIR: hold, or
# setup and hold) after the repair under the flow constraints.
foreach name {MODE MODE_SDC MODE_REPAIR} {
  if {![info exists ::env($name)]} {
    error "mode_repair.tcl: $name is not set"
  }
}
set mode $::env(MODE)
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_grt
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair
# Setup repair keeps the hold buffers of the other modes, which this mode
# may not need; hold repair never costs setup.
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
global_route
estimate_parasitics -global_routing
flow_report_timing $report_dir 5_grt_$mode $slow_corner
flow_report_hold   $report_dir 5_grt_$mode $fast_corner
flow_save $build_dir 5_grt
