# ============================================================================
# crossings.sdc
# Asynchronous ports and clock domain crossings
# ============================================================================

# ---------------------------------------------------------------- asynchronous ports
# The timer gives a port without a clock no arrival, and then counts the
# paths that only a maximum delay bounds as unconstrained. A default arrival
# at zero lets them count as timed.
set sta_input_port_default_clock 1

# The raw resets enter reset synchronizers only, here and in the
# partitions. Each keeps a bound of one fclk period and no hold check.
set raw_resets [get_ports {f_rst_n m_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ---------------------------------------------------------------- asynchronous partition pins
# Each partition synchronizes its raw resets and the rate select itself,
# and its own constraints bound each of these inputs from its pin to the
# first synchronizer stage. The path as a whole keeps one fclk period: the
# partition's part, as built, is at most 210 ps with the first stage's
# setup at SS (rate_lo, in flat timing of both levels), so the top takes
# 750 ps to the pin and leaves 250 ps inside. With the whole period at the
# pin the flat path missed by 5.9 ps.
set partition_async_inputs [get_pins {u_ch*/f_rst_n u_ch*/m_rst_n u_ch*/rate_lo}]
set_max_delay 750 -ignore_clock_latency -to $partition_async_inputs
set_false_path -hold -to $partition_async_inputs

# rate_lo_active leaves each partition's mux unsynchronized and is
# synchronized into cfg_clk for STATUS. Its paths start at the partition's
# clock pins, so the bound names the output pin as a point on the path.
set partition_async_outputs [get_pins u_ch*/rate_lo_active]
set_max_delay 1000 -ignore_clock_latency -through $partition_async_outputs
set_false_path -hold -through $partition_async_outputs

# ---------------------------------------------------------------- crossings
# fclk, cfg_clk and the channel clocks are asynchronous. Every path between
# them ends at a synchronizer's first stage or at a register loaded under a
# synchronized handshake or FIFO pointer, so each is bounded to one fclk
# period of data path delay and has no hold check. Between fclk and the
# channel clocks such paths lie inside the partitions and reach the top
# through their timing views.
foreach {launch capture} {
  fclk    cfg_clk
  cfg_clk fclk
  fclk    mclk_hi
  mclk_hi fclk
  fclk    mclk_lo
  mclk_lo fclk
} {
  # Asynchronous domains, bounded
  set_max_delay 1000 -ignore_clock_latency \
    -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
