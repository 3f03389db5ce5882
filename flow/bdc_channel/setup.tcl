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
# A session may load fewer corners (FLOW_CORNERS), such as one for a view.
set corners      {SS TT FF}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set corners $::env(FLOW_CORNERS)
}
set slow_corner  SS
set fast_corner  FF
flow_read_views $corners
set_dont_use [kit::dont_use]

# ---------------------------------------------------------------- layers
# Signals and supplies stay on M1 to M5; the top owns M6 and above.
set signal_layers  M2-M5
set clock_layers   M4-M5
# Every pin is on M5, every second track. The top routes its buses on M6
# over the partitions, and reaches an M5 pin on the edge by a via from
# there; an M3 pin could only be reached from the top's rows above the edge.
set pin_layers_ver M5
set pin_layer_hor  M4
set supply_layer   M5

# ---------------------------------------------------------------- placement
# Target density a little above the start utilization, so that global
# placement keeps related cells close and leaves room for repair. The
# datapath's root clock gate stands with the clock mux at the root of the
# channel tree, and the fclk root gate beside the fclk pin, so that each
# stops its whole gated subtree.
set place_density   0.66
set clock_mux_cells {u_clock_mux.* u_tmux_hi.* u_tmux_lo.* u_root_gate.* u_fclk_root_gate.*}

# Setup slack that placement repair aims for ahead of the clock tree
set place_setup_margin 60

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

# ---------------------------------------------------------------- clock trees
# LVT buffers of high drive, priced as M5 wire. The skew bound leaves 30 ps
# of the specification's 80 ps for routing. 60 ps of clock slew at SS keeps
# the clock pins well inside the sign-off limit at TT.
set clock_wire_layer  M5
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    50
set clock_max_slew    60
set clock_gate_sizes  {ICGx2_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4_ASAP7_75t_* ICGx5_ASAP7_75t_*
                       ICGx6_ASAP7_75t_* ICGx8_ASAP7_75t_*}
set scan_enable_fanout 64

# Delay buffers at the fclk root that bring it to the channel tree; the
# step is the expected gain of one, in ps, until the first is measured.
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_balance_step 30

# ---------------------------------------------------------------- repair
# Setup margin after the tree for the routed wires; hold margin for the
# top's flat timing, which reads hold inside a block a few ps worse. Each
# scan flop's output drives the next one's scan input directly, and the
# ports are held at 0 ps from the mean arrival, so hold repair needs
# buffers on over a thousand chain links and as many port paths; its share
# of the cells is raised above the default.
set cts_setup_margin  30
set hold_margin       8
set hold_buffer_share 40

# The core keeps over 40% of its area free after the tree, so repair on
# the routes may spend area more freely than by default: 1% of the period
# is worth 10% of the area.
set repair_area_per_period 10

# ---------------------------------------------------------------- routing
# Global route capacity held back on every signal layer for the detailed
# router
set route_adjustment   0.25
set route_setup_margin 20

# ---------------------------------------------------------------- fill
# Each threshold has its own implant layer, so a gap takes the filler of
# its neighbours' threshold.
set fill_cells {}
foreach threshold $kit::thresholds {
  lappend fill_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
