name,figure,value
bdc_channel,bench_cycles,33441
bdc_channel,bench_full_load_end_ns,30566.4
bdc_channel,bench_full_load_start_ns,14675.4
bdc_channel,bench_hit_lines_per_1000_cycles,1000
bdc_channel,bench_idle_end_ns,32696.4
bdc_channel,bench_idle_start_ns,30696.4
bdc_channel,bench_write_accepts_per_1000_cycles,500
bdc_channel,bench_write_accepts_per_1000_cycles_lo,500
bdc_channel,bench_write_acks_per_1000_cycles_hi,500
bdc_channel,bench_write_acks_per_1000_cycles_lo,500
bdc_channel,cell_area_um2,6619.55
bdc_channel,core_area_um2,9883.14
bdc_channel,die_area_um2,10317.3
bdc_channel,excepted_endpoints,3272
bdc_channel,exceptions,8
bdc_channel,hold_slack_ns,0.007123
bdc_channel,max_delays_ns,1
bdc_channel,period_ns,1
bdc_channel,power_mw,4.25383
bdc_channel,setup_slack_ns,0.012179
bdc_channel,synth_cells,24486
bdc_channel,timed_endpoints,71914
bdc_channel,wire_length_um,258165
woodstock_bdc,bench_cycles,33441
woodstock_bdc,bench_full_load_end_ns,30566.4
woodstock_bdc,bench_full_load_start_ns,14675.4
woodstock_bdc,bench_hit_lines_per_1000_cycles,1000
woodstock_bdc,bench_idle_end_ns,32696.4
woodstock_bdc,bench_idle_start_ns,30696.4
woodstock_bdc,bench_write_accepts_per_1000_cycles,500
woodstock_bdc,bench_write_accepts_per_1000_cycles_lo,500
woodstock_bdc,bench_write_acks_per_1000_cycles_hi,500
woodstock_bdc,bench_write_acks_per_1000_cycles_lo,500
woodstock_bdc,cell_area_um2,9162.52
woodstock_bdc,core_area_um2,78410.5
woodstock_bdc,die_area_um2,79079.7
woodstock_bdc,excepted_endpoints,684
woodstock_bdc,exceptions,16
woodstock_bdc,hold_slack_ns,0.013168
woodstock_bdc,max_delays_ns,1.75
woodstock_bdc,period_ns,1
woodstock_bdc,power_mw,96.5947
woodstock_bdc,setup_slack_ns,0.01048
woodstock_bdc,synth_cells,35742
woodstock_bdc,timed_endpoints,71343
woodstock_bdc,wire_length_um,998700
