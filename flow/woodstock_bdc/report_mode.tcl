# ============================================================================
# report_mode.tcl
# Timing of a saved top stage in one mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
flow_load $build_dir $stage
read_sdc $::env(REPORT_SDC)
source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer M5

estimate_parasitics -placement
flow_report_timing $report_dir ${stage}_$mode [lindex $corners 0]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -digits 1 > [file join $report_dir ${stage}_${mode}_groups.rpt]
report_tns -digits 1 >> [file join $report_dir ${stage}_${mode}_groups.rpt]
