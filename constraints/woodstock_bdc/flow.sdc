# ============================================================================
# flow.sdc
# Top-level constraints for synthesis and layout
# ============================================================================

# One file serves both functional modes and scan shift. Both channel clock
# sources reach the partitions, and scan_mode and scan_en stay free, so
# that repair sees every clock at every register and shift paths get hold
# repair. The partitions' timing views are written from their own flow
# file, so they carry arcs for both channel sources.

set here [file dirname [info script]]

# ---------------------------------------------------------------- clocks
create_clock -name fclk     -period 1000  [get_ports fclk]
create_clock -name mclk_hi  -period 1000  [get_ports mclk_hi]
create_clock -name mclk_lo  -period 1666  [get_ports mclk_lo]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks {fclk mclk_hi}]
set_clock_uncertainty -setup 50  [get_clocks mclk_lo]
set_clock_uncertainty -setup 300 [get_clocks {cfg_clk scan_clk}]
set_clock_uncertainty -hold  8   [all_clocks]

# ---------------------------------------------------------------- environment
source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- port budgets
# mclk_hi gives the smaller outside budget of the two channel sources
set dfi_clock  mclk_hi
set dfi_period 1000
source [file join $here interfaces.sdc]

# ---------------------------------------------------------------- clock groups
# scan_mode selects scan_clk or the functional clocks at every test mux, so
# the two never clock a register together
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_clk] -group [get_clocks {fclk mclk_hi* mclk_lo cfg_clk}]

# The partitions' muxes select one channel clock source at a time, and no
# top register is clocked by either; the PHY's virtual clocks go with
# mclk_hi, which sets the DFI budgets here
set_clock_groups -physically_exclusive \
  -group [get_clocks mclk_hi*] -group [get_clocks mclk_lo]

# ---------------------------------------------------------------- test ports
set tester [at_mean_arrival scan_clk]
set_input_delay  {*}$tester -max 5000 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$tester -min 0    [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$tester -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous ports and crossings
source [file join $here crossings.sdc]
