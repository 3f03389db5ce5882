# ============================================================================
# func_lo.sdc
# Channel partition, functional mode on mclk_lo
# ============================================================================

set channel_source mclk_lo
source [file join [file dirname [info script]] functional.sdc]
