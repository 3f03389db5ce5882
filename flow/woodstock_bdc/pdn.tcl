# ============================================================================
# pdn.tcl
# Top supply mesh on M8 and M9, bumps, via stacks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
flow_load $build_dir 2_floorplan
read_sdc $::env(TOP_SDC)

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard cells
# Rails on M1 and M2, M5 straps that lift them, and the mesh of M8 (across)
# and M9 (along the bumps' columns) over the whole die. M6 and M7 carry only
# the via stacks, so that signals keep them.
# The stacks from the M5 straps to the M8 mesh cross M6 and M7. With the
# default via arrays their V6 cuts stood 34 nm apart (the rules ask 45 nm)
# and their M6 plates ran the M8 strap's 1.6 um across, over the 640 nm
# that M6 may be wide across its direction: 50,534 and 798 violations at
# sign-off. Cuts at 80 nm and at most six rows keep both within the rules.
set stack_options {-cut_pitch {0.080 0.080} -max_rows 6}

# The rows under the partitions hold the DFI port buffers. Their M5 straps
# stop 1 um short of the partitions (the halo), so that the router can
# reach each partition pin on the south edge from below, and the first M8
# strap lies over these rows, so that the straps there reach the mesh.
set partition_halo {0 1.0 0 0}
set m8_offset      0.000

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch  4.320 -offset 1.080
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.800 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 12.500 -offset 12.500
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_options
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- SRAMs
# The SRAM supply pins are M4 stripes across the macro. M5 straps over it
# join them and carry them to the M8 mesh; they start 1.08 um from the edge
# so that the signal pins on the other side stay free.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0.540 0.540 0.540 0.540}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 2.160 -offset 1.080
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} {*}$stack_options

# ---------------------------------------------------------------- partitions
# Each partition brings its supply as M5 straps; the M8 mesh lands on them
# with a via stack wherever the two cross.
define_pdn_grid -name partition -macro -cells bdc_channel -voltage_domains CORE \
  -grid_over_pg_pins -halo $partition_halo
add_pdn_connect -grid partition -layers {M5 M8} {*}$stack_options

pdngen

# ---------------------------------------------------------------- bump sites
# Bumps stand on a 50 um pitch for each rail, each VSS bump centred between
# four VDD bumps, with 16 um pads: VDD at (25 + 50i, y0 + 50j) um and VSS at
# (50 + 50i, y0 + 25 + 50j) um, as far as a whole pad fits on the die. The
# rows are centred on the die's height, so that no rail's last row ends
# over 40 um from an edge (three rows a rail on the 155 um die): on a
# 205 um die with rows from 25 um (VDD) and
# 50 um (VSS), VSS had three, the last 53 um below the north edge, and its
# drop there was 3.7% at sign-off. Every M9
# strap of the bump's rail under its pad is fed at three points, written as
# the supply sources of the sign-off configuration.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_x      [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y      [expr {[[$block getDieArea] yMax] / double($dbu)}]
set bump_pitch 50.0
set pad_half   8.0
set points     [dict create VDD {} VSS {}]

set rows       [expr {int(floor(($die_y - 2 * $pad_half) / ($bump_pitch / 2))) + 1}]
set row_first  [expr {($die_y - ($rows - 1) * $bump_pitch / 2) / 2}]
set first_y    [dict create VDD $row_first VSS [expr {$row_first + $bump_pitch / 2}]]
foreach {net first} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  for {set y [dict get $first_y $net]} {$y + $pad_half < $die_y} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first} {$x + $pad_half < $die_x} {set x [expr {$x + $bump_pitch}]} {
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) > $pad_half} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
}

set sources [open [file join $build_dir supply_sources.toml] w]
puts $sources "# woodstock_bdc.supply.toml: bump feed points on the M9 straps, in um"
puts $sources "# (written by flow/woodstock_bdc/pdn.tcl)"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $sources

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file [file join $report_dir 3_pdn_${net}.rpt]
}

flow_save $build_dir 3_pdn
