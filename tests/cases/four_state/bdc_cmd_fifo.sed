# ============================================================================
# bdc_cmd_fifo.sed
# High half of a command entry unknown after every first beat
# ============================================================================

# The datasheet leaves bits 906:454 of a one-beat record's entry as an
# older WRITE left them, or unknown. The copy takes the unknown case every
# time: a record's first beat also writes X into the entry's high half,
# and only a WRITE's second beat writes it with data.
s/\.enable      (push & second & (write_ptr\[1:0\] == 2'(i))),/.enable      (push \& (write_ptr[1:0] == 2'(i))),/
s/word_high <= push_data\[HIGH_W-1:0\];/word_high <= second ? push_data[HIGH_W-1:0] : {HIGH_W{1'bx}};/
