# ============================================================================
# shift_sides.tcl
# Hold margin between the partition's two clock sides in scan shift
# ============================================================================

# In scan shift one clock reaches the partition at two pins: scan_clk, which
# clocks the channel side through the test muxes, and fclk, which the top
# feeds from scan_clk through its own test mux and fclk tree. The sign-off
# constraints put both pins at one time. At the top they are reached apart,
# over long trees that carry the constraints' 5% derates, and flat timing of
# both levels (the project's own check) missed hold from the channel side
# to the fclk side by 28.1 ps at SS and 17.8 ps at FF (routed top of commit
# cdbeca4; the return FIFO's head data and its pointer synchronizers' first
# stages). Delaying the scan_clk pins at the top instead broke the DFI
# inputs' hold in shift (runs/woodstock_bdc_signoff.rst).
#
# This pass therefore keeps a hold margin on those paths alone: the fclk
# pin gets a shift clock of its own, scan_clk stops there, and hold from
# scan_clk to that clock is repaired with an uncertainty of side_margin. The
# flow constraints stay loaded for everything else, so that hold repair
# keeps the functional modes' setup; the sign-off constraints are not
# changed. A trial of this pass on the partition's signed-off global route
# added 926 buffers and met flat shift hold by 7.9 ps at FF and 27.2 ps at
# SS, with a clean route.
set side_margin 45

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- database
flow_load $build_dir 5_grt
set ::clock_tree_built 1
read_sdc $flow_sdc

# ---------------------------------------------------------------- shift sides
# scan_f is scan_clk as it arrives at fclk: the same period, in the same
# exclusive group against the functional clocks.
create_clock -name scan_f -period 10000 -add [get_ports fclk]
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_ports fclk]
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_f] -group [get_clocks {fclk mclk_hi mclk_lo}]
set_clock_uncertainty -setup 300 [get_clocks scan_f]
set_clock_uncertainty -hold  8   [get_clocks scan_f]
set_clock_uncertainty -hold -from [get_clocks scan_clk] -to [get_clocks scan_f] $side_margin
set_propagated_clock [all_clocks]

source [file join $kit::platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing

proc side_slack {} {
  set paths [find_timing_paths -path_delay min -from [get_clocks scan_clk] -to [get_clocks scan_f]]
  if {[llength $paths] == 0} {
    error "shift_sides: no hold path from the channel side to the fclk side"
  }
  return [get_property [lindex $paths 0] slack]
}
puts [format "shift_sides: worst hold from the channel side to the fclk side before repair %.1f ps (margin %s ps)" \
        [side_slack] $side_margin]

# ---------------------------------------------------------------- repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
global_route
estimate_parasitics -global_routing
set after [side_slack]
puts [format "shift_sides: worst hold from the channel side to the fclk side after repair %.1f ps" $after]
if {$after < 0} {
  error "shift_sides: hold between the sides still misses by [format %.1f [expr {-$after}]] ps"
}
flow_report_timing $report_dir 5_grt_sides $slow_corner
flow_report_hold   $report_dir 5_grt_sides $fast_corner
flow_save $build_dir 5_grt
