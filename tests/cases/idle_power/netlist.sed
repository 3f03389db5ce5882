# ============================================================================
# netlist.sed
# Holds the root clock gates of both levels open
# ============================================================================

# The enable of the partition's channel root gate and of the top's datapath
# root gate, and of any copy that the clock tree made of them, is tied high.
# The leaf gates stay as they are, because their enables are also the load
# enables of their registers, and a leaf gate held open corrupts the
# workload before its first window.
/u_root_gate\|u_datapath_gate/s/^\( *ICGx[0-9]*_ASAP7_75t_[A-Z]* [^ ]*  *(\)\.ENA([^)]*)/\1.ENA(1'b1)/
