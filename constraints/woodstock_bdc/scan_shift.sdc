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
# Every port faces the tester, 5 ns on each side of scan_clk. The DFI
# ports count from the partitions' registers, the rest from the top's.
set tester      [at_mean_arrival scan_clk]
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

set dfi_clock       scan_clk
set dfi_period      10000
set dfi_budget      5000
set dfi_uncertainty 300
source [file join $here dfi_ports.sdc]
