# ============================================================================
# partition_abstract.tcl
# Partition views for the top: LEF and Liberty
# ============================================================================

# The LEF comes from the partition's floorplan (outline, pins, M5 supply pins
# and the blocked layers), which is final once its pins are placed. Each
# Liberty view comes from its placed database in a session of its own with
# one corner loaded, so that no other corner's delays enter the arcs. Each
# session writes the view that it is given a file for.
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir common kit.tcl]
source [file join $flow_dir common stage.tcl]

set corner SS
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set corner $::env(ABSTRACT_CORNER)
}
flow_read_views [list $corner]
read_db $::env(ABSTRACT_DB)

# ---------------------------------------------------------------- physical view
if {[info exists ::env(ABSTRACT_LEF)]} {
  file mkdir [file dirname $::env(ABSTRACT_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# ---------------------------------------------------------------- timing view
# The SDC must set no driving cell on the ports, or the cell's delay counts
# into every arc.
if {[info exists ::env(ABSTRACT_LIB)]} {
  file mkdir [file dirname $::env(ABSTRACT_LIB)]
  read_sdc $::env(ABSTRACT_SDC)
  source [file join $kit::platform setRC.tcl]
  estimate_parasitics -placement
  write_timing_model -corner $corner -library_name bdc_channel_$corner $::env(ABSTRACT_LIB)

  # Before the tree the clocks inside are ideal, so the insertion that the
  # top's constraints add to the clock pins is zero.
  set path [file join [file dirname $::env(ABSTRACT_LIB)] bdc_channel_${corner}_insertion.tcl]
  set channel [open $path w]
  puts $channel "# bdc_channel_${corner}_insertion.tcl: mean clock arrival at the registers, in ps (written by partition_abstract.tcl)"
  foreach clock {fclk mclk_hi mclk_lo} {
    puts $channel [format "set partition_insertion(%s,%s) %.1f" $corner $clock [mean_clock_arrival $clock]]
  }
  close $channel
}
