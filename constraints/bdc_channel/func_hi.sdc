# ============================================================================
# func_hi.sdc
# Channel partition, functional mode on mclk_hi
# ============================================================================

set channel_source mclk_hi
source [file join [file dirname [info script]] functional.sdc]
