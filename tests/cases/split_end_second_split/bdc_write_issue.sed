# ============================================================================
# bdc_write_issue.sed
# A second group's SPLIT is sent while a split runs
# ============================================================================

# An overflowing write of another group starts a split even while one is
# active, so two SPLIT records, and then two SPLIT_END records, are on their
# way for the channel at once.
s/assign start_split  = queue_line & ~held & ~split_active;/assign start_split  = queue_line \& ~held;/
