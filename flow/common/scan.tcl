# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching on the database
# ============================================================================

# ---------------------------------------------------------------- swap
# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold. The names stay, so registers still pair with the netlist. SI
# loops back to the flop's own QN until the chains are stitched.
proc scan_swap {exclude_patterns scan_enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [scan_port_net $scan_enable_port]
  set swapped 0
  set kept    0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive threshold]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
        break
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${threshold}"]
    if {$twin eq "NULL"} {
      error "scan_swap: $master_name has no scan twin"
    }

    # Nets of the plain flop
    set clock_net  [[$inst findITerm CLK] getNet]
    set data_net   [[$inst findITerm D] getNet]
    set output_net [scan_output_net $inst]

    # Replace under the same name
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D]   connect $data_net
    [$scan_inst findITerm QN]  connect $output_net
    [$scan_inst findITerm SE]  connect $enable_net
    [$scan_inst findITerm SI]  connect $output_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped, $kept left plain by exclusion"
  return $swapped
}

# ---------------------------------------------------------------- output net
# A kept register that nothing reads has no QN net; the chain needs one.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- scan flops
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ---------------------------------------------------------------- clocks of a flop
proc scan_flop_clocks {inst} {
  set names {}
  foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
    lappend names [get_full_name $clock]
  }
  return $names
}

# ---------------------------------------------------------------- location order
# Rows of flops are taken in bands from north to south, alternately west to
# east and east to west, so that each chain is a compact strip.
proc scan_order {flops band_height} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set key [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# ---------------------------------------------------------------- connections
proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set term  [$block findBTerm $port_name]
  if {$term eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $term connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set term  [$block findBTerm $port_name]
  set old   [$term getNet]
  $term disconnect
  $term connect $net

  # The tie cell that held the port low goes when nothing else reads it.
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# ---------------------------------------------------------------- chain end
# The nearest flop that is no synchronizer's first stage moves to the end.
proc scan_end_clear {members avoid_last} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $avoid_last [[lindex $members $index] getName]]} {
      set last [lindex $members $index]
      return [concat [lreplace $members $index $index] [list $last]]
    }
  }
  error "scan_stitch: every flop of a chain matches $avoid_last"
}

# ---------------------------------------------------------------- stitch
# chains: a list of {clock_pattern first_chain chain_count}. A flop joins the
# first entry whose pattern matches one of its clocks. The chain never ends
# on a flop whose name matches avoid_last (a synchronizer's first stage).
proc scan_stitch {chains in_port out_port max_length band_height avoid_last record} {
  set groups [dict create]
  foreach flop [scan_flops] {
    set clocks [scan_flop_clocks $flop]
    set found  -1
    foreach spec $chains {
      lassign $spec pattern first count
      foreach clock $clocks {
        if {[string match $pattern $clock]} {
          set found $first
          break
        }
      }
      if {$found >= 0} {
        break
      }
    }
    if {$found < 0} {
      error "scan_stitch: [$flop getName] has clocks {$clocks}, which no chain takes"
    }
    dict lappend groups $found $flop
  }

  set channel [open $record w]
  foreach spec $chains {
    lassign $spec pattern first count
    if {![dict exists $groups $first]} {
      error "scan_stitch: no scan flop is clocked by $pattern"
    }
    set ordered [scan_order [dict get $groups $first] $band_height]
    set total   [llength $ordered]
    set length  [expr {($total + $count - 1) / $count}]
    # Over-long chains are still stitched, so that the layout can go on; the
    # floorplan check holds them to the limit and fails.
    if {$length > $max_length} {
      puts "scan: $pattern needs chains of $length flops, over the limit of $max_length"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
      set index   [expr {$first + $chain}]
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set members [scan_end_clear $members $avoid_last]

      set net [scan_port_net "${in_port}\[$index\]"]
      foreach flop $members {
        scan_connect [$flop findITerm SI] $net
        set net [scan_output_net $flop]
        puts $channel "$index [$flop getName]"
      }
      scan_drive_port "${out_port}\[$index\]" $net
      puts "scan: chain $index ($pattern) holds [llength $members] flops"
    }
  }
  close $channel
}
