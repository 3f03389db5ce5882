# ============================================================================
# bdc_clock_mux.sed
# Removes the enable handshake between the mux sides
# ============================================================================

# Each side then follows its own synchronized select alone, so both gates
# can be open together while the rate changes.
s/ & ~lo_enable_at_hi;/;/
s/ & ~hi_enable_at_lo;/;/
