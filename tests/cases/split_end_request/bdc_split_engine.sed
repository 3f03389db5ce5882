# ============================================================================
# bdc_split_engine.sed
# The split engine keeps a SPLIT request after starting it
# ============================================================================

# The engine no longer clears a channel's request when it takes it, so it
# runs the same split again and sends a second SPLIT_END for one SPLIT.
/else if (start && (next_channel == 2'(c))) begin/{
n
s/request\[c\] <= 1'b0;/request[c] <= 1'b1;/
}
