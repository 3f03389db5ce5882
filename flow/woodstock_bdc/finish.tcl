# ============================================================================
# finish.tcl
# Top fill, final database, netlist and parasitics
# ============================================================================

set ::env(TOP_CORNERS) "SS FF"
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_eco
flow_hook design
top_read_constraints $::env(TOP_SDC)

# ---------------------------------------------------------------- row check
# The top's rows are cut around the partitions, the SRAMs and the channels,
# so several rows share a height: each row counts the cells within its own
# span.
proc top_check_rows_filled {} {
  set block [ord::get_db_block]
  set by_height [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_height [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps 0
  set rows 0
  foreach row [$block getRows] {
    incr rows
    set box  [$row getBBox]
    set used 0
    if {[dict exists $by_height [$box yMin]]} {
      foreach span [dict get $by_height [$box yMin]] {
        lassign $span low high
        if {$low >= [$box xMin] && $high <= [$box xMax]} {
          incr used [expr {$high - $low}]
        }
      }
    }
    if {$used != [$box xMax] - [$box xMin]} {
      incr gaps
    }
  }
  if {$gaps > 0} {
    error "finish: $gaps of $rows rows are not filled from end to end"
  }
  puts "finish: all $rows rows are filled"
}

# ---------------------------------------------------------------- fill
# Decap cells are left out after routing, because their metal can break
# spacing to the wires. The supply rules are given again, since a database
# read back from its DEF does not carry them.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
flow_check_supplies {VDD VSS}
top_check_rows_filled

# ---------------------------------------------------------------- row heights
# The rows stop below and above the partitions, so the heights they cover
# jump from the DFI port rows to the strip. OpenROAD's check_placement (the
# sign-off's placement check) sizes its grid by the number of row heights
# and indexes it by height, and stops with a range error on such a layout.
# A row one site wide at each missing height, in the channel between
# partitions 0 and 1 (a hard blockage, so that no cell can stand there),
# gives the grid every height. The rows are added after fill and hold no
# cell; nothing else in the layout changes.
proc top_add_channel_rows {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set site   ""
  set height 0
  set heights [dict create]
  foreach row [$block getRows] {
    set site   [$row getSite]
    set height [$site getHeight]
    dict set heights [[$row getBBox] yMin] 1
  }
  if {$site eq ""} {
    error "finish: the layout has no rows"
  }
  set left  [$block findInst u_ch0]
  set right [$block findInst u_ch1]
  if {$left eq "NULL" || $right eq "NULL"} {
    error "finish: partitions u_ch0 and u_ch1 not found"
  }
  set low  [[$left getBBox] xMax]
  set high [[$right getBBox] xMin]
  set width [$site getWidth]
  set x [expr {(($low + $high) / 2 / $width) * $width}]
  if {$x < $low || $x + $width > $high} {
    error "finish: no site fits in the channel between u_ch0 and u_ch1"
  }
  set added 0
  set index [llength [$block getRows]]
  for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $height} {
    if {[dict exists $heights $y]} {
      continue
    }
    set orient [expr {(($y - [$core yMin]) / $height) % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block CHANNEL_ROW_$index $site $x $y $orient HORIZONTAL 1 $width
    incr index
    incr added
  }
  puts "finish: $added channel rows of one site added at the heights without a row"
}
top_add_channel_rows

# ---------------------------------------------------------------- final database
# Saved before extraction, which drops the router's patches
flow_report_design $report_dir 6_final
flow_save $build_dir 6_final
write_verilog -remove_cells [concat [list $kit::tap_cell] $fill_cells] [file join $build_dir 6_final.v]

# ---------------------------------------------------------------- parasitics
# The extractor refuses a layout with shorts. The stage then ends without a
# SPEF, so that the GDS can still be made and every check read it, while
# the final timing reports fail for the missing parasitics.
file delete -force [file join $build_dir 6_final.spef]
if {[catch {extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]} message]} {
  puts "finish: no parasitics: $message"
} else {
  write_spef [file join $build_dir 6_final.spef]
}
