# ============================================================================
# scan_shift.sdc
# Channel partition, scan shift
# ============================================================================

set here [file dirname [info script]]

# ---------------------------------------------------------------- clock
# In shift the top's fclk test mux drives scan_clk into the fclk port, so
# the one clock of this mode starts at both ports.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk fclk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ---------------------------------------------------------------- shift
# Shift holds scan_mode and scan_en high: both test muxes pass scan_clk and
# every clock gate is open.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ---------------------------------------------------------------- environment
source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- ports
# Every port faces the tester, 5 ns on each side of scan_clk
set tester [at_mean_arrival scan_clk]
set_input_delay  {*}$tester -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$tester -min 0    [all_inputs -no_clocks]
set_output_delay {*}$tester -max 5000 [all_outputs]
set_output_delay {*}$tester -min 0    [all_outputs]
