# ============================================================================
# report.tcl
# Placed timing of one mode at the slow corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

foreach name {MODE MODE_SDC} {
  if {![info exists ::env($name)]} {
    error "report.tcl: $name is not set"
  }
}
set mode $::env(MODE)

# ---------------------------------------------------------------- database
flow_load $build_dir 3_place
read_sdc $::env(MODE_SDC)
source [file join $kit::platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ---------------------------------------------------------------- timing
flow_report_timing $report_dir 3_place_$mode $slow_corner

# ---------------------------------------------------------------- congestion
# A trial global route, once, for the overflow and the crowded regions
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
  global_route -allow_congestion -verbose \
    -congestion_report_file [file join $report_dir 3_place_congestion.rpt]
}

# ---------------------------------------------------------------- constraint gaps
flow_check_constraints $report_dir 3_place_$mode
