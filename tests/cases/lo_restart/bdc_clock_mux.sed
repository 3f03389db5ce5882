# ============================================================================
# bdc_clock_mux.sed
# Takes the channel reset off the mclk_lo-side synchronizers
# ============================================================================

# The select and mclk_hi enable synchronizers on the mclk_lo side then keep
# whatever they last took from mclk_lo through an m_rst_n that mclk_lo
# does not clock, and the first mclk_lo edge after it can enable that side
# while the mclk_hi side is on.
s/^\(    \.rst_n\) (rst_n),$/\1 (1'b1),/
