# ============================================================================
# views.tcl
# Abstract, timing view and netlist for the top level
# ============================================================================

# One session writes the view of one corner (VIEW_CORNER), so that no other
# corner's delays enter its arcs. The abstract and the netlist come with
# the slow corner's session.
foreach name {VIEW_CORNER VIEW_DIR} {
  if {![info exists ::env($name)]} {
    error "views.tcl: $name is not set"
  }
}
set view_corner $::env(VIEW_CORNER)
set ::env(FLOW_CORNERS) $view_corner
source [file join [file dirname [info script]] setup.tcl]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ---------------------------------------------------------------- database
flow_load $build_dir 6_final

# ---------------------------------------------------------------- constraints
# The port driver of the constraints would count into every arc of the
# view, so this session skips set_driving_cell; the top gives its own
# drivers.
set ::drivers_skipped 0
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  incr ::drivers_skipped
}
set ::clock_tree_built 1
read_sdc $flow_sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
if {$::drivers_skipped == 0} {
  error "views: the constraints were read without skipping their port driver"
}
set_propagated_clock [all_clocks]
read_spef [file join $build_dir 6_final.spef]

# ---------------------------------------------------------------- timing view
write_timing_model -corner $view_corner -library_name ${level}_[string tolower $view_corner] \
  [file join $view_dir ${level}_${view_corner}.lib]

# ---------------------------------------------------------------- insertion
# The mean clock arrival at the registers of each clock, pin to flop, at
# this corner. The top's constraints add it to the arrival at the
# partitions' clock pins, where the PHY's tree is balanced with these
# registers.
set channel [open [file join $view_dir ${level}_${view_corner}_insertion.tcl] w]
puts $channel "# ${level}_${view_corner}_insertion.tcl: mean clock arrival at the registers, in ps (written by views.tcl)"
foreach clock {fclk mclk_hi mclk_lo} {
  puts $channel [format "set partition_insertion(%s,%s) %.1f" $view_corner $clock [mean_clock_arrival $clock]]
}
close $channel

# ---------------------------------------------------------------- abstract and netlist
if {$view_corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
  file copy -force [file join $build_dir 6_final.v]    [file join $view_dir $level.v]
  file copy -force [file join $build_dir 6_final.spef] [file join $view_dir $level.spef]
}
