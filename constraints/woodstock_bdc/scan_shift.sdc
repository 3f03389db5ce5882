# ============================================================================
# scan_shift.sdc
# Top level, scan shift
# ============================================================================

set here [file dirname [info script]]

# ---------------------------------------------------------------- clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ---------------------------------------------------------------- shift
# Shift holds scan_mode and scan_en high: every test mux passes scan_clk,
# here and in the partitions, and every clock gate is open.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The partitions' test muxes take scan_clk, so the channel clock sources
# reach no register in shift, and the tester holds them low. Their pins on
# the partitions would otherwise be clock pins without a clock.
set_case_analysis 0 [get_ports {mclk_hi mclk_lo}]

# ---------------------------------------------------------------- environment
source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- ports
# Every port faces the tester, 5 ns on each side of scan_clk, counted from
# the mean arrival of scan_clk at the top's registers. The DFI ports take
# that arrival as a number: a virtual clock whose latency is the mean. The
# other ports take a register pin at the mean as reference, whose early
# arrival carries the derates of the top's tree: against the DFI pins of
# the partitions, whose channel registers lie 8 to 14 ps after the mean,
# that cost the DFI inputs 24 ps more of hold at FF and missed by 12.2 ps
# (runs/scan_shift_closure.rst). In shift the PHY's tree, which the
# functional modes count from, takes no part.
set tester [at_mean_arrival scan_clk]
set top_inputs  {}
set top_outputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match dfi* [get_full_name $port]]} {
    lappend top_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match dfi* [get_full_name $port]]} {
    lappend top_outputs $port
  }
}
set_input_delay  {*}$tester -max 5000 $top_inputs
set_input_delay  {*}$tester -min 0    $top_inputs
set_output_delay {*}$tester -max 5000 $top_outputs
set_output_delay {*}$tester -min 0    $top_outputs

# The corner comes from the sign-off session, or else from the flow, whose
# sessions with several corners take the slow one (and leave the DFI
# ports' hold to sign-off, below).
set session_corners {}
if {[info exists ::SIGNOFF_CORNER]} {
  set session_corners [list $::SIGNOFF_CORNER]
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set session_corners [list $::env(SIGNOFF_CORNER)]
} elseif {[info exists ::env(TOP_CORNERS)]} {
  set session_corners $::env(TOP_CORNERS)
}
if {[llength $session_corners] > 1} {
  set tester_mean [mean_clock_arrival scan_clk [lindex $session_corners 0]]
} else {
  set tester_mean [mean_clock_arrival scan_clk]
}
create_clock -name scan_clk_dfi -period 10000
set_clock_uncertainty -setup 300 [get_clocks scan_clk_dfi]
set_clock_uncertainty -hold  8   [get_clocks scan_clk_dfi]
set_clock_latency -source $tester_mean [get_clocks scan_clk_dfi]
set dfi_inputs  [get_ports -filter "direction == input" dfi*]
set dfi_outputs [get_ports -filter "direction == output" dfi*]
set_input_delay  -clock scan_clk_dfi -max 5000 $dfi_inputs
set_input_delay  -clock scan_clk_dfi -min 0    $dfi_inputs
set_output_delay -clock scan_clk_dfi -max 5000 $dfi_outputs
set_output_delay -clock scan_clk_dfi -min 0    $dfi_outputs

# The flow's sessions load several corners. Repairing the DFI ports' hold
# there filled the port rows under the partitions with hold buffers, and
# the route did not close (runs/scan_shift_closure.rst). As in the
# functional modes (dfi_ports.sdc), these sessions leave the DFI ports'
# hold to sign-off, which times each corner alone.
if {[llength $session_corners] > 1} {
  set_false_path -hold -from $dfi_inputs
  set_false_path -hold -to   $dfi_outputs
}
