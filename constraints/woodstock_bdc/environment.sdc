# ============================================================================
# environment.sdc
# Derates, port drivers and port loads
# ============================================================================

# Units are those of the ASAP7 Liberty files: ps and fF.

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ---------------------------------------------------------------- loads
set_load 5  [all_outputs]

# The DFI outputs cross the beachfront to the PHY, so they carry twice the load
set_load 10 [get_ports -filter "direction == output" dfi*]
