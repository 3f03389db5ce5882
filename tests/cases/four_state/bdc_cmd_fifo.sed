# ============================================================================
# bdc_cmd_fifo.sed
# High halves of the command entries left out of the reset load
# ============================================================================

# Every word of the command FIFO loads the bus while its domain is in reset,
# so a four-state run would find known bits in the high half of an entry
# that no WRITE has written. The datasheet leaves those bits unknown, and
# the four-state run takes them so: the high words then hold X until a
# WRITE's second beat writes them.
s/\.enable      ((push & second & (write_ptr\[1:0\] == 2'(i))) | ~wr_rst_n),/.enable      (push \& second \& (write_ptr[1:0] == 2'(i))),/
