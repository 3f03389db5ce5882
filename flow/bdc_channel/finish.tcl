# ============================================================================
# finish.tcl
# Fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_eco
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source [file join $kit::platform setRC.tcl]

# ---------------------------------------------------------------- fill
# Every gap in every row gets a filler, beside the taps that stand. Decap
# cells are left out after routing, because their metal can break spacing
# to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_check_supplies {VDD VSS}
flow_check_rows_filled

# ---------------------------------------------------------------- final database
# Saved before extraction, which drops the router's patches
flow_report_design $report_dir 6_final
flow_save $build_dir 6_final
write_verilog -remove_cells [concat [list $kit::tap_cell] $fill_cells] [file join $build_dir 6_final.v]

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
write_spef [file join $build_dir 6_final.spef]
