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

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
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
# Width: four partitions in a row with channels of about 2.2 um (a whole number of
# sites and of M3 and M5 tracks). Height: the partition height plus a strip
# of core for the top. The strip that the planned 52% utilization gives
# (about 52 um for the top's standard cells, scan flops included, and its
# SRAMs) is printed, but the outline is built with a strip of 86 um. The
# 52% outline (a strip of about 50 um) routes globally but misses setup on
# partition 0's return paths (outline trial record); a strip of 75 um gives
# a die of 180.36 um, whose bump rows (50 um a rail, centred on the die's
# height) leave one rail three rows and 40 um from the edges, and VSS then
# dropped 3.15% (strip trial record). A strip of 86 um gives a die of
# 191.43 um, which holds four bump rows of each rail. The strip, the share of its free height south of the SRAMs, the gap between
# the banks, the band kept free above the partitions and the span of the L2
# pins may be set from the environment (TOP_STRIP, TOP_SOUTH_SHARE,
# TOP_BANK_GAP, TOP_PIN_BAND, TOP_L2_SPAN) for trials of the floorplan.
lassign [master_size bdc_channel]    partition_width partition_height
lassign [master_size fakeram_256x64] sram_width sram_height

set channel         2.160
set core_margin     1.080
set core_south      0.540
set partition_y     2.700
set top_util        0.52
set top_strip       86.0
set sram_clearance  2.160
set row_height      0.270
set site_width      0.054

# Each partition stands at a multiple of the least common multiple of the M3
# and M5 pitches (0.144 um), the least place after a 2.16 um channel, so
# that all its pins lie on the top's tracks; the channels come out 2.196 um.
set tech      [[ord::get_db] getTech]
set m3_pitch  [[$tech findLayer M3] getPitch]
set m5_pitch  [[$tech findLayer M5] getPitch]
set pin_grid  [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch] / double($dbu)}]
set partition_x {0.0}
for {set index 1} {$index < 4} {incr index} {
  set x [expr {[lindex $partition_x end] + $partition_width + $channel}]
  lappend partition_x [expr {ceil($x / $pin_grid - 1e-6) * $pin_grid}]
}
set die_width [expr {[lindex $partition_x end] + $partition_width}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]

set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set sram_area     [expr {8 * $sram_width * $sram_height}]
set top_area      [expr {($std_area + $sram_area) / $top_util}]
set channels      [expr {$die_width - 4 * $partition_width}]
set planned_strip [expr {($top_area - $channels * $partition_height) / $die_width}]
set strip         $top_strip
if {[info exists ::env(TOP_STRIP)]} {
  set strip $::env(TOP_STRIP)
}
set strip_min [expr {$sram_clearance + $sram_height}]
if {$strip < $strip_min} {
  set strip $strip_min
}
set partition_top [expr {$partition_y + $partition_height}]
set die_height [expr {ceil(($partition_top + $strip + $core_margin) / $row_height - 1e-6) * $row_height}]
set built_strip [expr {$die_height - $core_margin - $partition_top}]
set start_util  [expr {($std_area + $sram_area) / ($die_width * ($built_strip + $partition_y - $core_south) + $channels * $partition_height)}]
puts [format "floorplan: standard cells %.0f um2, SRAMs %.0f um2, strip %.2f um (%.2f um at %.0f%%), die %.3f x %.3f um, top utilization %.1f%%" \
  $std_area $sram_area $built_strip $planned_strip [expr {100 * $top_util}] $die_width $die_height [expr {100 * $start_util}]]

# The core reaches the west and east edges, where the partitions stand; a
# margin on the north edge keeps cells clear of the L2 pins. On the south
# edge the core starts two rows (0.54 um, 15 M2 tracks, so the rows keep
# their parity against the tracks) above the die edge: with rows on the
# edge, the bottom row's rails, its cells' own shapes and the straps' vias
# reached up to 23 nm past the die in the GDS.
initialize_floorplan \
  -site      $kit::site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_south $die_width [expr {$die_height - $core_margin}]]
source [file join $kit::platform openRoad make_tracks.tcl]

# ---------------------------------------------------------------- partitions
# Partition 0 at the west, all four upright (R0), their south edges 2.70 um
# above the die edge. The band below them holds a buffer for each DFI port
# (four rows of cells above the 0.54 um south margin, and the 1.08 um that
# rows keep from a macro): the
# sign-off puts a buffer between every port that switches and what it
# meets, and a port drawn straight over a partition pin also had no wire,
# hence no parasitics. A mirrored copy cannot have both its M3 and its M5 pins on the
# top's tracks (the two pitches leave no common place for it), and the
# router then finds no access to the pins of the layer left off its tracks.
# The return FIFOs therefore sit in the east half of every partition.
for {set index 0} {$index < 4} {incr index} {
  set inst [dict get $partition_by_index $index]
  place_macro -macro_name [$inst getName] -location [list [lindex $partition_x $index] $partition_y] \
    -orientation R0 -exact
}

# The partitions' M5 pins on their north and south edges are 84 nm tall,
# and the router reaches them with a via from M6 on an M6 track. With the
# partitions on the die edge, the kit's M6 tracks (offset 16 nm, pitch 64
# nm) put the via's M5 plate 7 nm outside each north pin, into the
# partition's obstruction: 684 shorts and spacing violations, one at each
# pin reached that way. The M6 tracks take the offset at the middle of
# those that put a track through the middle 30 nm of every such pin
# (checked below; TOP_M6_TRACK_OFFSET sets one for a trial, and 48 nm
# fails the check).
set via56 [$tech findVia VIA56]
set plate_half 0
foreach box [$via56 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M5"} {
    set plate_half [expr {max($plate_half, ([$box yMax] - [$box yMin]) / 2)}]
  }
}
if {$plate_half == 0} {
  error "floorplan: the via VIA56 has no M5 plate"
}
proc edge_m5_windows {} {
  set windows {}
  foreach inst $::partitions {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set pin [$iterm getBBox]
      if {[$pin yMax] != [$box yMax] && [$pin yMin] != [$box yMin]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M5"} {
            lappend windows [list [expr {[$pin yMin] + $::plate_half}] [expr {[$pin yMax] - $::plate_half}]]
          }
        }
      }
    }
  }
  return $windows
}
set m6_step     [um 0.064]
set m6_windows  [lsort -unique [edge_m5_windows]]
set m6_feasible {}
for {set offset 0} {$offset < $m6_step} {incr offset} {
  set fits 1
  foreach window $m6_windows {
    lassign $window low high
    set track [expr {$offset + (($low - $offset + $m6_step - 1) / $m6_step) * $m6_step}]
    if {$track > $high} {
      set fits 0
      break
    }
  }
  if {$fits} {
    lappend m6_feasible $offset
  }
}
if {[llength $m6_feasible] == 0} {
  error "floorplan: no M6 track offset puts a track through every partition edge pin on M5"
}
# The offsets that fit form runs on a circle of one pitch: take the middle
# of the longest run, counted across the wrap from the last offset to 0.
# (The middle of the sorted list lies off the run's centre when the run
# wraps, as it does with the partitions 2.70 um above the die edge: 50 nm
# against 52, and the router then left two end-of-line faults on M6 at a
# north pin.)
set run_start  -1
set run_length 0
foreach offset $m6_feasible {
  if {[lsearch -exact $m6_feasible [expr {($offset - 1 + $m6_step) % $m6_step}]] >= 0} {
    continue
  }
  set length 1
  while {[lsearch -exact $m6_feasible [expr {($offset + $length) % $m6_step}]] >= 0 && $length < $m6_step} {
    incr length
  }
  if {$length > $run_length} {
    set run_start  $offset
    set run_length $length
  }
}
if {$run_start < 0} {
  # Every offset fits: the run has no start.
  set run_start  0
  set run_length $m6_step
}
set m6_track_offset [expr {(($run_start + ($run_length - 1) / 2) % $m6_step) / double($dbu)}]
if {[info exists ::env(TOP_M6_TRACK_OFFSET)]} {
  set m6_track_offset $::env(TOP_M6_TRACK_OFFSET)
}
puts [format "floorplan: M6 track offset %.3f um, of %d that fit" $m6_track_offset [llength $m6_feasible]]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_track_offset -y_pitch 0.064

# Every partition pin on M3 and M5 must lie on a track of its layer.
foreach layer_name {M3 M5} {
  set grid  [$block findTrackGrid [$tech findLayer $layer_name]]
  set first [lindex [$grid getGridX] 0]
  set step  [expr {[lindex [$grid getGridX] 1] - $first}]
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          set centre [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
          if {($centre - $first) % $step != 0} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is off the $layer_name tracks"
          }
        }
      }
    }
  }
}

# Every partition pin on M5 at the north or south edge must hold a via
# from M6 on an M6 track, with the via's M5 plate inside the pin.
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set m6_y    [$m6_grid getGridY]
set m6_step [expr {[lindex $m6_y 1] - [lindex $m6_y 0]}]
set m6_first [lindex $m6_y 0]
set edge_pins 0
foreach inst $partitions {
  set top_edge    [[$inst getBBox] yMax]
  set bottom_edge [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set low  [expr {[[$iterm getBBox] yMin] + $plate_half}]
        set high [expr {[[$iterm getBBox] yMax] - $plate_half}]
        if {[[$iterm getBBox] yMax] != $top_edge && [[$iterm getBBox] yMin] != $bottom_edge} {
          continue
        }
        incr edge_pins
        set track [expr {$m6_first + (($low - $m6_first + $m6_step - 1) / $m6_step) * $m6_step}]
        if {$track > $high} {
          error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] holds no via from an M6 track"
        }
      }
    }
  }
}
puts "floorplan: $edge_pins M5 partition pins on the north and south edges, each with an M6 track through it"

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
set free_height [expr {$die_height - $core_margin - $sram_height - $partition_top}]
set sram_y      [expr {$partition_top + $south_share * $free_height}]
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

# ---------------------------------------------------------------- clock root
# The fclk test mux and the root gates (S2 to S5 datapath, request pipeline,
# bank write path, split engine) stand in the gap between the banks, under
# the fclk pin, so that each gate stops its whole subtree from the root and
# the tree builder balances the gated branches against the free ones from
# there. Left to the placer, the datapath gate sat 400 ps down the tree and
# the datapath registers came 200 ps after the others.
set root_cells  {u_reset.u_fclk_tmux.* u_datapath_gate.* u_request_root_gate.* u_write_root_gate.*
                 u_split_engine.u_root_gate.*}
set root_width  8.0
set root_height 5.4
set root_region [odb::dbRegion_create $block clock_root]
$root_region setRegionType INCLUSIVE
odb::dbBox_create $root_region \
  [um [expr {$centre - $root_width / 2}]] [um [expr {$die_height - $core_margin - $root_height}]] \
  [um [expr {$centre + $root_width / 2}]] [um [expr {$die_height - $core_margin}]]
set root_group [odb::dbGroup_create $root_region clock_root]
foreach inst [$block getInsts] {
  foreach pattern $root_cells {
    if {[string match $pattern [$inst getName]]} {
      $root_group addInst $inst
      break
    }
  }
}
if {[llength [$root_group getInsts]] == 0} {
  error "floorplan: no cell matches the clock root patterns $root_cells"
}
puts "floorplan: [llength [$root_group getInsts]] clock root cells held under the fclk pin"

# ---------------------------------------------------------------- keep-outs
# The channels between partitions are too narrow for rows.
proc hard_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]
}
for {set index 1} {$index < 4} {incr index} {
  set x [expr {[lindex $partition_x [expr {$index - 1}]] + $partition_width}]
  hard_blockage $x $partition_y [lindex $partition_x $index] $partition_top
}

# A band above the partitions is kept free of logic (a soft blockage, so
# that repair may still put buffers there), so that the wires to about 1,200
# pins on each partition's north edge, and the buses that run along the
# edges to them, find room on every layer.
set pin_band 17.280
if {[info exists ::env(TOP_PIN_BAND)]} {
  set pin_band $::env(TOP_PIN_BAND)
}
if {$pin_band > 0} {
  set band [hard_blockage 0 $partition_top $die_width [expr {$partition_top + $pin_band}]]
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
# A DFI port stands on the die edge below its partition pin, on the same
# layer and track; its buffer stands in the rows between them.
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
# L2 ports on the north edge over 390 um about its centre, fclk and f_rst_n
# at its centre; register and scan ports on the west edge of the strip; the
# channel clocks and their reset in the channel between partitions 1 and 2.
# Held over the banks alone (198 um), the L2 ports' wires crowd the ends of
# the SRAM row, where they turn down to the logic beside it.
set l2_ports    [get_ports {l2_*}]
set north_ports [get_ports {fclk f_rst_n}]
set west_ports  [get_ports {cfg_* scan_*}]
set south_ports [get_ports {mclk_hi mclk_lo m_rst_n}]
set l2_span     390.0
if {[info exists ::env(TOP_L2_SPAN)]} {
  set l2_span $::env(TOP_L2_SPAN)
}
set l2_begin    [expr {$centre - $l2_span / 2.0}]
set l2_end      [expr {$centre + $l2_span / 2.0}]
set south_begin [expr {[lindex $partition_x 1] + $partition_width}]
set south_end   [lindex $partition_x 2]

set_io_pin_constraint -pin_names $l2_ports \
  -region [format "top:%.3f-%.3f" $l2_begin $l2_end]
set_io_pin_constraint -pin_names $north_ports \
  -region [format "top:%.3f-%.3f" [expr {$centre - 2}] [expr {$centre + 2}]]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" $partition_top $die_height]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" $south_begin $south_end]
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
