# ============================================================================
# datapath.tcl
# Columns of the top's strip, placed from the data flow
# ============================================================================

# Sourced by floorplan.tcl once the partitions stand, ahead of the SRAM
# banks, whose places it sets. The strip holds, west to east:
#
#   bank 0     at the west edge
#   request    the directory, the S0 address and control registers, the S1
#              lookup, the command reservation, the split engine, the
#              register port and the event counters, under the L2 request
#              pins. The S1 stage (tag compare, match, decision and
#              reservation) is the top's longest, and stays in one block.
#   pipeline   the S0 to S2 write data and byte mask, the base file, the
#              S3 to S5 decode registers and adders, the command register
#              and the bank write arbiter, under the L2 write data and
#              response pins and over the die centre. Both banks' slots meet here: it reads
#              them for the decode adders and the command record, and writes
#              them from the return buses. The command bus and the four
#              return buses leave its south edge over the partition row.
#   bank 1     at the east edge
#
# Over an SRAM only M6 runs across, so no column lies between a bank and
# the pipeline but the request column: bank 0's slots, about 540 wires,
# cross it on all the horizontal layers. What the request column sends the
# pipeline (the S1 result, about 100 wires) and takes from it (the records
# that update the directory and the base file, about 110) stays beside it.
# The base file stands beside the request column, in the pipeline: its
# 1,024 registers and two 32-way read muxes fill a block of their own,
# and with them in the request column the strip there overflowed twice as
# much. The request column is as wide as its cells need at one density,
# and the pipeline takes what is left. A group holds its registers, found
# by name, and the gates between them (below).

# ---------------------------------------------------------------- groups
# Each group: name, column, a pattern on register names (groups are tried
# in order, and a register falls to the first that names it). The database
# keeps the backslash before a bracket that is not a bus index.
set datapath_groups {
  pipeline  pipeline  {^u_(l2_port\.(s0_wdata|s0_wmask|u_wdata|l2_rsp|u_response)|lookup\.(s1_wdata|s1_wmask|u_wdata)|command_path|decode|arbiter|base_file)}
}
lappend datapath_groups request request {^u_(l2_port|lookup|directory|reserve|split_engine|regs|counters)\.}
set datapath_density 0.60
if {[info exists ::env(TOP_REGION_DENSITY)]} {
  set datapath_density $::env(TOP_REGION_DENSITY)
}
# The banks stand a little off the die edges, so that the register and
# scan pins there, on M4 and M6, can turn up to M6 before they reach an
# SRAM, which blocks M1 to M4; rows narrower than 5 um are not made.
set bank_end 4.320
if {[info exists ::env(TOP_BANK_END)]} {
  set bank_end $::env(TOP_BANK_END)
}

proc datapath_is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc datapath_cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ---------------------------------------------------------------- registers by name
set group_of  [dict create]
set members   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {group column pattern} $datapath_groups {
    if {[regexp $pattern $name]} {
      dict set group_of $name $group
      dict lappend members $group $inst
      break
    }
  }
}
foreach {group column pattern} $datapath_groups {
  if {![dict exists $members $group]} {
    error "datapath: no cell matches the pattern of group $group"
  }
}

# ---------------------------------------------------------------- gates by fan-in
# Walk back from each group's register inputs through gates to the next
# register, macro or port. A gate that feeds one group alone joins it; the
# others join by their neighbours below.
set claims [dict create]
foreach {group column pattern} $datapath_groups {
  set front {}
  foreach inst [dict get $members $group] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set name   [$driver getName]
        if {[datapath_is_stop $driver] || [dict exists $group_of $name] || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        dict lappend claims $name $group
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
}
set registers $group_of
dict for {name groups} $claims {
  if {[llength $groups] == 1} {
    dict set group_of $name [lindex $groups 0]
  }
}

# ---------------------------------------------------------------- gates by their neighbours
# A gate that feeds several groups, or none, joins the group of most of the
# cells that it shares nets with (nets of at most 32 pins), in rounds until
# no more join. Then every gate, whatever its first group, moves to the
# group of most of its neighbours where they outvote its own, in rounds,
# which moves the cut between the columns to where fewer wires cross it:
# by fan-in alone, the directory's 32-way tag read mux went to the pipeline
# with the command path that reads it, and 960 tag registers' outputs
# crossed into it. Registers stay in the group that their names give.
proc datapath_votes {inst group_of} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other ne $iterm && [dict exists $group_of $other_name]} {
        dict incr votes [dict get $group_of $other_name]
      }
    }
  }
  return $votes
}

set gates {}
foreach inst [$block getInsts] {
  if {![dict exists $registers [$inst getName]] && ![datapath_is_stop $inst] && ![$inst isFixed]
      && ![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set adopted 0
for {set round 0} {$round < 40} {incr round} {
  set changes {}
  foreach inst $gates {
    if {[dict exists $group_of [$inst getName]]} {
      continue
    }
    set votes [datapath_votes $inst $group_of]
    if {[dict size $votes] > 0} {
      lappend changes [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $changes] == 0} {
    break
  }
  dict for {name group} $changes {
    dict set group_of $name $group
    incr adopted
  }
}
set moved 0
for {set round 0} {$round < 12} {incr round} {
  set changes {}
  foreach inst $gates {
    set name [$inst getName]
    if {![dict exists $group_of $name]} {
      continue
    }
    set own   [dict get $group_of $name]
    set votes [datapath_votes $inst $group_of]
    set best  [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {$best ne "" && $best ne $own && [dict get $votes $best] > [expr {[dict exists $votes $own] ? [dict get $votes $own] : 0}]} {
      lappend changes $name $best
    }
  }
  if {[llength $changes] == 0} {
    break
  }
  dict for {name group} $changes {
    dict set group_of $name $group
  }
  incr moved [expr {[llength $changes] / 2}]
}
set members [dict create]
dict for {name group} $group_of {
  dict lappend members $group [$block findInst $name]
}
puts "datapath: $adopted gates joined by their neighbours, $moved moves to the group of their neighbours"

# ---------------------------------------------------------------- areas
set group_area [dict create]
foreach {group column pattern} $datapath_groups {
  set area 0.0
  foreach inst [dict get $members $group] {
    set area [expr {$area + [datapath_cell_area $inst]}]
  }
  dict set group_area $group $area
  puts [format "datapath: group %-9s %5d cells, %7.1f um2" $group [llength [dict get $members $group]] $area]
}

# ---------------------------------------------------------------- columns and banks
# The banks stand bank_end from the die edges; the request column follows
# bank 0, as wide as its cells need at the density on a whole number of
# sites, and the pipeline takes what lies between it and bank 1.
set halo        0.540
set region_low  [expr {$partition_top + max(1.080, $pin_band)}]
set region_high [expr {$die_height - $core_margin}]
set strip_rows  [expr {$region_high - $region_low}]
set pin_channel 10.800
set pair_width  [expr {2 * $sram_width + $pin_channel}]
set bank_width  [expr {2 * $pair_width}]
set centre      [expr {$die_width / 2}]

set bank_x(0)      $bank_end
set bank_x(1)      [expr {$die_width - $bank_end - $bank_width}]
set request_west   [expr {$bank_x(0) + $bank_width + $halo}]
set request_width  [expr {[dict get $group_area request] / $datapath_density / $strip_rows}]
set request_east   [expr {ceil(($request_west + $request_width) / $site_width) * $site_width}]

set column_box(request)  [list $request_west $region_low $request_east $region_high]
set column_box(pipeline) [list $request_east $region_low [expr {$bank_x(1) - $halo}] $region_high]

lassign $column_box(pipeline) pipeline_west - pipeline_east -
if {$centre < $pipeline_west || $centre > $pipeline_east} {
  error [format "datapath: the die centre (%.1f um) lies outside the pipeline column (%.1f to %.1f um)" \
    $centre $pipeline_west $pipeline_east]
}
foreach {group column pattern} $datapath_groups {
  lassign $column_box($column) x1 y1 x2 y2
  puts [format "datapath: %-9s x %6.1f to %6.1f um, y %6.1f to %6.1f um, %4.0f%% full" $column $x1 $x2 $y1 $y2 \
    [expr {100 * [dict get $group_area $group] / (($x2 - $x1) * ($y2 - $y1))}]]
}

# ---------------------------------------------------------------- regions
# Called once the clock root region stands. A column that holds that region
# leaves it out, as up to four boxes around it, and the clock root cells stay
# in their own group. Any cell still outside a
# group then joins that of its neighbours (top_adopt_cells), since the
# placer keeps every cell outside a group out of the regions.
proc datapath_boxes {box hole} {
  lassign $box  x1 y1 x2 y2
  lassign $hole h1 k1 h2 k2
  if {$h1 >= $x2 || $h2 <= $x1 || $k1 >= $y2 || $k2 <= $y1} {
    return [list $box]
  }
  set boxes {}
  if {$k1 > $y1} { lappend boxes [list $x1 $y1 $x2 $k1] }
  if {$k2 < $y2} { lappend boxes [list $x1 $k2 $x2 $y2] }
  set low  [expr {max($y1, $k1)}]
  set high [expr {min($y2, $k2)}]
  if {$h1 > $x1} { lappend boxes [list $x1 $low $h1 $high] }
  if {$h2 < $x2} { lappend boxes [list $h2 $low $x2 $high] }
  return $boxes
}

proc datapath_regions {hole} {
  global block datapath_groups column_box members
  foreach {group column pattern} $datapath_groups {
    set region [odb::dbRegion_create $block $group]
    $region setRegionType INCLUSIVE
    foreach box [datapath_boxes $column_box($column) $hole] {
      lassign $box x1 y1 x2 y2
      odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    }
    set db_group [odb::dbGroup_create $region $group]
    foreach inst [dict get $members $group] {
      if {[$inst getGroup] eq "NULL"} {
        $db_group addInst $inst
      }
    }
  }
  top_adopt_cells
}
