# ============================================================================
# bdc_l2_port.sed
# Drops the reset of the response status register
# ============================================================================

# The status then holds X after reset until the first response loads it.
/l2_rsp_status <= ST_HIT;/d
