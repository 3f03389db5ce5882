# ============================================================================
# floorplan.tcl
# Outline, rows, pins, taps, power grid and scan swap
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- netlist
read_verilog [file join $build_dir 1_synth.v]
link_design $level
read_sdc $flow_sdc

# ---------------------------------------------------------------- outline
# Core from the synthesis of the revised RTL: 4,872 um2 of cells grow to
# 5,739 um2 once every flop is its scan twin and the taps stand, and
# 5,739 / 0.58 gives 9,895 um2, a square of 1,842 sites (0.054 um) by 368
# rows (0.270 um). The margin of 1.08 um all round keeps cells and straps
# clear of the pins at the die edge.
set core_width  99.468
set core_height 99.360
set core_margin 1.080
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -site       $kit::site \
  -die_area   [list 0 0 $die_width $die_height] \
  -core_area  [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $kit::platform openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- taps
tapcell \
  -distance       25 \
  -tapcell_master $kit::tap_cell \
  -endcap_master  $kit::tap_cell

# ---------------------------------------------------------------- pins
# DFI write side (scheduler commands, write data and mask) on the west half
# of the south edge, DFI read side on the east half. Every other port faces
# the top on the north edge: the clocks in the middle beside the clock mux,
# the command bus on the west part over the command FIFO, the return bus and
# the rest on the east part over the return FIFO. At the top the return
# pins of partition 1 then lie beside the bank write arbiter at the die
# centre, and the command bus passes over every partition in any case.
set middle        [expr {$die_width / 2}]
set clock_span    4.0
set command_end   62.0
set return_begin  [expr {$middle + $clock_span}]
set dfi_write     [get_ports {dfi_cmd_* dfi_wrdata*}]
set dfi_read      [get_ports {dfi_rddata*}]
set clock_ports   [get_ports {fclk mclk_hi mclk_lo scan_clk}]
set command_ports [get_ports {cmd_*}]
set top_ports     {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match dfi_* $name] && ![string match cmd_* $name]
      && [lsearch -exact {fclk mclk_hi mclk_lo scan_clk} $name] < 0} {
    lappend top_ports $port
  }
}
set_io_pin_constraint -pin_names $dfi_write -region [format "bottom:0-%.3f" $middle]
set_io_pin_constraint -pin_names $dfi_read  -region [format "bottom:%.3f-%.3f" $middle $die_width]
set_io_pin_constraint -pin_names $clock_ports \
  -region [format "top:%.3f-%.3f" [expr {$middle - $clock_span}] [expr {$middle + $clock_span}]]
set_io_pin_constraint -pin_names $command_ports -region [format "top:0-%.3f" $command_end]
set_io_pin_constraint -pin_names $top_ports -region [format "top:%.3f-%.3f" $return_begin $die_width]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layers_ver -corner_avoidance 2.0

# ---------------------------------------------------------------- keep-outs
# Global placement keeps out of a band under the north pins, so that about
# 1,200 pins can escape to the logic below them. The blockage is soft, since
# the taps and endcaps already stand in it; DEF allows no partial density
# beside that.
set pin_band 3.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band [odb::dbBlockage_create $block \
  [expr {round($core_margin * $dbu)}] \
  [expr {round(($core_margin + $core_height - $pin_band) * $dbu)}] \
  [expr {round(($core_margin + $core_width) * $dbu)}] \
  [expr {round(($core_margin + $core_height) * $dbu)}]]
$band setSoft

# ---------------------------------------------------------------- clock mux
# The clock mux and its test muxes are held in a small region at the middle
# of the north edge, beside the clock pins, so that the channel clock tree
# starts from the centre of the partition.
set mux_width  8.0
set mux_height 5.4
set mux_region [odb::dbRegion_create $block clock_mux]
$mux_region setRegionType INCLUSIVE
odb::dbBox_create $mux_region \
  [expr {round(($middle - $mux_width / 2) * $dbu)}] \
  [expr {round(($core_margin + $core_height - $mux_height) * $dbu)}] \
  [expr {round(($middle + $mux_width / 2) * $dbu)}] \
  [expr {round(($core_margin + $core_height) * $dbu)}]
set mux_group [odb::dbGroup_create $mux_region clock_mux]
foreach inst [$block getInsts] {
  foreach pattern $clock_mux_cells {
    if {[string match $pattern [$inst getName]]} {
      $mux_group addInst $inst
      break
    }
  }
}
if {[llength [$mux_group getInsts]] == 0} {
  error "floorplan: no cell matches the clock mux patterns $clock_mux_cells"
}
puts "floorplan: [llength [$mux_group getInsts]] clock mux cells held at the north centre"

# ---------------------------------------------------------------- power grid
source [file join [file dirname [info script]] pdn.tcl]

# ---------------------------------------------------------------- scan swap
source [file join $flow_root flow common scan.tcl]
scan_swap $scan_exclude scan_en
flow_check_supplies {VDD VSS}

flow_report_design $report_dir 2_floorplan
flow_save $build_dir 2_floorplan
