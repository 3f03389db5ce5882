# ============================================================================
# stage.tcl
# Procedures shared by the layout stages
# ============================================================================

# ---------------------------------------------------------------- tool settings
# Commands and options that only the project's place-and-route tool has
# stand in the tools folder, in the file that PNR_HOOKS names; the stages
# of both levels call flow_hook POINT where they apply, and it returns 0
# when there is none.
proc flow_hook {point args} {
  if {[llength [info commands ::pnr_hook_$point]] == 0} {
    return 0
  }
  ::pnr_hook_$point {*}$args
  return 1
}
# Options that only the tool has, for a command of OpenROAD's; none
# without a hook file.
proc flow_hook_options {command} {
  if {[llength [info commands ::pnr_options_$command]] == 0} {
    return {}
  }
  return [::pnr_options_$command]
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  if {![file exists $::env(PNR_HOOKS)]} {
    error "stage.tcl: PNR_HOOKS names $::env(PNR_HOOKS), which does not exist"
  }
  source $::env(PNR_HOOKS)
}

# ---------------------------------------------------------------- views
proc flow_read_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit::liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_lef [kit::tech_lef]
  foreach file [kit::cell_lefs] {
    read_lef $file
  }
}

# ---------------------------------------------------------------- databases
proc flow_save {build_dir stage} {
  write_db  [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
  puts "flow: saved $stage"
}

proc flow_load {build_dir stage} {
  set path [file join $build_dir $stage.odb]
  if {![file exists $path]} {
    error "flow: $path is missing; run the stage that writes it first"
  }
  read_db $path
}

# ---------------------------------------------------------------- reports
proc flow_report_timing {report_dir tag corner} {
  set path [file join $report_dir ${tag}_timing.rpt]
  report_checks -corner $corner -path_delay max -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 1 > $path
  report_checks -corner $corner -path_delay min -group_path_count 5 \
    -digits 1 >> $path
  report_checks -corner $corner -path_delay max -slack_max 0 -group_path_count 100000 \
    -format end -digits 1 > [file join $report_dir ${tag}_failing_ends.rpt]
  set wns [sta::worst_slack -max -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  set summary [format "%-12s corner %-3s  WNS %8.1f ps  TNS %10.1f ps" $tag $corner $wns $tns]
  puts "flow: $summary"
  set channel [open [file join $report_dir ${tag}_summary.txt] w]
  puts $channel $summary
  close $channel
}

proc flow_report_design {report_dir tag} {
  set path [file join $report_dir ${tag}_design.rpt]
  report_design_area > $path
  report_cell_usage >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  flow_report_cell_groups $report_dir $tag
}

# ---------------------------------------------------------------- design checks
# Unconstrained endpoints, unclocked registers and combinational loops stop
# the flow. Registers that see several clocks do not, because both channel
# sources reach the channel registers through the mux, and neither do ports
# without a delay, because asynchronous ports carry a set_max_delay instead.
# An endpoint that the checker lists but that a set_max_delay times is
# constrained, so it is judged by its own paths.
proc flow_check_constraints {report_dir tag} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set path [file join $report_dir ${tag}_check_setup.rpt]
  set channel [open $path w]
  puts $channel $text
  close $channel

  set problems {}
  set section  {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning} $line]} {
      set section {}
      if {[regexp {unconstrained endpoints} $line]} {
        set section endpoints
      } elseif {[regexp {combinational loop|unclocked|no clock} $line]} {
        lappend problems [string trim $line]
      }
      continue
    }
    set name [string trim $line]
    if {$section eq "endpoints" && $name ne ""} {
      if {[string first / $name] >= 0} {
        set object [get_pins $name]
      } else {
        set object [get_ports $name]
      }
      if {[llength [find_timing_paths -to $object -path_delay max]] == 0} {
        lappend problems "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $problems] > 0} {
    error "flow: constraints leave gaps ([join [lrange $problems 0 4] {; }]), see $path"
  }
}

proc flow_check_supplies {nets} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "flow: [llength $open] supply pins are unconnected, such as [lindex $open 0]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# ---------------------------------------------------------------- hold report
proc flow_report_hold {report_dir tag corner} {
  set path [file join $report_dir ${tag}_hold.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 1 > $path
  set wns [sta::worst_slack -min -corner $corner]
  set tns [sta::total_negative_slack -min -corner $corner]
  set summary [format "%-12s corner %-3s  hold WNS %8.1f ps  TNS %10.1f ps" $tag $corner $wns $tns]
  puts "flow: $summary"
  set channel [open [file join $report_dir ${tag}_hold_summary.txt] w]
  puts $channel $summary
  close $channel
}

# ---------------------------------------------------------------- clock reports
# Latency (earliest early to latest late arrival at the register clock
# pins, derates included) and skew between joined registers, for every
# clock at every corner given.
proc flow_report_clocks {report_dir tag corners} {
  set path [file join $report_dir ${tag}_clocks.rpt]
  set channel [open $path w]
  foreach corner $corners {
    puts $channel "==== corner $corner"
    sta::redirect_string_begin
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
    puts $channel [sta::redirect_string_end]
  }
  close $channel
  puts "flow: clock latency and skew in $path"
}

# ---------------------------------------------------------------- buffer trees
# The largest fanout of the nets that a port reaches through buffers and
# inverters alone, and how many such nets there are.
proc flow_report_port_tree {port_name} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port_name] getNet]
  set nets  0
  set widest 0
  set depth 0
  set level [list $net]
  while {[llength $level] > 0} {
    incr depth
    set next {}
    foreach net $level {
      incr nets
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set level $next
  }
  puts [format "flow: %s reaches its loads over %d nets in %d levels, at most %d loads a net" \
          $port_name $nets $depth $widest]
  return $widest
}

# ---------------------------------------------------------------- row fill
# Every row must be covered by cells from end to end once the fillers stand.
proc flow_check_rows_filled {} {
  set block [ord::get_db_block]
  set covered [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
  set gaps 0
  set rows 0
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set used  0
    if {[dict exists $covered [$box yMin]]} {
      set used [dict get $covered [$box yMin]]
    }
    if {$used != $width} {
      incr gaps
    }
  }
  if {$gaps > 0} {
    error "flow: $gaps of $rows rows are not filled from end to end"
  }
  puts "flow: all $rows rows are filled"
}

# ---------------------------------------------------------------- cell groups
# Cells by origin, from their names and masters: what synthesis made
# (anonymous gates "_N_" and registers with hierarchical names), port
# buffers, electrical and timing repair, hold buffers, the clock tree, taps
# and ties, fill. A name that none of these patterns knows is counted as
# "other", so that a new kind of added cell shows up.
proc flow_cell_group {name master_name is_block} {
  if {$is_block} {
    return macro
  }
  switch -glob -- $master_name {
    TAPCELL* { return taps_ties }
    TIEHI*   -
    TIELO*   { return taps_ties }
    FILLER*  -
    DECAP*   { return fill }
  }
  if {[string index $name 0] eq "_" || [string first . $name] >= 0 || [string first \$ $name] >= 0} {
    return synthesized
  }
  switch -regexp -- $name {
    {^(input|output)[0-9]}                            { return port_buffers }
    {^hold[0-9]}                                      { return hold }
    {^(clkbuf|clkload|clkgate|macro_clock|fclk_delay|cts)} { return clock_tree }
    {^(rebuffer|load_slew|remap|clone|split|wire|max_cap|max_length|gate|place|resize|buffer)} {
      return repair
    }
  }
  return other
}

proc flow_report_cell_groups {report_dir tag} {
  set counts [dict create]
  set areas  [dict create]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set group  [flow_cell_group [$inst getName] [$master getName] [$master isBlock]]
    dict incr counts $group
    if {![dict exists $areas $group]} {
      dict set areas $group 0.0
    }
    dict set areas $group [expr {[dict get $areas $group] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set channel [open [file join $report_dir ${tag}_cells.txt] w]
  puts $channel [format "%-14s %8s %12s" group cells "area (um2)"]
  foreach group {synthesized port_buffers repair hold clock_tree taps_ties fill macro other} {
    if {[dict exists $counts $group]} {
      puts $channel [format "%-14s %8d %12.1f" $group [dict get $counts $group] [dict get $areas $group]]
    }
  }
  close $channel
  puts "flow: cells by group in [file join $report_dir ${tag}_cells.txt]"
}
