# ============================================================================
# place.tcl
# Top global placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow common scan.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 3_pdn
flow_hook design
read_sdc $::env(TOP_SDC)
source [file join $kit::platform setRC.tcl]

# The platform's clock wire value (51 ohm/um) stands for thin layers; the tree
# will run on M5 and above.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- port buffers
# Every port that switches gets a buffer of its own, which the placer puts
# beside it: the sign-off asks for one between each port and the cell or
# partition pin that it meets. Those of the DFI ports go to the rows under
# the partitions, between the port on the die edge and the partition pin.
# Each joins the datapath group of the cells it serves, so that those of
# the L2 ports stand in the column under their pins.
buffer_ports -inputs -outputs
top_adopt_cells

# The DFI port buffers are held in the rows under the partitions at global
# placement, like the datapath's columns: left free, one of them stood in
# the strip over partition 3, 106 um from its port and its partition pin,
# and its path missed setup by 230 ps at the global route.
set block       [ord::get_db_block]
set rows_top    [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bdc_channel"} {
    set rows_top [expr {min($rows_top, [[$inst getBBox] yMin])}]
  }
}
set dfi_region  [odb::dbRegion_create $block dfi_ports]
$dfi_region setRegionType INCLUSIVE
odb::dbBox_create $dfi_region 0 0 [[$block getDieArea] xMax] $rows_top
set dfi_group   [odb::dbGroup_create $dfi_region dfi_ports]
foreach bterm [$block getBTerms] {
  if {![string match dfi* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $dfi_group addInst $inst
    }
  }
}
puts "place: [llength [$dfi_group getInsts]] DFI port buffers held in the rows under the partitions"

# ---------------------------------------------------------------- global placement
# The datapath's regions (floorplan.tcl) hold each column's cells at a
# little over the 60% at which the columns were sized, and are released
# once global placement has run, so that repair and legalization place
# their cells freely. The density may be set from the environment
# (TOP_DENSITY) for trials of the floorplan.
set density 0.62
if {[info exists ::env(TOP_DENSITY)]} {
  set density $::env(TOP_DENSITY)
}
set place_options {}
if {[info exists ::env(TOP_ROUTABILITY)] && $::env(TOP_ROUTABILITY)} {
  lappend place_options -routability_driven
}
global_placement -timing_driven -density $density {*}$place_options
top_release_regions clock_root

# ---------------------------------------------------------------- scan chains
# The top's eight chains, stitched by location: 0 to 6 on fclk, 7 on
# cfg_clk. Chains 8 to 31 lie inside the partitions. No chain ends on a
# synchronizer's first stage.
set scan_chains {{fclk* 0 7} {cfg_clk* 7 1}}
scan_stitch $scan_chains scan_in scan_out 2000 5.4 {*stage1*} \
  [file join $build_dir scan_chains.txt]

# ---------------------------------------------------------------- electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
flow_report_timing $report_dir 4_place_design [lindex $corners 0]

# ---------------------------------------------------------------- setup repair
# Setup is repaired on placed wires with ideal clocks, so that the paths that
# remain are those that the logic or the floorplan sets.
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
flow_report_design $report_dir 4_place
flow_report_timing $report_dir 4_place_flow [lindex $corners 0]
flow_save $build_dir 4_place
