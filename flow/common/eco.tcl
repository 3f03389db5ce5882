# ============================================================================
# eco.tcl
# Timing ECO on a routed database: procedures shared by both levels
# ============================================================================

# An ECO round repairs the endpoints that still miss on the extracted wires
# of the routed database, legalizes only the cells it added or resized,
# removes the wires of every net whose pins changed or moved, and routes
# those nets again; every other wire stays as routed.

# ---------------------------------------------------------------- snapshot
# Each instance's master and place, and each net's pins, before the edits
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create insts $insts nets $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Instances that are new, or whose master, place or orientation changed
proc eco_changed_insts {before} {
  set insts   [dict get $before insts]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $insts $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
        || [$inst getOrient] ne $orient} {
      lappend changed $inst
    }
  }
  return $changed
}

# ---------------------------------------------------------------- legalization
# Cells that the repair left as they were are locked while the detailed
# placer legalizes the rest, so that only new and resized cells move.
proc eco_legalize {before} {
  set changed [dict create]
  foreach inst [eco_changed_insts $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size $changed] cells legalized, [llength $locked] held in place"
}

# ---------------------------------------------------------------- wires
# Nets whose pins changed, or that reach a cell that moved or changed size,
# lose their wires; the router then routes them again.
proc eco_release_nets {before} {
  set nets    [dict get $before nets]
  set release [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set release $name $net
    }
  }
  foreach inst [eco_changed_insts $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set release [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $release {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: [dict size $release] nets to route again, $cleared of them had wires"
  return [dict size $release]
}

# ---------------------------------------------------------------- slack
proc eco_slacks {slow fast} {
  return [list [sta::worst_slack -max -corner $slow] [sta::worst_slack -min -corner $fast]]
}

# ---------------------------------------------------------------- hold buffers on setup paths
# Hold buffers that an earlier repair put on a path which now misses setup
# may have become needless, for instance when they were inserted against
# estimated wires. On each endpoint that misses setup at SLOW, the buffers
# named PREFIX* that lie on both its worst setup path and its worst hold
# path at FAST are removed, nearest the endpoint first, as long as the delay
# they add on the hold path stays within the hold slack less MARGIN. The
# names go to remove_buffers as a list that is never empty. The endpoints
# are listed first and each one's paths are found again after the removals
# before it: a path found earlier may run through a buffer removed since.
proc eco_hold_buffers_on_setup_paths {slow fast prefix margin} {
  set removed {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner $slow -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay max -corner $slow -to $endpoint] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
      continue
    }
    set on_setup {}
    foreach point [get_property $path points] {
      lappend on_setup [get_full_name [get_property $point pin]]
    }
    set hold_path [lindex [find_timing_paths -path_delay min -corner $fast -to $endpoint] 0]
    if {$hold_path eq ""} {
      continue
    }
    set room [expr {[get_property $hold_path slack] - $margin}]
    set steps {}
    set last_arrival ""
    foreach point [get_property $hold_path points] {
      set pin     [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$last_arrival ne "" && $pin in $on_setup} {
        set cell [file dirname $pin]
        if {[string match ${prefix}* [file tail $cell]] && [file tail $pin] eq "Y"} {
          lappend steps [list $cell [expr {$arrival - $last_input_arrival}]]
        }
      }
      if {[file tail $pin] eq "A"} {
        set last_input_arrival $arrival
      }
      set last_arrival $arrival
    }
    set names {}
    foreach step [lreverse $steps] {
      lassign $step cell delay
      if {$cell in $removed || $delay >= $room} {
        continue
      }
      lappend names $cell
      set room [expr {$room - $delay}]
    }
    if {[llength $names] > 0} {
      remove_buffers {*}$names
      lappend removed {*}$names
    }
  }
  puts "eco: [llength $removed] hold buffers removed from paths that miss setup"
  return $removed
}
