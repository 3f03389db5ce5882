# ============================================================================
# setup.tcl
# Views, corners and settings of the channel partition
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common stage.tcl]

# ---------------------------------------------------------------- level
set level      bdc_channel
set build_root [file join $flow_root build]
if {[info exists ::env(BUILD)]} {
  set build_root [file normalize $::env(BUILD)]
}
set build_dir  [file join $build_root $level]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

foreach name {FLOW_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "setup.tcl: $name must name an existing file"
  }
}
set flow_sdc $::env(FLOW_SDC)

# ---------------------------------------------------------------- corners
# SS (0.63 V, 100 C) sets setup; FF (0.77 V, 0 C) sets hold.
set corners      {SS TT FF}
set slow_corner  SS
flow_read_views $corners
set_dont_use [kit::dont_use]

# ---------------------------------------------------------------- layers
# Signals and supplies stay on M1 to M5; the top owns M6 and above.
set signal_layers  M2-M5
set clock_layers   M4-M5
set pin_layers_ver {M3 M5}
set pin_layer_hor  M4
set supply_layer   M5

# ---------------------------------------------------------------- placement
# Target density a little above the start utilization, so that global
# placement keeps related cells close and leaves room for repair.
set place_density   0.66
set clock_mux_cells {u_clock_mux.* u_tmux_hi.* u_tmux_lo.*}

# ---------------------------------------------------------------- scan
# Reset synchronizers and the clock mux stay plain flops off the chains.
# Chains 0 and 1 take the fclk side, 2 to 5 the channel clock side, each
# within the specification's 2,000 flops, and none ends on the first stage
# of a synchronizer.
set scan_exclude    {*u_*reset_sync.* *u_clock_mux.*}
set scan_chains     {{fclk* 0 2} {mclk* 2 4}}
set scan_max_length 2000
set scan_band       5.4
set scan_avoid_last {*stage1*}
