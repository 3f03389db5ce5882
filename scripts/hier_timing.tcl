# ============================================================================
# hier_timing.tcl
# Flat timing and clock arrivals across both levels
# ============================================================================

# One session times one mode at one corner, as sign-off does. The inputs
# come from the environment, which scripts/hier_timing.mk sets.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common kit.tcl]

proc hier_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- stand-in top
# With HIER_STANDIN_DB set, the session only writes a netlist of that
# database and ends.
set standin_db [hier_env HIER_STANDIN_DB]
if {$standin_db ne ""} {
  if {![file exists $standin_db]} {
    error "hier_timing: $standin_db is missing"
  }
  read_db $standin_db
  write_verilog [hier_env HIER_STANDIN_NETLIST]
  puts "hier_timing: stand-in netlist of $standin_db written"
  exit 0
}

# ---------------------------------------------------------------- inputs
set mode          [hier_env HIER_MODE]
set corner        [hier_env HIER_CORNER]
set out_dir       [hier_env HIER_OUT]
set top           [hier_env HIER_TOP woodstock_bdc]
set partition     [hier_env HIER_PARTITION bdc_channel]
set instances     [hier_env HIER_INSTANCES {u_ch0 u_ch1 u_ch2 u_ch3}]
set top_netlist   [hier_env HIER_TOP_NETLIST]
set top_spef      [hier_env HIER_TOP_SPEF]
set part_netlist  [hier_env HIER_PART_NETLIST]
set part_spef     [hier_env HIER_PART_SPEF]
set top_sdc_dir   [hier_env HIER_TOP_SDC_DIR [file join constraints $top]]
set part_sdc_dir  [hier_env HIER_PART_SDC_DIR [file join constraints $partition]]
set dry_run       [hier_env HIER_DRY_RUN 0]
set sram_lib      [file join $kit::platform lib NLDM fakeram_256x64.lib]
set top_sdc       [file join $top_sdc_dir $mode.sdc]
set part_sdc      [file join $part_sdc_dir $mode.sdc]

foreach name {mode corner out_dir} {
  if {[set $name] eq ""} {
    error "hier_timing: HIER_[string toupper $name] is not set"
  }
}
if {$top_spef eq "" && !$dry_run} {
  error "hier_timing: HIER_TOP_SPEF is not set, and only a dry run (HIER_DRY_RUN=1) goes without it"
}
set inputs [list $top_netlist $part_netlist $part_spef $top_sdc $part_sdc $sram_lib]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach path $inputs {
  if {$path eq "" || ![file exists $path]} {
    error "hier_timing: input '$path' is missing, so the check cannot run"
  }
}
file mkdir $out_dir

# ---------------------------------------------------------------- views
foreach file [kit::liberty $corner] {
  read_liberty $file
}
read_liberty $sram_lib

# ---------------------------------------------------------------- netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $top

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition} {
    error "hier_timing: $top has no instance $instance of $partition"
  }
}

# ---------------------------------------------------------------- parasitics
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "hier_timing: dry run, the top is timed without parasitics"
}
foreach instance $instances {
  read_spef -path $instance $part_spef
}

# ============================================================================
# Partition constraints at flat level
# ============================================================================

# The partition's mode SDC is run in a separate interpreter whose object
# commands and constraint commands only record what they name and where.
# The records are then written again for the flat design: clocks made
# inside the partition, case analysis on its own pins and its exceptions
# are kept for every instance; its port clocks must arrive from the top,
# its port cases must be what the top drives, and its port budgets,
# drivers, loads and derates are left to the top's SDC.

namespace eval hier {
  variable recorded {}
  variable port_cases {}
  variable port_clocks {}
  variable notes {}
  variable problems {}
}

proc hier::note {text} {
  variable notes
  lappend notes $text
  puts "hier_timing: $text"
}

proc hier::problem {text} {
  variable problems
  lappend problems $text
  puts "hier_timing: PROBLEM $text"
}

# Names inside the partition, resolved on its first instance
proc hier::find_inside {kind patterns options} {
  set first [lindex $::instances 0]
  set names {}
  foreach pattern $patterns {
    switch $kind {
      port  { set found [get_pins -quiet {*}$options $first/$pattern] }
      pin   { set found [get_pins -quiet {*}$options $first/$pattern] }
      cell  { set found [get_cells -quiet {*}$options $first/$pattern] }
      net   { set found [get_nets -quiet {*}$options $first/$pattern] }
    }
    foreach object $found {
      if {$kind eq "port" && ![get_property $object is_hierarchical]} {
        continue
      }
      lappend names [string range [get_full_name $object] [string length $first/] end]
    }
  }
  return $names
}

proc hier::ports_by_direction {direction} {
  set first [lindex $::instances 0]
  set names {}
  foreach pin [get_pins -quiet $first/*] {
    if {[get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend names [string range [get_full_name $pin] [string length $first/] end]
    }
  }
  return $names
}

# ---------------------------------------------------------------- recording interpreter
set reader [interp create]
foreach command {find_inside ports_by_direction} {
  $reader alias hier_$command hier::$command
}
$reader alias hier_record hier::record
$reader alias hier_note hier::note

proc hier::record {command arguments frame} {
  variable recorded
  set where ""
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set file [dict get $frame file]
    if {[string first [pwd]/ $file] == 0} {
      set file [string range $file [string length [pwd]/] end]
    }
    set where "$file:[dict get $frame line]"
  }
  lappend recorded [list $command $arguments $where]
}

$reader eval {
  # Object commands give tagged lists; options other than -filter and
  # -hierarchical are dropped, -quiet included, so that an empty match
  # is seen
  proc hier_objects {kind arguments} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -filter       { lappend options -filter [lindex $arguments [incr index]] }
        -hierarchical { lappend options -hierarchical }
        -quiet        {}
        default       { lappend patterns {*}$word }
      }
    }
    set names [hier_find_inside $kind $patterns $options]
    if {[llength $names] == 0} {
      hier_record names_nothing [list $kind $arguments] [info frame -2]
    }
    return [list hier:$kind {*}$names]
  }
  proc get_ports {args} { hier_objects port $args }
  proc get_pins  {args} { hier_objects pin  $args }
  proc get_cells {args} { hier_objects cell $args }
  proc get_nets  {args} { hier_objects net  $args }
  proc get_clocks {args} {
    set patterns {}
    foreach word $args {
      if {![string match -* $word]} {
        lappend patterns {*}$word
      }
    }
    return [list hier:clock {*}$patterns]
  }
  proc get_lib_cells {args} { return [list hier:lib_cell {*}$args] }
  proc all_clocks {} { return [list hier:all_clocks] }
  proc all_inputs {args} { return [list hier:port {*}[hier_ports_by_direction input]] }
  proc all_outputs {} { return [list hier:port {*}[hier_ports_by_direction output]] }

  # Port budgets use the sign-off helper's mean arrival; the flat SDC
  # leaves port budgets out, so a plain clock option stands in
  proc at_mean_arrival {clock} { return [list -clock $clock] }

  # Files of the partition's own folder are read; any other (the sign-off
  # helper) only serves port budgets
  rename source hier_source
  proc source {path} {
    global hier_folder
    if {[file dirname [file normalize $path]] ne $hier_folder} {
      hier_note "partition SDC: $path is not read, since its helpers serve port budgets only"
      return
    }
    uplevel 1 [list hier_source $path]
  }

  foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_groups
    set_case_analysis set_sense set_clock_sense set_disable_timing
    set_false_path set_max_delay set_min_delay set_multicycle_path
    set_input_delay set_output_delay set_driving_cell set_load set_input_transition
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout
    set_propagated_clock set_clock_latency set_clock_transition
  } {
    proc $command {args} "hier_record $command \$args \[info frame -1\]"
  }

  proc unknown {args} {
    error "the flat reader does not handle '[lindex $args 0]' of the partition SDC"
  }
}

# ---------------------------------------------------------------- translation helpers
proc hier::tag {object} {
  if {[llength $object] > 0 && [string match hier:* [lindex $object 0]]} {
    return [string range [lindex $object 0] 5 end]
  }
  return ""
}

proc hier::expand {names} {
  set flat {}
  foreach instance $::instances {
    foreach name $names {
      lappend flat $instance/$name
    }
  }
  return $flat
}

proc hier::flat_object {object} {
  set kind  [tag $object]
  set names [lrange $object 1 end]
  switch $kind {
    pin      { return "\[get_pins [list [expand $names]]\]" }
    port     { return "\[get_pins [list [expand $names]]\]" }
    cell     { return "\[get_cells [list [expand $names]]\]" }
    net      { return "\[get_nets [list [expand $names]]\]" }
    clock    { return "\[get_clocks [list $names]\]" }
    default  { error "no flat form for $kind" }
  }
}

# Partition clocks that exist only in the flat design: those made on its
# own pins. Clocks on its ports are the top's.
proc hier::clock_names {object} {
  variable made_clocks
  if {[tag $object] eq "all_clocks"} {
    return $made_clocks
  }
  return [lrange $object 1 end]
}

# ---------------------------------------------------------------- translation
proc hier::translate {command arguments where} {
  variable made_clocks
  variable port_clocks
  variable port_cases
  variable dropped_budgets
  variable dropped_environment

  switch $command {
    names_nothing {
      problem "partition SDC at $where: get_[lindex $arguments 0]s [lindex $arguments 1] names nothing"
      return {}
    }

    create_clock {
      set object [lindex $arguments end]
      set name   [lindex $object 1]
      if {[dict exists [options $arguments] -name]} {
        set name [dict get [options $arguments] -name]
      }
      if {[tag $object] eq "port"} {
        lappend port_clocks [list $name [lrange $object 1 end] $where]
        return {}
      }
      lappend made_clocks $name
      return [list "create_clock [lrange $arguments 0 end-1] [flat_object $object]"]
    }

    create_generated_clock {
      set options [options $arguments]
      set name    [dict get $options -name]
      set object  [lindex $arguments end]
      if {[tag $object] ne "pin"} {
        problem "partition SDC at $where: generated clock $name is not on partition pins"
        return {}
      }
      if {![dict exists $options -master_clock]} {
        problem "partition SDC at $where: generated clock $name has no -master_clock"
        return {}
      }
      set master  [dict get $options -master_clock]
      set clock   [get_clocks -quiet $master]
      if {[llength $clock] == 0} {
        problem "partition SDC at $where: the top defines no clock $master in $::mode"
        return {}
      }
      set source_ports {}
      set source_pins  {}
      foreach source [get_property $clock sources] {
        set source_name [get_full_name $source]
        if {[llength [get_ports -quiet $source_name]] > 0} {
          lappend source_ports $source_name
        } else {
          lappend source_pins $source_name
        }
      }
      if {[llength $source_pins] > 0} {
        set sources "\[get_pins [list $source_pins]\]"
      } else {
        set sources "\[get_ports [list $source_ports]\]"
      }
      set words {}
      for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-source"} {
          incr index
          lappend words -source $sources
        } else {
          lappend words $word
        }
      }
      lappend made_clocks $name
      return [list "create_generated_clock [join $words] [flat_object $object]"]
    }

    set_propagated_clock {
      return {}
    }

    set_clock_uncertainty -
    set_clock_latency -
    set_clock_transition {
      set kept {}
      foreach name [clock_names [lindex $arguments end]] {
        if {$name in $made_clocks} {
          lappend kept $name
        }
      }
      if {[llength $kept] == 0} {
        return {}
      }
      return [list "$command [lrange $arguments 0 end-1] \[get_clocks [list $kept]\]"]
    }

    set_clock_groups {
      set words {}
      foreach word $arguments {
        if {[tag $word] ne ""} {
          lappend words "\[get_clocks [list [clock_names $word]]\]"
        } else {
          lappend words $word
        }
      }
      return [list "set_clock_groups [join $words]"]
    }

    set_case_analysis {
      set value  [lindex $arguments 0]
      set object [lindex $arguments 1]
      if {[tag $object] eq "port"} {
        lappend port_cases [list $value [lrange $object 1 end] $where]
        return {}
      }
      return [list "set_case_analysis $value [flat_object $object]"]
    }

    set_sense -
    set_clock_sense -
    set_disable_timing {
      set words {}
      foreach word $arguments {
        switch [tag $word] {
          ""     { lappend words $word }
          port   {
            problem "partition SDC at $where: $command on partition ports has no flat form"
            return {}
          }
          clock  { lappend words "\[get_clocks [list [clock_names $word]]\]" }
          default { lappend words [flat_object $word] }
        }
      }
      return [list "$command [join $words]"]
    }

    set_false_path -
    set_max_delay -
    set_min_delay -
    set_multicycle_path {
      return [translate_exception $command $arguments $where]
    }

    set_input_delay -
    set_output_delay -
    set_driving_cell -
    set_load -
    set_input_transition {
      incr dropped_budgets
      return {}
    }

    set_timing_derate -
    set_max_transition -
    set_max_capacitance -
    set_max_fanout {
      incr dropped_environment
      return {}
    }
  }
  error "no translation for $command"
}

# Option words with a value, as a dictionary; flags are left out
proc hier::options {arguments} {
  set options {}
  for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(name|source|master_clock|period|waveform|divide_by|multiply_by)$} $word]} {
      dict set options $word [lindex $arguments [incr index]]
    }
  }
  return $options
}

# A port of the partition is a module pin in the flat design, where no path
# starts or ends: -from and -to a port become -through its pins.
proc hier::translate_exception {command arguments where} {
  set words {}
  set points {from {} through {} to {}}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(from|to|through)$} {
        set object [lindex $arguments [incr index]]
        set side   [string range $word 1 end]
        switch [tag $object] {
          port       { set text "-through [flat_object $object]" }
          clock -
          all_clocks { set text "$word \[get_clocks [list [clock_names $object]]\]" }
          default    { set text "$word [flat_object $object]" }
        }
        dict lappend points $side $text
      }
      {^-(rise|fall)_(from|to|through)$} {
        problem "partition SDC at $where: $command $word has no flat form"
        return {}
      }
      default {
        lappend words $word
      }
    }
  }
  dict with points {
    return [list [join [list $command {*}$words {*}$from {*}$through {*}$to]]]
  }
}

# ---------------------------------------------------------------- top constraints
# Port budgets follow the mean clock arrival at the registers, since both
# levels have their trees. In a dry run the top's sinks are ideal and pull
# that mean down for fclk and cfg_clk.
set ::clock_tree_built 1
read_sdc $top_sdc

# ---------------------------------------------------------------- partition constraints
set hier::made_clocks {}
set hier::dropped_budgets 0
set hier::dropped_environment 0
$reader eval [list set hier_folder [file normalize $part_sdc_dir]]
if {[catch {$reader eval [list source [file normalize $part_sdc]]} message]} {
  error "hier_timing: the partition SDC cannot be read flat: $message"
}
interp delete $reader

set flat_sdc [file join $out_dir partition_flat.sdc]
set channel [open $flat_sdc w]
puts $channel "# $part_sdc for [join $instances {, }], flat, written by hier_timing.tcl"
foreach record $hier::recorded {
  lassign $record command arguments where
  foreach line [hier::translate $command $arguments $where] {
    puts $channel "# $where"
    puts $channel $line
  }
}
close $channel
hier::note "partition SDC: $hier::dropped_budgets port budget, driver and load commands left to the top"
hier::note "partition SDC: $hier::dropped_environment derate and design rule commands left to the top"
read_sdc $flat_sdc

# ---------------------------------------------------------------- dry run
# Without the top's parasitics, and before its tree, the top's clock nets
# are taken as ideal: no wire and no load, so that the unbuffered placed
# nets of the stand-in add only their drivers' own delay.
if {$top_spef eq ""} {
  set ideal_nets 0
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_clock]} {
        set_load -subtract_pin_load 0 $net
        incr ideal_nets
        break
      }
    }
  }
  hier::note "dry run: $ideal_nets top clock nets taken without wire or load"
}

# ---------------------------------------------------------------- top constraints again
# The top's port budgets take their reference pins from the clocks as they
# stand when its SDC is read. The partitions' generated clocks need the
# top's clocks first, so the top's SDC is read again once they exist: each
# budget then counts from registers that its clock reaches in the flat
# design, and the channel clocks' budgets from the clock mux registers.
read_sdc $top_sdc

# ---------------------------------------------------------------- partition ports
# What the partition assumes at its ports must hold in the flat design: the
# same clock arrives, and the same constant is driven.
proc hier::port_loads {instance port} {
  set loads {}
  foreach net [get_nets -quiet $instance/$port] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
  }
  return $loads
}

foreach entry $hier::port_clocks {
  lassign $entry name ports where
  hier::note "clock $name at partition ports {$ports}: the top's, checked at every instance"
  foreach instance $instances {
    foreach port $ports {
      set loads [hier::port_loads $instance $port]
      if {[llength $loads] == 0} {
        hier::problem "$instance/$port has no load for clock $name ($where)"
        continue
      }
      set clocks [lmap clock [get_property [lindex $loads 0] clocks] {get_full_name $clock}]
      if {[lsearch -exact $clocks $name] < 0} {
        hier::problem "clock $name of the partition ($where) does not reach $instance/$port, which sees {$clocks}"
      }
    }
  }
}

foreach entry $hier::port_cases {
  lassign $entry value ports where
  set value [string map {zero 0 one 1} $value]
  foreach instance $instances {
    foreach port $ports {
      set loads [hier::port_loads $instance $port]
      if {[llength $loads] == 0} {
        continue
      }
      set held [sta::pin_sim_logic_value [lindex $loads 0]]
      if {$held ne $value} {
        hier::problem "the partition holds $port at $value ($where), but the top drives $instance/$port at $held"
      }
    }
  }
  hier::note "case $value at partition ports {$ports}: the top's value, checked at every instance"
}

# ---------------------------------------------------------------- clocks
set_propagated_clock [all_clocks]

# ============================================================================
# Timing
# ============================================================================

set digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits $digits > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits $digits > [file join $out_dir hold.rpt]
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end \
  -digits $digits > [file join $out_dir setup_failing.rpt]
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end \
  -digits $digits > [file join $out_dir hold_failing.rpt]

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_whs  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# ---------------------------------------------------------------- constraint gaps
# An endpoint that the checker lists but that a set_max_delay times is
# constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set check_text [sta::redirect_string_end]
set channel [open [file join $out_dir check_setup.rpt] w]
puts $channel $check_text
close $channel

# An input port that drives nothing (an unused address or data bit) is
# listed by the checker but is no endpoint.
proc hier::unloaded_input {object} {
  if {[llength [get_ports -quiet [get_full_name $object]]] == 0 || [get_property $object direction] ne "input"} {
    return 0
  }
  foreach net [get_nets -quiet -of_objects $object] {
    if {[llength [get_pins -quiet -of_objects $net]] > 0} {
      return 0
    }
  }
  return 1
}

set unconstrained {}
set unloaded      {}
set other_gaps    {}
set section       {}
foreach line [split $check_text "\n"] {
  if {[regexp {^Warning} $line]} {
    set section [expr {[regexp {unconstrained endpoints} $line] ? "endpoints" : ""}]
    if {$section eq ""} {
      lappend other_gaps [string trim $line]
    }
    continue
  }
  set name [string trim $line]
  if {$section eq "endpoints" && $name ne ""} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] == 1 && [hier::unloaded_input $object]} {
      lappend unloaded $name
      continue
    }
    if {[llength $object] == 0 || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
      lappend unconstrained $name
    }
  }
}
set channel [open [file join $out_dir unconstrained.txt] w]
foreach name $unconstrained {
  puts $channel $name
}
close $channel

# ============================================================================
# Clock arrivals
# ============================================================================

# The earliest (early, derated) and latest (late, derated) arrival of the
# rising edge at every register and SRAM clock pin, for each clock there.
# A falling source edge is counted from its own time.
set half_period {}
foreach clock [all_clocks] {
  dict set half_period [get_full_name $clock] [expr {[get_property $clock period] / 2.0}]
}

# Each sink's early and late arrival goes to FILE; SINK_COUNT counts the
# clock pins.
proc hier::write_sinks {path instances} {
  set channel [open $path w]
  puts $channel "# clock level early_ps late_ps pin"
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name  [get_full_name $pin]
    set level top
    set first [lindex [split $name /] 0]
    if {[lsearch -exact $instances $first] >= 0 && [string first / $name] >= 0} {
      set level $first
    }
    sta::redirect_string_begin
    report_arrival -digits 2 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
        continue
      }
      if {$edge eq "v"} {
        set shift [dict get $::half_period $clock]
        set early [expr {$early - $shift}]
        set late  [expr {$late - $shift}]
      }
      puts $channel [format "%s %s %.2f %.2f %s" $clock $level $early $late $name]
    }
    incr count
  }
  close $channel
  return $count
}

# With the constraints' derates (insertion is judged on these), then
# without them: the derates are a margin that every path takes, and they
# would add a tenth of the insertion to every spread of arrivals, so skew
# is judged on the arrivals as the tree gives them.
set sink_count [hier::write_sinks [file join $out_dir sinks.txt] $instances]
unset_timing_derate
hier::write_sinks [file join $out_dir sinks_nominal.txt] $instances

# ---------------------------------------------------------------- summary
set channel [open [file join $out_dir summary.txt] w]
foreach {key value} [list \
  mode          $mode \
  corner        $corner \
  dry_run       [expr {$top_spef eq "" ? 1 : 0}] \
  setup_wns_ps  [format %.1f $setup_wns] \
  setup_tns_ps  [format %.1f $setup_tns] \
  hold_whs_ps   [format %.1f $hold_whs] \
  hold_tns_ps   [format %.1f $hold_tns] \
  unconstrained [llength $unconstrained] \
  unloaded_inputs [llength $unloaded] \
  clock_sinks   $sink_count] {
  puts $channel [format "%-14s %s" $key $value]
}
foreach gap $other_gaps {
  puts $channel "gap            $gap"
}
foreach note $hier::notes {
  puts $channel "note           $note"
}
foreach problem $hier::problems {
  puts $channel "problem        $problem"
}
close $channel
puts "hier_timing: $mode $corner setup WNS $setup_wns TNS $setup_tns hold WHS $hold_whs"
