# ============================================================================
# flow.sdc
# Channel partition constraints for synthesis and layout
# ============================================================================

# One file serves both functional modes and scan shift. Both channel clock
# sources pass the mux to the channel registers, and scan_mode and scan_en
# stay free, so that repair sees every clock at every register and shift
# paths get hold repair. Paths between the two sources keep the one-period
# bound of any crossing, which also holds the mux's own enable crossings.

set here [file dirname [info script]]

# ---------------------------------------------------------------- clocks
create_clock -name fclk    -period 1000 [get_ports fclk]
create_clock -name mclk_hi -period 1000 [get_ports mclk_hi]
create_clock -name mclk_lo -period 1666 [get_ports mclk_lo]

# In shift the top's fclk test mux drives scan_clk into the fclk port
create_clock -name scan_clk -period 10000 -add [get_ports {scan_clk fclk}]

set_clock_uncertainty -setup 30  [get_clocks {fclk mclk_hi}]
set_clock_uncertainty -setup 50  [get_clocks mclk_lo]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# scan_mode selects scan_clk or the functional clocks at every test mux, so
# the two never clock a register together
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_clk] -group [get_clocks {fclk mclk_hi mclk_lo}]

# ---------------------------------------------------------------- environment
source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- fclk ports
source [file join $here fclk_interface.sdc]

# ---------------------------------------------------------------- DFI ports
# mclk_hi gives the smaller outside budget of the two sources
set dfi_clock  mclk_hi
set dfi_period 1000
source [file join $here dfi_interface.sdc]

# ---------------------------------------------------------------- test ports
set tester [at_mean_arrival scan_clk]
set_input_delay  {*}$tester -max 5000 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$tester -min 0    [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$tester -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous ports and crossings
source [file join $here crossings.sdc]
