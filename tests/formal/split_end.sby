[tasks]
prove
faults lockstep
reach lockstep
window

[options]
prove: mode prove
prove: depth 8
faults: mode bmc
faults: depth 60
reach: mode bmc
reach: depth 200
window: mode bmc
window: depth 60
multiclock on

[engines]
prove: smtbmc yices
lockstep: abc bmc3
window: abc bmc3

[script]
prove:
read_slang --top split_end_formal bdc_pkg.sv bdc_sync.sv bdc_reset_sync.sv ICGx1_ASAP7_75t_R.sv bdc_clock_gate.sv bdc_cmd_fifo.sv bdc_ret_fifo.sv bdc_dispatcher.sv bdc_split_queue.sv bdc_write_issue.sv bdc_split_engine.sv bdc_command_path.sv bdc_cmd_reserve.sv bdc_bank_arbiter.sv split_end_formal.sv
--
faults:
read_slang -D LOCKSTEP --top split_end_formal bdc_pkg.sv bdc_sync.sv bdc_reset_sync.sv ICGx1_ASAP7_75t_R.sv bdc_clock_gate.sv bdc_cmd_fifo.sv bdc_ret_fifo.sv bdc_dispatcher.sv bdc_split_queue.sv bdc_write_issue.sv bdc_split_engine.sv bdc_command_path.sv bdc_cmd_reserve.sv bdc_bank_arbiter.sv split_end_formal.sv
--
reach:
read_slang -D LOCKSTEP -D REACH --top split_end_formal bdc_pkg.sv bdc_sync.sv bdc_reset_sync.sv ICGx1_ASAP7_75t_R.sv bdc_clock_gate.sv bdc_cmd_fifo.sv bdc_ret_fifo.sv bdc_dispatcher.sv bdc_split_queue.sv bdc_write_issue.sv bdc_split_engine.sv bdc_command_path.sv bdc_cmd_reserve.sv bdc_bank_arbiter.sv split_end_formal.sv
--
window:
read_slang -D REACH_WINDOW --top split_end_formal bdc_pkg.sv bdc_sync.sv bdc_reset_sync.sv ICGx1_ASAP7_75t_R.sv bdc_clock_gate.sv bdc_cmd_fifo.sv bdc_ret_fifo.sv bdc_dispatcher.sv bdc_split_queue.sv bdc_write_issue.sv bdc_split_engine.sv bdc_command_path.sv bdc_cmd_reserve.sv bdc_bank_arbiter.sv split_end_formal.sv
--
prep -top split_end_formal
memory_map
formalff -declockgate
opt_clean
select -set step_registers w:formal_clock %co:+[CLK] t:$dff %i
formalff -clk2ff @step_registers

[files]
bdc_pkg.sv
bdc_sync.sv
bdc_reset_sync.sv
ICGx1_ASAP7_75t_R.sv
bdc_clock_gate.sv
bdc_cmd_fifo.sv
bdc_ret_fifo.sv
bdc_dispatcher.sv
bdc_split_queue.sv
bdc_write_issue.sv
bdc_split_engine.sv
bdc_command_path.sv
bdc_cmd_reserve.sv
bdc_bank_arbiter.sv
split_end_formal.sv
