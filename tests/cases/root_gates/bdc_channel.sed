# ============================================================================
# bdc_channel.sed
# Drops the owed read beats from the channel root gate's enable
# ============================================================================

# Stale beats that arrive after a channel reset, while no unit is busy,
# then meet a closed root gate at the read capture.
s/ | dfi_write_busy | dfi_read_busy;/ | dfi_write_busy;/
