# the L2 port stays open in the cycle after an accepted write
s/^\(  PORT_WRITE_BUBBLE *\): true;/\1: false;/
