# ============================================================================
# bdc_write_issue.sed
# Split steps without a return record still wait for an entry
# ============================================================================

# A parked line's WRITE_LINE needs only DFI entries, but the copy also waits
# for a free return entry, so while a fill holds every entry the parked
# lines wait for the fill's read beats.
s/& (~split_request_ret | ret_port_free);/\& (1'b0 | ret_port_free);/
