# ============================================================================
# floorplan.tcl
# Top outline, partitions, SRAM banks, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- netlist
read_verilog $::env(TOP_NETLIST)
link_design $top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- scan swap
# Done first, so that the outline counts the scan flops' area. The reset
# synchronizers stay plain and never join a chain.
source [file join $flow_root flow common scan.tcl]
scan_swap {u_reset.*} scan_en

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  return [list [expr {[$master getWidth] / double($::dbu)}] \
               [expr {[$master getHeight] / double($::dbu)}]]
}

# ---------------------------------------------------------------- macros by query
set partitions {}
set srams      {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    bdc_channel    { lappend partitions $inst }
    fakeram_256x64 { lappend srams $inst }
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 8} {
  error "floorplan: expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Partition n is u_chn. SRAM k of bank b is found from the first two numbers
# in its hierarchical name, bank first.
set partition_by_index [dict create]
foreach inst $partitions {
  if {![regexp {u_ch([0-3])$} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] is not u_ch0 to u_ch3"
  }
  dict set partition_by_index $index $inst
}
set sram_by_index [dict create]
foreach inst $srams {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] < 2} {
    error "floorplan: cannot tell bank and position of [$inst getName]"
  }
  dict set sram_by_index "[lindex $numbers 0] [lindex $numbers 1]" $inst
}

# ---------------------------------------------------------------- outline
# Width: four partitions in a row with 2.16 um channels (a whole number of
# sites and of M3 and M5 tracks). Height: the partition height plus a strip
# of core sized so that the top's standard cells (scan flops included) and
# SRAMs fill 52% of the core less the partition footprints, and never less
# than an upright SRAM with its clearance from the partitions. The strip,
# the share of its free height south of the SRAMs and the gap between the
# banks may be set from the environment (TOP_STRIP, TOP_SOUTH_SHARE,
# TOP_BANK_GAP) for trials of the floorplan.
lassign [master_size bdc_channel]    partition_width partition_height
lassign [master_size fakeram_256x64] sram_width sram_height

set channel         2.160
set core_margin     1.080
set top_util        0.52
set sram_clearance  2.160
set row_height      0.270
set site_width      0.054

set die_width [expr {4 * $partition_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]

set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set sram_area [expr {8 * $sram_width * $sram_height}]
set top_area  [expr {($std_area + $sram_area) / $top_util}]
set strip     [expr {($top_area - 3 * $channel * $partition_height) / $die_width}]
set strip_min [expr {$sram_clearance + $sram_height}]
if {[info exists ::env(TOP_STRIP)]} {
  set strip $::env(TOP_STRIP)
}
if {$strip < $strip_min} {
  set strip $strip_min
}
set die_height [expr {ceil(($partition_height + $strip + $core_margin) / $row_height - 1e-6) * $row_height}]
puts [format "floorplan: standard cells %.0f um2, SRAMs %.0f um2, strip %.2f um, die %.3f x %.3f um" \
  $std_area $sram_area [expr {$die_height - $core_margin - $partition_height}] $die_width $die_height]

# The core reaches the south, west and east edges, where the partitions
# stand; a margin on the north edge keeps cells clear of the L2 pins.
initialize_floorplan \
  -site      $kit::site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width [expr {$die_height - $core_margin}]]
source [file join $kit::platform openRoad make_tracks.tcl]

# ---------------------------------------------------------------- partitions
# Partition 0 at the west. Partitions 2 and 3 are mirrored (MY), so that all
# four return FIFOs (in the east half of an unmirrored partition) face the
# bank write arbiter in the middle. Their south edges lie on the die edge.
#
# A mirrored copy puts the partition's M3 pins half a track off the top's M3
# tracks, where the router finds no access to them. Each partition is moved
# the least distance that brings its M3 pins back onto a track; its M5 pins
# are reached from M4 and M6 on or off their track.
proc on_track_shift {inst layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set first [lindex [$grid getGridX] 0]
  set step  [expr {[lindex [$grid getGridX] 1] - $first}]
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          set centre [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
          set offset [expr {($centre - $first) % $step}]
          return [expr {$offset > $step / 2 ? $step - $offset : -$offset}]
        }
      }
    }
  }
  return 0
}

set pitch_x [expr {$partition_width + $channel}]
for {set index 0} {$index < 4} {incr index} {
  set inst        [dict get $partition_by_index $index]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  set x           [expr {$index * $pitch_x}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
  set shift [on_track_shift $inst M3]
  if {$shift != 0} {
    set x [expr {$x + $shift / double($dbu)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
  }
}

# ---------------------------------------------------------------- SRAM banks
# Each bank is two mirrored pairs: the west SRAM of a pair is MY and the east
# one R0, so that both pin edges face a shared channel that holds the S3
# output and write data registers. The pairs stand back to back. Bank 0 lies
# west of the die centre and bank 1 east of it, with the bank write arbiter
# between them over the channel between partitions 1 and 2. The banks stand
# flush with the north edge of the core, and the band between them and the
# partitions is left to logic and wires, so no partition pin lies under an
# SRAM.
set pin_channel 10.800
set bank_gap    21.600
if {[info exists ::env(TOP_BANK_GAP)]} {
  set bank_gap $::env(TOP_BANK_GAP)
}
set pair_width  [expr {2 * $sram_width + $pin_channel}]
set bank_width  [expr {2 * $pair_width}]
set centre      [expr {$die_width / 2}]
set bank_x(0)   [expr {$centre - $bank_gap / 2 - $bank_width}]
set bank_x(1)   [expr {$centre + $bank_gap / 2}]
set south_share 1.0
if {[info exists ::env(TOP_SOUTH_SHARE)]} {
  set south_share $::env(TOP_SOUTH_SHARE)
}
set free_height [expr {$die_height - $core_margin - $sram_height - $partition_height}]
set sram_y      [expr {$partition_height + $south_share * $free_height}]
set sram_y      [expr {floor($sram_y / $row_height) * $row_height}]

foreach bank {0 1} {
  for {set k 0} {$k < 4} {incr k} {
    set x           [expr {$bank_x($bank) + ($k / 2) * $pair_width}]
    set orientation MY
    if {$k % 2 == 1} {
      set x           [expr {$x + $sram_width + $pin_channel}]
      set orientation R0
    }
    place_macro -macro_name [[dict get $sram_by_index "$bank $k"] getName] \
      -location [list $x $sram_y] -orientation $orientation
  }
}

foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- keep-outs
# The channels between partitions are too narrow for rows.
proc hard_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]
}
for {set index 1} {$index < 4} {incr index} {
  set x [expr {$index * $pitch_x - $channel}]
  hard_blockage $x 0 [expr {$x + $channel}] $partition_height
}

# A band above the partitions is kept free of logic (a soft blockage, so
# that repair may still put buffers there), so that the wires to about 1,200
# pins on each partition's north edge find room.
set pin_band 4.320
if {[info exists ::env(TOP_PIN_BAND)]} {
  set pin_band $::env(TOP_PIN_BAND)
}
if {$pin_band > 0} {
  set band [hard_blockage 0 $partition_height $die_width [expr {$partition_height + $pin_band}]]
  $band setSoft
}

# ---------------------------------------------------------------- rows and taps
# Rows stop 0.54 um beside and 1.08 um above and below every macro, which
# leaves room for the partition pins to escape. Row pieces narrower than 5 um
# get no taps and are dropped.
tapcell \
  -distance       25 \
  -tapcell_master $kit::tap_cell \
  -endcap_master  $kit::tap_cell \
  -halo_width_x   0.540 \
  -halo_width_y   1.080 \
  -row_min_width  5.0

# ---------------------------------------------------------------- DFI pins
# A DFI port is the partition's own pin carried to the die edge: the top's pin
# is drawn on the same layer and track, over the partition pin's shape.
foreach index {0 1 2 3} {
  set inst [dict get $partition_by_index $index]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match dfi_* $pin_name]} {
      continue
    }
    set port_name "dfi${index}_[string range $pin_name 4 end]"
    set box       [$iterm getBBox]
    set first     [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer     [[$first getTechLayer] getName]
    set x         [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width     [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    place_pin -pin_name $port_name -layer $layer \
      -location [list $x [expr {$height / 2}]] -pin_size [list $width $height]
  }
}

# ---------------------------------------------------------------- other pins
# L2 ports on the north edge over the two banks, fclk and f_rst_n at its
# centre; register and scan ports on the west edge of the strip; the channel
# clocks and their reset in the channel between partitions 1 and 2.
set l2_ports    [get_ports {l2_*}]
set north_ports [get_ports {fclk f_rst_n}]
set west_ports  [get_ports {cfg_* scan_*}]
set south_ports [get_ports {mclk_hi mclk_lo m_rst_n}]
set l2_begin    $bank_x(0)
set l2_end      [expr {$bank_x(1) + $bank_width}]
if {[info exists ::env(TOP_L2_SPAN)]} {
  set l2_begin [expr {$centre - $::env(TOP_L2_SPAN) / 2.0}]
  set l2_end   [expr {$centre + $::env(TOP_L2_SPAN) / 2.0}]
}
set south_begin [expr {2 * $pitch_x - $channel}]

set_io_pin_constraint -pin_names $l2_ports \
  -region [format "top:%.3f-%.3f" $l2_begin $l2_end]
set_io_pin_constraint -pin_names $north_ports \
  -region [format "top:%.3f-%.3f" [expr {$centre - 2}] [expr {$centre + 2}]]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" $partition_height $die_height]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" $south_begin [expr {$south_begin + $channel}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0

# ---------------------------------------------------------------- checks
# No partition pin may lie under an SRAM or its south halo.
foreach inst $srams {
  set box   [$inst getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_min [expr {[$box yMin] - [um $sram_clearance]}]
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] > $x_min && [$pin xMin] < $x_max && [$pin yMax] > $y_min} {
        error "floorplan: pin [$iterm getName] lies under [$inst getName]"
      }
    }
  }
}

flow_report_design $report_dir 2_floorplan
flow_save $build_dir 2_floorplan
