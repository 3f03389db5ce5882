# ============================================================================
# dfi_interface.sdc
# DFI and scheduler port budgets
# ============================================================================

# The sourcing file sets dfi_clock and dfi_period. Half of the period lies
# outside, for the PHY and scheduler across the beachfront.

set dfi_budget  [expr {0.5 * $dfi_period}]
set dfi_side    [at_mean_arrival $dfi_clock]
set dfi_inputs  [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]

# ---------------------------------------------------------------- inputs
set_input_delay {*}$dfi_side -max $dfi_budget $dfi_inputs
set_input_delay {*}$dfi_side -min 0           $dfi_inputs

# ---------------------------------------------------------------- outputs
set_output_delay {*}$dfi_side -max $dfi_budget $dfi_outputs
set_output_delay {*}$dfi_side -min 0           $dfi_outputs
