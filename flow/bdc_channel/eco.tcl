# ============================================================================
# eco.tcl
# Partition timing ECO on the routed database, one sign-off mode a pass
# ============================================================================

# The routed repair works under the flow constraints. Each pass reads one
# sign-off mode's constraints on the extracted wires of the routed
# database and, where an endpoint still misses, repairs it, legalizes only
# what changed and routes again only the nets whose pins changed
# (flow/common/eco.tcl, eco_step.tcl). A pass with nothing to repair
# saves nothing, and the next pass reads the database as it was. The
# extractor drops the router's patches from the database it works on, so
# one session (ECO_STEP measure) extracts and writes the parasitics and
# slacks, and a second (ECO_STEP repair) reads the routed database afresh.
foreach name {ECO_MODE ECO_SDC ECO_REPAIR ECO_STEP ECO_IN ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "eco.tcl: $name is not set"
  }
}
set mode $::env(ECO_MODE)
set step $::env(ECO_STEP)
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow common eco.tcl]

# Setup repair aims a little above zero, since the new wires of an ECO
# are estimated until they are routed; area is no object for the few
# endpoints left.
set eco_setup_margin    5
set eco_area_per_period 100
set spef_file  [file join $build_dir 5_eco_$mode.spef]
set slack_file [file join $build_dir 5_eco_$mode.slack]

# ---------------------------------------------------------------- database
flow_load $build_dir $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Nothing is routed above M5, which belongs to the top
set eco_top_layer M5
source [file join $flow_root flow common eco_step.tcl]
