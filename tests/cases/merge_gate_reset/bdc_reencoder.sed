# ============================================================================
# bdc_reencoder.sed
# Drops the reset term from the merge stage's gate enable
# ============================================================================

# The merge stage registers have no reset of their own, and the gate then
# stays closed through reset once the select stage's valid bit is clear.
s/(s0_move | ~rst_n)/(s0_move)/
