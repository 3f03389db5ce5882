# ============================================================================
# woodstock_bdc.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/woodstock_bdc.limits.toml", "signoff/woodstock_bdc.supply.toml"]
design  = "designs/woodstock_bdc.json"

# The timing audits are single sessions that ran past the default time-out
# on a machine shared with the layout flow
patience = 3

# The partition's final views; the early check in CI names the views made
# from its placed database instead (-D views=build/woodstock_bdc/partition).
[vars]
views = "build/bdc_channel/views"

[files]
synth = "build/woodstock_bdc/1_synth.v"
def   = "build/woodstock_bdc/6_final.def"
gds   = "build/woodstock_bdc/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func_hi"
sdc  = ["constraints/woodstock_bdc/func_hi.sdc"]
vars = { PARTITION_VIEWS = "$views" }

[[mode]]
name = "func_lo"
sdc  = ["constraints/woodstock_bdc/func_lo.sdc"]
vars = { PARTITION_VIEWS = "$views" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/woodstock_bdc/scan_shift.sdc"]
vars = { PARTITION_VIEWS = "$views" }

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bdc_channel"
lef  = "$views/bdc_channel.lef"
gds  = "build/bdc_channel/6_final.gds"
lib  = { slow = "$views/bdc_channel_SS.lib", typical = "$views/bdc_channel_TT.lib", fast = "$views/bdc_channel_FF.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
from   = ["f_rst_n", "m_rst_n"]
to     = ["u_ch*.f_rst_n", "u_ch*.m_rst_n"]
reason = "raw resets into the partitions, which release them through their own reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["f_rst_n", "m_rst_n", "cfg_rst_n"]
reason = "raw domain resets, released through bdc_reset_sync in fclk and cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle", "u_counters.ack_toggle"]
reason = "register-port counter read, a toggle request and acknowledge between cfg_clk and fclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_index", "u_counters.read_data"]
reason = "register-port counter index and data, held while the toggles are apart"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.fill_enable", "channel_up", "u_reset.u_fclk_reset.timed_stage2", "u_ch*.rate_lo_active"]
reason = "fill enables into fclk, and channel, reset and clock rate status into cfg_clk for STATUS"

# The return FIFO words leave each partition on fclk: its final timing
# views time ret_data from fclk alone, so the top has no crossing there;
# the crossing into the FIFO lies inside the partition, whose own check
# takes it.

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_ch*.scan_in"]
reason = "scan chain inputs of the partitions, which the functional constraints leave untimed; in the functional modes scan_en is low, so no register takes them"

[[crossing]]
scheme = "other"
from   = ["u_regs.rate_lo"]
reason = "rate select, synchronized into each channel clock source inside every partition's clock mux"

# ---------------------------------------------------------------- unread inputs
# The interface leaves these bits unread: the byte offsets of the
# word-addressed register port and of the 64-byte line, and the write-data
# bits that no field of the register map holds (CONTROL has rate_lo in bit
# 0 and fill_enable in bits 7:4; the other registers are read-only).
[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]",
          "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
          "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
          "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
          "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "l2_req_addr[0]",
          "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]",
          "l2_req_addr[5]"]
reason = "cfg_addr[1:0] and l2_req_addr[5:0] are byte offsets that the interface ignores; cfg_wdata bits 31:8 and 3:1 hold no register field"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; scan_en is low in functional operation"
