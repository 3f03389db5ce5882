# ============================================================================
# bdc_dfi_read_path.sed
# Holds the read path's busy flag high
# ============================================================================

# The flag feeds the channel root gate's enable, which then never closes,
# although no read beat is owed.
s/assign busy        = (owed != 5'd0);/assign busy        = 1'b1;/
