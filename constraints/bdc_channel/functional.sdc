# ============================================================================
# functional.sdc
# Channel partition constraints shared by func_hi and func_lo
# ============================================================================

# The mode file sets channel_source to mclk_hi or mclk_lo before it sources
# this file.

set here           [file dirname [info script]]
set periods        {fclk 1000 mclk_hi 1000 mclk_lo 1666}
set channel_clock  ${channel_source}_mux
set channel_period [dict get $periods $channel_source]

# ---------------------------------------------------------------- clocks
create_clock -name fclk    -period 1000 [get_ports fclk]
create_clock -name mclk_hi -period 1000 [get_ports mclk_hi]
create_clock -name mclk_lo -period 1666 [get_ports mclk_lo]

# ---------------------------------------------------------------- channel clock mux
# The selected source is created again on the mux output, which stops the
# other source there. Both sources still reach their own select
# synchronizers and gates, so both gating checks are timed in each
# functional mode. The gate enables stay free, because a constant there
# would remove those checks and an ASAP7 gate held open passes no rising
# edge in the timer.
create_generated_clock -name $channel_clock -source [get_ports $channel_source] \
  -master_clock $channel_source -divide_by 1 -combinational [get_pins u_clock_mux.u_or/Y]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 30 [get_clocks {fclk mclk_hi}]
set_clock_uncertainty -setup 50 [get_clocks mclk_lo]
set_clock_uncertainty -setup [expr {round(0.03 * $channel_period)}] [get_clocks $channel_clock]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- test mode off
# Functional operation holds scan_mode and scan_en low and leaves scan_clk
# idle, so every test mux passes its functional clock and every gate
# follows its own enable.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# ---------------------------------------------------------------- environment
source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- fclk ports
source [file join $here fclk_interface.sdc]

# ---------------------------------------------------------------- DFI ports
set dfi_clock  $channel_clock
set dfi_period $channel_period
source [file join $here dfi_interface.sdc]

# ---------------------------------------------------------------- scan chain ports
# Chains 0 and 1 run on fclk and chains 2 to 5 on the channel clock. With
# scan_en low their ports carry nothing that a register keeps, so they get
# half of their clock's period outside, as the DFI ports do.
set fclk_side             [at_mean_arrival fclk]
set channel_side          [at_mean_arrival $channel_clock]
set fclk_chain_budget     500
set channel_chain_budget  [expr {0.5 * $channel_period}]
set fclk_chain_inputs     [get_ports {scan_in[0] scan_in[1]}]
set fclk_chain_outputs    [get_ports {scan_out[0] scan_out[1]}]
set channel_chain_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set channel_chain_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$fclk_side    -max $fclk_chain_budget    $fclk_chain_inputs
set_input_delay  {*}$fclk_side    -min 0                     $fclk_chain_inputs
set_output_delay {*}$fclk_side    -max $fclk_chain_budget    $fclk_chain_outputs
set_output_delay {*}$fclk_side    -min 0                     $fclk_chain_outputs
set_input_delay  {*}$channel_side -max $channel_chain_budget $channel_chain_inputs
set_input_delay  {*}$channel_side -min 0                     $channel_chain_inputs
set_output_delay {*}$channel_side -max $channel_chain_budget $channel_chain_outputs
set_output_delay {*}$channel_side -min 0                     $channel_chain_outputs

# ---------------------------------------------------------------- asynchronous ports and crossings
source [file join $here crossings.sdc]
