# ============================================================================
# eco_step.tcl
# One step of a timing ECO pass, sourced by each level's eco.tcl
# ============================================================================

# The level's eco.tcl has loaded the routed database and the mode's
# constraints, and set mode, step, spef_file, slack_file,
# eco_setup_margin, eco_area_per_period, eco_top_layer and the level's
# hold_margin and hold_buffer_share.

# ---------------------------------------------------------------- repair step
proc eco_repair_step {} {
  uplevel #0 {
    # ---------------------------------------------------------------- repair
    read_spef $spef_file
    set channel [open $slack_file]
    lassign [read $channel] - - - - - - repair
    close $channel
    set before [eco_snapshot]
    # An ECO pays what the last picoseconds cost in area
    flow_hook repair $eco_area_per_period
    # Setup repair may remove buffers, hold buffers among them; hold is then
    # repaired in every mode that asks for it where it misses now.
    if {"setup" in $repair} {
      eco_hold_buffers_on_setup_paths $slow_corner $fast_corner hold $hold_margin
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $::env(ECO_REPAIR) && [sta::worst_slack -min -corner $fast_corner] < 0} {
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
    }
    eco_legalize $before
    check_placement -verbose

    # ---------------------------------------------------------------- route what changed
    eco_release_nets $before
    global_route -allow_congestion
    detailed_route \
      -bottom_routing_layer M2 \
      -top_routing_layer    $::eco_top_layer \
      -output_drc           [file join $report_dir 5_eco_${mode}_drc.rpt]

    # ---------------------------------------------------------------- checks
    set drc_report [file join $report_dir 5_eco_${mode}_check.rpt]
    file delete $drc_report
    set violations "unchecked"
    if {[flow_hook route_check $drc_report]} {
      if {![file exists $drc_report]} {
        error "eco: the router's check wrote no report"
      }
      set channel    [open $drc_report]
      set violations [regexp -all -nocase {violation type} [read $channel]]
      close $channel
    }
    set antennas [check_antennas -report_file [file join $report_dir 5_eco_${mode}_antennas.rpt]]
    set wiring "unchecked"
    if {[llength [info commands ::pnr_hook_wiring_check]]} {
      set wiring [pnr_hook_wiring_check]
    }
    puts "eco: $mode: $violations router violations, $antennas antenna violations, $wiring wiring faults"
    flow_save $build_dir $::env(ECO_OUT)
  }
}

if {$step eq "measure"} {
  extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
  write_spef $spef_file
  read_spef $spef_file
  lassign [eco_slacks $slow_corner $fast_corner] setup hold
  set repair {}
  if {"setup" in $::env(ECO_REPAIR) && $setup < 0} { lappend repair setup }
  if {"hold" in $::env(ECO_REPAIR) && $hold < 0}   { lappend repair hold }
  set channel [open $slack_file w]
  puts $channel [format "%s setup %.1f hold %.1f repair {%s}" $mode $setup $hold $repair]
  close $channel
  puts [format "eco: %s on %s: setup %.1f ps (SS), hold %.1f ps (FF); repair: %s" \
    $mode $::env(ECO_IN) $setup $hold [expr {$repair eq "" ? "none" : $repair}]]
  flow_report_timing $report_dir 5_eco_${mode}_$::env(ECO_IN) $slow_corner
  flow_report_hold   $report_dir 5_eco_${mode}_$::env(ECO_IN) $fast_corner
} elseif {$step eq "repair"} {
  eco_repair_step
} else {
  error "eco.tcl: ECO_STEP is $step, not measure or repair"
}

