# ============================================================================
# eco.tcl
# Top timing ECO on the routed database, one sign-off mode a pass
# ============================================================================

# The routed repair works under the flow constraints, which time every mode
# at once but not alike. Each pass reads one sign-off mode's constraints on
# the extracted wires of the routed database and, where an endpoint still
# misses, repairs it, legalizes only what changed and routes again only
# the nets whose pins changed (flow/common/eco.tcl). A pass with nothing to
# repair saves the database unchanged.
foreach name {ECO_MODE ECO_SDC ECO_REPAIR ECO_STEP ECO_IN ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "eco.tcl: $name is not set"
  }
}
set mode $::env(ECO_MODE)
set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow common eco.tcl]

# Setup repair aims a little above zero, since the new wires of an ECO
# are estimated until they are routed
set eco_setup_margin 5
# Area is no object for the few endpoints left: 1% of the period may cost
# up to 100% of the area that the repair touches
set eco_area_per_period 100

# The extractor drops the router's patches from the database it works on,
# so one session (ECO_STEP measure) extracts, writes the parasitics and the
# slacks, and saves nothing; a second (ECO_STEP repair) reads the routed
# database afresh with those parasitics, repairs and routes.
set step $::env(ECO_STEP)
set spef_file  [file join $build_dir 5_eco_$mode.spef]
set slack_file [file join $build_dir 5_eco_$mode.slack]

# ---------------------------------------------------------------- database
flow_load $build_dir $::env(ECO_IN)
flow_hook design
top_read_constraints $::env(ECO_SDC)
flow_route_adjustments
top_dfi_net_layers

set eco_top_layer M7
source [file join $flow_root flow common eco_step.tcl]
