# ============================================================================
# netlist.sed
# Holds the root clock gates of both levels open
# ============================================================================

# The enable of every root gate (the partition's fclk and channel root
# gates, the top's datapath, request pipeline, bank write path and split
# engine root gates), and of any copy that the clock tree made of them, is
# tied high. The leaf gates stay as they are, because their enables are also
# the load enables of their registers, and a leaf gate held open corrupts
# the workload before its first window.
/root_gate\|u_datapath_gate/s/^\( *ICGx[0-9]*_ASAP7_75t_[A-Z]* [^ ]*  *(\)\.ENA([^)]*)/\1.ENA(1'b1)/
