# ============================================================================
# bdc_l2_port.sed
# Drops the held port behind a claim that meets a write
# ============================================================================

# A claim that falls on an accepted write then lands on the write's own
# bubble, which the split engine may not use, so under a write stream
# whose accepts meet the claims the split never gets a slot.
s/claim_held <= bubble & accept & l2_req_write;/claim_held <= 1'b0;/
