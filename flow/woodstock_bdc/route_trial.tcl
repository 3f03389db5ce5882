# ============================================================================
# route_trial.tcl
# Early global route and pin access of the top
# ============================================================================

# A trial on the placed top: every SRAM and partition pin must have an access
# point, both supply nets must reach every macro, and the global route must
# end without overflow. The route is kept going past overflow so that the
# timing on routed wires and the supply check still run; the trial fails at
# the end if any gcell edge overflows. Nothing is saved.
source [file join [file dirname [info script]] setup.tcl]
flow_load $build_dir 4_place
read_sdc $::env(TOP_SDC)
source [file join $kit::platform setRC.tcl]

# ---------------------------------------------------------------- layers
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_route_adjustments

# ---------------------------------------------------------------- pin access
pin_access

# ---------------------------------------------------------------- supply
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir 5_trial_${net}.rpt]
}

# ---------------------------------------------------------------- global route
set congestion [file join $report_dir 5_trial_congestion.rpt]
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
flow_report_timing $report_dir 5_trial_groute [lindex $corners 0]

if {[file exists $congestion] && [file size $congestion] > 0} {
  error "route_trial: the global route overflows; see $congestion"
}
