# ============================================================================
# bdc_write_issue.sed
# Split steps without DFI commands still wait for DFI entries
# ============================================================================

# The SPLIT of a group queued behind the running split needs only a return
# entry, but the copy also waits for a command entry and a beat entry. With
# the beat queue full behind the header, the SPLIT waits for the scheduler.
s/& (~split_request_dfi | ((cmd_free != 3'd0) & split_beats_fit))/\& (1'b0 | ((cmd_free != 3'd0) \& split_beats_fit))/
