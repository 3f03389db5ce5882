# ============================================================================
# setup.tcl
# Top level: views, macros and build folder
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common stage.tcl]

foreach name {TOP_SDC PARTITION_VIEWS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "setup.tcl: $name must name an existing file or folder"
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
# SS (0.63 V, 100 C) sets setup, FF (0.77 V, 0 C) hold. Placement loads SS
# alone; the stages from the clock tree on load both.
set corners {SS}
if {[info exists ::env(TOP_CORNERS)] && $::env(TOP_CORNERS) ne ""} {
  set corners $::env(TOP_CORNERS)
}
set slow_corner SS
set fast_corner FF

# ---------------------------------------------------------------- cells and macros
# The SRAM has one typical view, used at every corner; the constraints derate
# it by 10%. The partition's views come from its own flow, one Liberty file
# a corner.
set partition_views $::env(PARTITION_VIEWS)
flow_read_views $corners
read_lef [file join $kit::platform lef fakeram_256x64.lef]
read_lef [file join $partition_views bdc_channel.lef]
foreach corner $corners {
  read_liberty -corner $corner [file join $kit::platform lib NLDM fakeram_256x64.lib]
  read_liberty -corner $corner [file join $partition_views bdc_channel_$corner.lib]
}
set_dont_use [kit::dont_use]

# ---------------------------------------------------------------- layers
# Signals on M2 to M7 (M1 only for pin access), clocks on M4 to M7; M8 and
# M9 carry the supply mesh.
set signal_layers    M2-M7
set clock_layers     M4-M7
set clock_wire_layer M5

# ---------------------------------------------------------------- clock trees
# The same LVT buffers as in the partitions. The skew bound leaves room for
# routing within the specification's 80 ps; the tree builder places the
# partitions' clock pins by the insertion delay in their timing views.
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    50
set clock_max_slew    60
set clock_gate_sizes  {ICGx2_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4_ASAP7_75t_* ICGx5_ASAP7_75t_*
                       ICGx6_ASAP7_75t_* ICGx8_ASAP7_75t_*}
set scan_enable_fanout 64

# Each macro clock pin's own buffer, and the delay buffers in front of a
# pin that arrives early; a macro pin is balanced to within half a step
# (in ps) of its aim.
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_balance_step 30

# ---------------------------------------------------------------- repair
# Setup margin after the tree for the routed wires, and hold margin for the
# flat timing across both levels, which reads hold a few ps worse than the
# partitions' views do.
set cts_setup_margin       30
set route_setup_margin     15
set hold_margin            10
set hold_buffer_share      40
set repair_area_per_period 10

# ---------------------------------------------------------------- routing
# Global route capacity held back for the detailed router: a quarter on the
# layers that reach the standard cells' and the partitions' pins (M2 to
# M5), less on M6 and M7, which carry the long buses and reach only the
# ports (some L2 pins stand on M7). It may be set from the environment
# (TOP_ROUTE_ADJUSTMENTS) for trials.
set route_adjustments {M2-M5 0.25 M6-M7 0.15}
if {[info exists ::env(TOP_ROUTE_ADJUSTMENTS)]} {
  set route_adjustments $::env(TOP_ROUTE_ADJUSTMENTS)
}

proc flow_route_adjustments {} {
  foreach {layers share} $::route_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
}

# ---------------------------------------------------------------- fill
set fill_cells {}
foreach threshold $kit::thresholds {
  lappend fill_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}

# ---------------------------------------------------------------- DFI nets
# The nets between the DFI port buffers and the partitions' south pins
# climb straight up through the rows under the partitions. Left free, the
# router reached some pins from M7 with a jog on M6 along the partition
# edge, where neighbouring jogs broke the end-of-line rules (26
# violations); they keep to M2 to M5.
proc top_partition_dfi_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bdc_channel"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match dfi_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  return $nets
}

proc top_dfi_net_layers {} {
  set nets [top_partition_dfi_nets]
  if {![flow_hook net_layers $nets M2-M5]} {
    puts "flow: the router takes no layer range for single nets; the DFI nets are free"
  }
}

# ---------------------------------------------------------------- constraints behind the tree
# The DFI budgets count from clock arrivals that the constraints measure
# when they are read, so they are read once with ideal budgets, the wires
# are estimated, and they are read again with the tree built.
proc top_read_constraints {sdc} {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source [file join $kit::platform setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
