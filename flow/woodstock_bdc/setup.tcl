# ============================================================================
# setup.tcl
# Top level: views, macros and build folder
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common stage.tcl]

foreach name {TOP_SDC PARTITION_LEF PARTITION_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "setup.tcl: $name must name an existing file"
  }
}

# A floorplan trial (TOP_TRIAL) keeps its databases apart from the flow's.
set top        woodstock_bdc
set build_dir  [file join $flow_root build $top]
if {[info exists ::env(TOP_TRIAL)]} {
  set build_dir [file join $build_dir trials $::env(TOP_TRIAL)]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ---------------------------------------------------------------- corners
set corners {SS}
if {[info exists ::env(TOP_CORNERS)]} {
  set corners $::env(TOP_CORNERS)
}

# ---------------------------------------------------------------- cells and macros
# The SRAM has one typical view, used at every corner; the constraints derate
# it by 10%. The partition's views come from its own flow.
flow_read_views $corners
read_lef [file join $kit::platform lef fakeram_256x64.lef]
read_lef $::env(PARTITION_LEF)
foreach corner $corners {
  read_liberty -corner $corner [file join $kit::platform lib NLDM fakeram_256x64.lib]
  read_liberty -corner $corner $::env(PARTITION_LIB)
}
set_dont_use [kit::dont_use]
