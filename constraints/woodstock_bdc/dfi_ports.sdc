# ============================================================================
# dfi_ports.sdc
# DFI port budgets from the partitions' registers
# ============================================================================

# The sourcing file sets dfi_clock, dfi_period, dfi_budget and
# dfi_uncertainty.
#
# The DFI ports are the partitions' own pins, and the PHY's tree is
# balanced with the channel registers inside the partitions, which no
# register of the top stands for. Each partition's DFI ports therefore
# count from a virtual clock that arrives when the channel clock reaches
# those registers: its arrival at the partition's clock pin, plus the mean
# insertion inside the partition that the partition's views give for each
# corner. Before the tree both are zero.
#
# The corner comes from the sign-off session, or else from the flow. The
# pin's arrival is the midpoint of early and late, as for a register's mean
# arrival. A clock's latency cannot differ between corners loaded in one
# session, so where the flow loads several (the slow one first) the slow
# corner's arrival and insertion stand for all of them, and the flow leaves
# the DFI ports' hold to sign-off, which times each corner alone; the fast
# corner's tree is about 40% quicker, so the slow latency would ask for
# hold buffers that the fast one does not need.
proc channel_corners {} {
  if {[info exists ::SIGNOFF_CORNER]} {
    return [list $::SIGNOFF_CORNER]
  } elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    return [list $::env(SIGNOFF_CORNER)]
  } elseif {[info exists ::env(TOP_CORNERS)] && $::env(TOP_CORNERS) ne ""} {
    return $::env(TOP_CORNERS)
  }
  error "interfaces.sdc: no corner is named for the partitions' insertion"
}

proc channel_insertion {corner clock} {
  if {[info exists ::PARTITION_VIEWS]} {
    set views $::PARTITION_VIEWS
  } elseif {[info exists ::env(PARTITION_VIEWS)]} {
    set views $::env(PARTITION_VIEWS)
  } else {
    error "interfaces.sdc: PARTITION_VIEWS names no folder of partition views"
  }
  set path [file join $views bdc_channel_${corner}_insertion.tcl]
  if {![file exists $path]} {
    error "interfaces.sdc: $path is missing"
  }
  uplevel #0 [list source $path]
  return $::partition_insertion($corner,$clock)
}

# The arrival that the DFI budgets count from, in ps
proc channel_clock_arrival {partition clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set pin    [get_pins $partition/$clock]
  set at_pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  if {[llength [channel_corners]] > 1} {
    set at_pin [get_property $pin arrival_max_rise]
  }
  return [expr {$at_pin + [channel_insertion [lindex [channel_corners] 0] $clock]}]
}

foreach index {0 1 2 3} {
  set phy_clock ${dfi_clock}_phy$index
  create_clock -name $phy_clock -period $dfi_period
  set_clock_uncertainty -setup $dfi_uncertainty [get_clocks $phy_clock]
  set_clock_uncertainty -hold  8                [get_clocks $phy_clock]
  set_clock_latency -source [channel_clock_arrival u_ch$index $dfi_clock] [get_clocks $phy_clock]

  set dfi_inputs  [get_ports -filter "direction == input" dfi${index}_*]
  set dfi_outputs [get_ports -filter "direction == output" dfi${index}_*]
  set_input_delay  -clock $phy_clock -max $dfi_budget $dfi_inputs
  set_input_delay  -clock $phy_clock -min 0           $dfi_inputs
  set_output_delay -clock $phy_clock -max $dfi_budget $dfi_outputs
  set_output_delay -clock $phy_clock -min 0           $dfi_outputs

  # The flow's sessions with several corners leave DFI hold to sign-off
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [channel_corners]] > 1} {
    set_false_path -hold -from $dfi_inputs
    set_false_path -hold -to   $dfi_outputs
  }
}
