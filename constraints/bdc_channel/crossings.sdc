# ============================================================================
# crossings.sdc
# Asynchronous ports and clock domain crossings
# ============================================================================

# ---------------------------------------------------------------- asynchronous ports
# The timer gives a port without a clock no arrival, and then counts the
# paths that only a maximum delay bounds as unconstrained. A default arrival
# at zero lets them count as timed.
set sta_input_port_default_clock 1

# The raw resets and the rate select enter synchronizers only. Each keeps a
# bound of one fclk period and no hold check.
set async_inputs [get_ports {f_rst_n m_rst_n rate_lo}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# rate_lo_active comes from the mux's mclk_lo enable and is synchronized
# where it is read
set_max_delay 1000 -ignore_clock_latency -to [get_ports rate_lo_active]
set_false_path -hold -to [get_ports rate_lo_active]

# ---------------------------------------------------------------- crossings
# fclk and the two channel clock sources are asynchronous, and a generated
# clock belongs to its source's domain. The paths between them are the FIFO
# pointers and words, the channel ready level and the mux enables between
# the two sources. Each ends at a synchronizer's first stage or at a
# register loaded under a synchronized pointer, so each is bounded to one
# fclk period of data path delay and has no hold check.
foreach {launch capture} {
  fclk     mclk_hi*
  mclk_hi* fclk
  fclk     mclk_lo*
  mclk_lo* fclk
  mclk_hi* mclk_lo*
  mclk_lo* mclk_hi*
} {
  # Asynchronous domains, bounded
  set_max_delay 1000 -ignore_clock_latency \
    -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
