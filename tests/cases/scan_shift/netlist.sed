# ============================================================================
# netlist.sed
# Ties the scan input of one flop low
# ============================================================================

# Run with sed -z, which takes the whole netlist as one line, so that the
# count picks the 5000th scan input connection of the file.
s/\.SI([^)]*)/.SI(1'b0)/5000
