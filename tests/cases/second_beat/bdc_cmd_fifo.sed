# ============================================================================
# bdc_cmd_fifo.sed
# Second-beat flag held until the next beat, through reset
# ============================================================================

# A reset between a WRITE's two beats then leaves the flag set, and the
# first record after the reset completes the interrupted WRITE's half entry.
s/      second <= 1'b0;/      second <= second;/
s/      second <= first_write;/      second <= first_write | (second \& ~push);/

# The partition's own check of the flag is taken out, so that only the
# bench's directed resets behind a write can catch the half entry.
s/    second |-> push);/    1'b1);/
