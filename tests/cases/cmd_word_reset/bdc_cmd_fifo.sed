# ============================================================================
# bdc_cmd_fifo.sed
# Opens the command FIFO word gates in the fclk side's reset
# ============================================================================

# The words then load the command bus at each fclk edge of the reset,
# which the gate rules must refuse.
s/\.enable      (push & ~second & (write_ptr\[1:0\] == 2'(i))),/.enable      ((push \& ~second \& (write_ptr[1:0] == 2'(i))) | ~wr_rst_n),/
s/\.enable      (push & second & (write_ptr\[1:0\] == 2'(i))),/.enable      ((push \& second \& (write_ptr[1:0] == 2'(i))) | ~wr_rst_n),/
