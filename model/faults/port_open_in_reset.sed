# the partition's write port stays open until the timed reset, so a
# WRITE's second beat sent after the raw reset's assertion is taken
s/^\(  PORT_CLOSES_AT_ASSERTION *\): true;/\1: false;/
