# ============================================================================
# func_lo.sdc
# Top level, functional mode on mclk_lo
# ============================================================================

set channel_source mclk_lo
set stopped_source mclk_hi
source [file join [file dirname [info script]] functional.sdc]
