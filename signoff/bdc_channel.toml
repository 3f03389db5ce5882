# ============================================================================
# bdc_channel.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/bdc_channel.limits.toml"
design  = "designs/bdc_channel.json"

# The timing audits are single sessions that ran past the default time-out
# on a machine shared with the layout flow
patience = 3

[files]
synth = "build/bdc_channel/1_synth.v"
def   = "build/bdc_channel/6_final.def"
gds   = "build/bdc_channel/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func_hi"
sdc  = ["constraints/bdc_channel/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc  = ["constraints/bdc_channel/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/bdc_channel/scan_shift.sdc"]

# ---------------------------------------------------------------- macros
# The top's SRAM stands among the RTL around the partition in the bench
[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- port budgets
# The partition's own budgets toward the top, derived in the constraints'
# fclk interface file. The DFI ports keep the top's figures.
[[timing.port]]
name     = ["cmd_push", "cmd_data*"]
modes    = ["func_hi", "func_lo"]
input_ns = [0.0, 0.57]

[[timing.port]]
name     = ["ret_pop"]
modes    = ["func_hi", "func_lo"]
input_ns = [0.0, 0.73]

[[timing.port]]
name      = ["ret_valid", "ret_data*"]
modes     = ["func_hi", "func_lo"]
output_ns = [0.0, 0.74]

[[timing.port]]
name      = ["cmd_space*", "ch_ready"]
modes     = ["func_hi", "func_lo"]
output_ns = [0.0, 0.7]

[[timing.port]]
name       = ["dfi*"]
modes      = ["func_hi", "func_lo"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff    = 10.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func_hi", "func_lo"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# In scan shift every port faces the tester
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- crossings
# The mux clears its mclk_lo enable straight from the raw channel reset, so
# that the mux falls back to mclk_hi even while mclk_lo is stopped. The
# enable's input is held low through the reset and after it, since the
# same reset sets the mclk_lo-side synchronizers below, so its release
# meets no change whether mclk_lo runs or not.
[[crossing]]
scheme = "other"
from   = ["m_rst_n"]
to     = ["u_clock_mux.lo_enable"]
reason = "raw channel reset clears the mux's mclk_lo enable at once; the enable's input stays low through the release, whether mclk_lo runs or not"

# The raw channel reset also clears the select synchronizer on the mux's
# mclk_lo side and sets the mclk_hi enable synchronizer there, because
# mclk_lo may take no edge during the reset. By the release their inputs
# hold the same values, since the reset forces the select low and clears
# rate_lo, and the mclk_hi enable rises within three mclk_hi edges of the
# assertion.
[[crossing]]
scheme = "reset"
from   = ["m_rst_n"]
to     = ["u_clock_mux.u_select_sync_lo.stage*", "u_clock_mux.u_hi_enable_sync.stage*"]
reason = "raw channel reset clears the mux's mclk_lo-side select synchronizer and sets its mclk_lo-side mclk_hi enable synchronizer; their inputs hold those values through the release"

[[crossing]]
scheme = "reset"
from   = ["f_rst_n", "m_rst_n"]
reason = "raw domain resets, released through bdc_reset_sync in fclk and the channel clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.write_*", "u_cmd_fifo.read_*", "u_ret_fifo.write_*", "u_ret_fifo.read_*"]
reason = "Gray-coded FIFO pointers, two stages on the reading side; synthesis may take the top bit from the binary pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.g_word*"]
reason = "command FIFO words, read only under the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ret_fifo.g_word*"]
to     = ["u_ret_fifo.head_data"]
reason = "return FIFO words, loaded into the fclk head register only under the synchronized write pointer"

[[crossing]]
scheme   = "synchroniser"
from     = ["rate_lo", "u_clock_mux.hi_enable", "u_clock_mux.lo_enable"]
gated_by = ["scan_mode", "m_rst_n"]
reason   = "clock mux select and each side's enable, synchronized into the other source's domain; the stages on the mclk_lo side take their reset values from the raw channel reset"

[[crossing]]
scheme = "synchroniser"
from   = ["channel_ready"]
reason = "channel ready level, synchronized into fclk"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; scan_en is low in functional operation"
