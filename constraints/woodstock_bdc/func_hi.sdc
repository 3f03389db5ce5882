# ============================================================================
# func_hi.sdc
# Top level, functional mode on mclk_hi
# ============================================================================

set channel_source mclk_hi
set stopped_source mclk_lo
source [file join [file dirname [info script]] functional.sdc]
