# ============================================================================
# interfaces.sdc
# Port budgets of the L2, DFI and register ports
# ============================================================================

# The sourcing file sets dfi_clock and dfi_period.

# ---------------------------------------------------------------- L2 ports
# 400 ps outside, for the adjacent L2 slice
set l2_side    [at_mean_arrival fclk]
set l2_inputs  [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay  {*}$l2_side -max 400 $l2_inputs
set_input_delay  {*}$l2_side -min 0   $l2_inputs
set_output_delay {*}$l2_side -max 400 $l2_outputs
set_output_delay {*}$l2_side -min 0   $l2_outputs

# ---------------------------------------------------------------- DFI ports
# Half of the channel period outside, for the PHY across the beachfront
set dfi_budget      [expr {0.5 * $dfi_period}]
set dfi_uncertainty [expr {$dfi_clock eq "mclk_lo" ? 50 : 30}]
source [file join [file dirname [info script]] dfi_ports.sdc]

# ---------------------------------------------------------------- register port
# 5 ns outside, half of a cfg_clk period
set cfg_side    [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$cfg_side -max 5000 $cfg_inputs
set_input_delay  {*}$cfg_side -min 0    $cfg_inputs
set_output_delay {*}$cfg_side -max 5000 $cfg_outputs
set_output_delay {*}$cfg_side -min 0    $cfg_outputs
