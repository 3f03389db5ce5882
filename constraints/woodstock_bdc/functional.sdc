# ============================================================================
# functional.sdc
# Top-level constraints shared by func_hi and func_lo
# ============================================================================

# The mode file sets channel_source to mclk_hi or mclk_lo, and
# stopped_source to the other one, before it sources this file.

set here    [file dirname [info script]]
set periods {fclk 1000 mclk_hi 1000 mclk_lo 1666 cfg_clk 10000}

# ---------------------------------------------------------------- clocks
create_clock -name fclk    -period 1000  [get_ports fclk]
create_clock -name mclk_hi -period 1000  [get_ports mclk_hi]
create_clock -name mclk_lo -period 1666  [get_ports mclk_lo]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# ---------------------------------------------------------------- channel clocks at the partitions
# Every partition's clock mux selects channel_source in this mode, so the
# other source stops at the partitions' pins.
set_sense -type clock -stop_propagation -clocks [get_clocks $stopped_source] \
  [get_pins u_ch*/$stopped_source]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 30  [get_clocks {fclk mclk_hi}]
set_clock_uncertainty -setup 50  [get_clocks mclk_lo]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# ---------------------------------------------------------------- test mode off
# Functional operation holds scan_mode and scan_en low and leaves scan_clk
# idle, so every test mux passes its functional clock and every gate
# follows its own enable.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# ---------------------------------------------------------------- environment
source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- port budgets
set dfi_clock  $channel_source
set dfi_period [dict get $periods $channel_source]
source [file join $here interfaces.sdc]

# ---------------------------------------------------------------- scan chain ports
# Functional operation holds scan_in at a constant, which scan_en keeps
# from every register; 0 is the level that the testbench drives.
set_case_analysis 0 [get_ports scan_in*]

# The chain outputs carry nothing that the functional modes time, and the
# tester samples them in shift only. They have no clock here and keep the
# bound of an asynchronous port, 1 ns, the most that the sign-off's limits
# allow a maximum delay; the chains of partition 3, the farthest from the
# west edge, meet it with about 120 ps to spare.
set chain_outputs [get_ports scan_out*]
set_max_delay 1000 -ignore_clock_latency -to $chain_outputs
set_false_path -hold -to $chain_outputs

# ---------------------------------------------------------------- asynchronous ports and crossings
source [file join $here crossings.sdc]
