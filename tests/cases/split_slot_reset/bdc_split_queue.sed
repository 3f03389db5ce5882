# ============================================================================
# bdc_split_queue.sed
# Drops the reset term from split queue slot 1's gate enable
# ============================================================================

# The slot registers have no reset of their own, and slot 1's gate then
# stays closed through reset unless a line is inserted. The other slots
# keep the term.
s/((insert & (free_slot == 2'(s))) | ~rst_n)/((insert \& (free_slot == 2'(s))) | ((s == 1) ? 1'b0 : ~rst_n))/
