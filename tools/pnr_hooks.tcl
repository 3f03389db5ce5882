# ============================================================================
# pnr_hooks.tcl
# The place-and-route tool's own commands and options at the hook points
# ============================================================================

# The layout scripts of both levels keep to OpenROAD's commands and call
# flow_hook NAME at fixed points (flow/common/stage.tcl); PNR_RUN names
# this file in PNR_HOOKS. A tool that needs none of these settings runs the
# stages without the file, and the scripts then say which steps were left
# out. Only the top calls the design hook.

# ---------------------------------------------------------------- after a database is read
# laypnr's repair otherwise buffers nets into and over hardened blocks, and
# reset nets, against crosstalk ("noise cures"), which no limit of the
# specification or check of the sign-off asks for. At the top's global
# route that buffered 33,904 nets with 40,396 cells, most of them on the
# buses along the partitions, where the detailed route then piled up its
# violations. The setting is kept in the database; each stage sets it again.
proc pnr_hook_design {} {
  set_signoff_parts -noise_cures 0
}

# ---------------------------------------------------------------- before timing repair
# Setup repair that leaves the clock missed goes on with the ends within
# reach; AREA_PER_PERIOD prices 1% of the period in per cent of area.
proc pnr_hook_repair {{area_per_period {}}} {
  set options {-close_reachable 1}
  if {$area_per_period ne ""} {
    lappend options -area_per_period $area_per_period
  }
  set_opt_config {*}$options
}

# ---------------------------------------------------------------- layers of given nets
# NETS keep to the routing layers LAYERS (as "M2-M5"), as far as the
# router can; later buffers on them take the range over.
proc pnr_hook_net_layers {nets layers} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers $nets
  }
}

# ---------------------------------------------------------------- clock trees
# The tree builder spends skew on timing unless a bound is given; the
# bound and the slew limit are the level's settings (clock_max_skew and
# clock_max_slew in its setup.tcl). Leaf clock gates may be copied, each
# copy nearer its registers. Built without copies, both levels read 14.9%
# of idle over full-load power instead of 18.5%, but the top's routed setup
# fell by 26 ps and the partition's by 15 ps; the copies stay.
proc pnr_options_clock_tree_synthesis {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew -clone_clock_gates]
}

# ---------------------------------------------------------------- after detailed route
# Repair on extracted wires, with a route of what changed after each round.
proc pnr_hook_routed_repair {hold_margin route_args} {
  repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file [file join $kit::platform rcx_patterns.rules]] \
    -repair_args  {-skip_buffer_removal} \
    -route_args   $route_args
}

# The router's check of the finished wires, written to REPORT with one
# violation a marker; nothing is routed.
proc pnr_hook_route_check {report} {
  detailed_route -check_only -output_drc $report
}

# Open and broken wires that the router's DRC does not count; returns
# their number.
proc pnr_hook_wiring_check {} {
  return [check_wiring]
}
