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
# the mean arrival of scan_clk at the registers. The DFI ports take the
# same reference: in shift the tester drives and samples them like the
# other ports, and the PHY's tree, which the functional modes count from,
# takes no part. The partitions' channel registers behind them are
# reached 4 to 15 ps after that mean (routed top of commit cdbeca4), which
# the DFI inputs' hold takes up.
set tester [at_mean_arrival scan_clk]
set_input_delay  {*}$tester -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$tester -min 0    [all_inputs -no_clocks]
set_output_delay {*}$tester -max 5000 [all_outputs]
set_output_delay {*}$tester -min 0    [all_outputs]

# The flow's sessions load several corners. Repairing the DFI ports' hold
# there filled the port rows under the partitions with hold buffers, and
# the route did not close (runs/woodstock_bdc_signoff.rst). Sign-off, which
# times each corner alone, had found DFI hold in shift met by 25.6 ps at
# FF without them on the layout of commit cdbeca4, against the partitions'
# registers, which lie 8 to 14 ps after the reference that these budgets
# now take. As in the functional modes (dfi_ports.sdc), these sessions
# leave the DFI ports' hold to sign-off.
set session_corners {}
if {[info exists ::SIGNOFF_CORNER]} {
  set session_corners [list $::SIGNOFF_CORNER]
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set session_corners [list $::env(SIGNOFF_CORNER)]
} elseif {[info exists ::env(TOP_CORNERS)]} {
  set session_corners $::env(TOP_CORNERS)
}
if {[llength $session_corners] > 1} {
  set_false_path -hold -from [get_ports -filter "direction == input" dfi*]
  set_false_path -hold -to   [get_ports -filter "direction == output" dfi*]
}
