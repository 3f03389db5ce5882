# ============================================================================
# clock_delay.sed
# Four delay cells ahead of one fclk flop
# ============================================================================

# Run with sed -z -E, which takes the whole netlist as one line. The flop
# is the command FIFO's earliest fclk sink; its clock pin moves behind a
# chain of HB4 cells hung on its own leaf net, added before endmodule.
s/(\\u_cmd_fifo\.g_word\[1\]\.word\[446\]\$_DFF_P_ +\(\.CLK\()([^)]+)\)(.*)\nendmodule/\1fault_clock_4)\3\n wire fault_clock_1;\n wire fault_clock_2;\n wire fault_clock_3;\n wire fault_clock_4;\n HB4xp67_ASAP7_75t_R fault_delay_1 (.A(\2), .Y(fault_clock_1));\n HB4xp67_ASAP7_75t_R fault_delay_2 (.A(fault_clock_1), .Y(fault_clock_2));\n HB4xp67_ASAP7_75t_R fault_delay_3 (.A(fault_clock_2), .Y(fault_clock_3));\n HB4xp67_ASAP7_75t_R fault_delay_4 (.A(fault_clock_3), .Y(fault_clock_4));\nendmodule/
