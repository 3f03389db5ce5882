# ============================================================================
# bdc_counters.sed
# Adds a clock gate that no gate rule table names
# ============================================================================

# A second gate on the counters' read handshake, as a new register group
# would bring. The gate rules must fail until their table names it.
/^  bdc_clock_gate u_read_gate (/i\
  bdc_clock_gate u_spare_gate (\
    .clk         (clk),\
    .enable      (answer | ~rst_n),\
    .test_enable (test_enable),\
    .gclk        ()\
  );\

