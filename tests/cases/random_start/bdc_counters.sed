# ============================================================================
# bdc_counters.sed
# Keeps the counters' clock gates closed through reset
# ============================================================================

# A counter that counts nothing while its reset is asserted is then never
# clocked by it, and keeps its drawn start or its count from before.
s/(increment\[i\] != 3'd0) | ~rst_n/(increment[i] != 3'd0)/
