# ============================================================================
# bdc_pkg.sed
# One write credit a channel instead of four
# ============================================================================

# One write a round trip on each channel is far below the port rule's
# rate, so writes spread over the channels get RETRY.
s/CREDITS        = 4;/CREDITS        = 1;/
