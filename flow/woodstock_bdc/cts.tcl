# ============================================================================
# cts.tcl
# Top clock trees, SRAM clock pins, port budgets and repair
# ============================================================================

set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 4_place
flow_hook design
read_sdc $::env(TOP_SDC)
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------- scan enable tree
if {[flow_report_port_tree scan_en] > $scan_enable_fanout} {
  error "cts: scan_en is not buffered as a tree"
}

# ---------------------------------------------------------------- clock trees
# One tree from the fclk test mux for the top's registers and the four
# partitions, whose clock pins the builder places by the insertion delay of
# their views; cfg_clk and the two channel sources to the partitions' pins
# get trees of their own.
unset_dont_use $clock_gate_sizes
clock_tree_synthesis \
  -buf_list   $clock_buffers \
  -root_buf   $clock_root_buffer \
  {*}[flow_hook_options clock_tree_synthesis]
report_cts -out_file [file join $report_dir 4_cts_tree.rpt]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- macro clock pins
# The builder hangs the SRAMs and the partitions on a macro branch of the
# fclk tree, and places the partitions' pins by the insertion in their
# views. Each SRAM clock pin whose fclk arrival at SS is off the registers'
# mean by more than half a step gets a buffer of its own, whose input then
# climbs the tree a level at a time while the pin is late, and delay
# buffers in front of it while it is early. The partitions' pins are left
# as built: moving them up the tree lengthened their wires more than it
# saved in buffers, and the skew across levels is judged from their
# registers, by the flat timing check.
set register_mean [mean_clock_arrival fclk $slow_corner]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The midpoint of early and late fclk arrival at SS, as for a register's
# mean arrival; the pin's arrival property would mix in scan_clk, which
# the flow constraints also propagate through the test mux.
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "cts: cannot find the timing pin of [$iterm getName]"
  }
  estimate_parasitics -placement
  with_output_to_variable text {report_arrival -scene $::slow_corner -digits 3 $pin}
  if {![regexp {\(fclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising fclk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc place_between {inst first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

proc balance_macro_clock {iterm aim} {
  set tolerance [expr {$::clock_balance_step / 2.0}]
  set name      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set before    [pin_arrival $iterm]
  if {abs($before - $aim) <= $tolerance} {
    puts [format "cts: %s at %.1f ps, aim %.1f ps, left as built" $name $before $aim]
    return
  }
  insert_buffer -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -buffer_cell $::clock_macro_buffer -buffer_name macro_clock -net_name macro_clock
  set own_buffer [[net_driver [$iterm getNet]] getInst]
  set input      [$own_buffer findITerm A]
  set climbs     0
  set delays     0
  while {$climbs + $delays < 8} {
    set arrival [pin_arrival $iterm]
    if {$arrival > $aim + $tolerance} {
      set parent [net_driver [$input getNet]]
      if {$parent eq {} || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$parent getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      place_between $own_buffer [$parent getInst] [$iterm getInst]
      incr climbs
    } elseif {$arrival < $aim - $tolerance} {
      insert_buffer -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -buffer_cell $::clock_delay_buffer -buffer_name macro_clock_delay -net_name macro_clock_delay
      incr delays
    } else {
      break
    }
  }
  puts [format "cts: %s from %.1f to %.1f ps, aim %.1f ps, %d levels up, %d delay buffers" \
          $name $before [pin_arrival $iterm] $aim $climbs $delays]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    balance_macro_clock [$inst findITerm clk] $register_mean
  }
}
source [file join $partition_views bdc_channel_${slow_corner}_insertion.tcl]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bdc_channel"} {
    set pin_time [pin_arrival [$inst findITerm fclk]]
    puts [format "cts: %s/fclk at %.1f ps, its registers near %.1f ps, the top's mean %.1f ps" \
            [$inst getName] $pin_time [expr {$pin_time + $partition_insertion($slow_corner,fclk)}] $register_mean]
  }
}

# ---------------------------------------------------------------- port budgets
# Port delays count from the mean clock arrival at the port registers once
# the tree stands, so the constraints are read again.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
flow_report_clocks $report_dir 4_cts_built $corners

# ---------------------------------------------------------------- repair
flow_hook repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose
flow_check_supplies {VDD VSS}

# ---------------------------------------------------------------- results
estimate_parasitics -placement
flow_report_design $report_dir 4_cts
flow_report_clocks $report_dir 4_cts $corners
flow_report_timing $report_dir 4_cts $slow_corner
flow_report_hold   $report_dir 4_cts $fast_corner
flow_save $build_dir 4_cts
