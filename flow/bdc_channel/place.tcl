# ============================================================================
# place.tcl
# Global placement, scan stitch, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow common scan.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 2_floorplan
read_sdc $flow_sdc
source [file join $kit::platform setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- scan chains
scan_stitch $scan_chains scan_in scan_out $scan_max_length $scan_band \
  $scan_avoid_last [file join $build_dir scan_chains.txt]

# ---------------------------------------------------------------- repair
# Every port that switches gets its own buffer, as the electrical sign-off
# asks; repair then sizes them with the rest.
buffer_ports
estimate_parasitics -placement
repair_design

# Synthesis leaves the fclk port paths (ret_pop to the read pointers,
# read_select to ret_data) with under 40 ps, and a larger synthesis margin
# did not shorten them. Placement repair gives every path a margin for the
# skew of the clock tree and the routed wires still to come.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
flow_check_supplies {VDD VSS}
flow_check_constraints $report_dir 3_place_flow

# ---------------------------------------------------------------- results
estimate_parasitics -placement
flow_report_design $report_dir 3_place
flow_report_timing $report_dir 3_place_flow $slow_corner
flow_save $build_dir 3_place
write_verilog -remove_cells [list $kit::tap_cell] [file join $build_dir 3_place.v]
