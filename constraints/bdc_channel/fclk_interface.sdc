# ============================================================================
# fclk_interface.sdc
# Partition budgets on the fclk ports toward the top
# ============================================================================

# A path between a top register and a partition register has one fclk
# cycle less 30 ps of setup uncertainty, 970 ps. Each level counts its port
# delays from its own mean clock arrival, so the top's share also holds the
# 100 ps of clock skew allowed across levels. The port delay is the top's
# share, and the partition keeps the rest.
#
#   Ports                Partition path                       Partition  Top
#   cmd_push, cmd_data   write pointer increment and free       400 ps   570 ps
#                        entry count, storage word enables
#   ret_pop              2:1 choices of the Gray pointer, the   240 ps   730 ps
#                        valid flop and the output gate enable,
#                        whose clock is a subtree early
#   ret_valid, ret_data  output register, the route to the      230 ps   740 ps
#                        north edge, and the hold buffers that
#                        scan shift's tester budget puts there
#   cmd_space, ch_ready  register and route to the north edge   270 ps   700 ps
#
# ret_pop is decided by the top's bank write arbiter from ret_valid and
# ret_data in the same cycle, so one path leaves the partition's output
# register and returns to its read pointer. Both of its ends are partition
# registers, so it needs no skew allowance. The top has 730 - 230 = 500 ps
# of it for the route to the arbiter, the arbiter's choice and the route
# back, of which its routed layout uses about 420 ps in flat timing. The
# gates of the return FIFO head take their clock a subtree before the mean
# arrival and have 50 ps of setup, so ret_pop's path needs about 225 ps.

# ---------------------------------------------------------------- inputs
set top_side [at_mean_arrival fclk]
set_input_delay {*}$top_side -max 570 [get_ports {cmd_push cmd_data*}]
set_input_delay {*}$top_side -max 730 [get_ports ret_pop]
set_input_delay {*}$top_side -min 0   [get_ports {cmd_push cmd_data* ret_pop}]

# ---------------------------------------------------------------- outputs
set_output_delay {*}$top_side -max 740 [get_ports {ret_valid ret_data*}]
set_output_delay {*}$top_side -max 700 [get_ports {cmd_space* ch_ready}]
set_output_delay {*}$top_side -min 0   [get_ports {ret_valid ret_data* cmd_space* ch_ready}]
