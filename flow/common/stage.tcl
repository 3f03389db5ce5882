# ============================================================================
# stage.tcl
# Procedures shared by the layout stages
# ============================================================================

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
