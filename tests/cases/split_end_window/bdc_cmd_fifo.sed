# ============================================================================
# bdc_cmd_fifo.sed
# Opens the command FIFO word gates in the fclk side's reset
# ============================================================================

# Every word then loads the command bus at each fclk edge of the reset,
# so a SPLIT_END that no push carried can stand at the head while the
# channel side still acts.
s/\.enable      (push & ~second & (write_ptr\[1:0\] == 2'(i))),/.enable      ((push \& ~second \& (write_ptr[1:0] == 2'(i))) | ~wr_rst_n),/
s/\.enable      (push & second & (write_ptr\[1:0\] == 2'(i))),/.enable      ((push \& second \& (write_ptr[1:0] == 2'(i))) | ~wr_rst_n),/
