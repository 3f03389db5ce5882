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
bdc_channel,cell_area_um2,6692.18
bdc_channel,core_area_um2,9883.14
bdc_channel,die_area_um2,10317.3
bdc_channel,excepted_endpoints,3284
bdc_channel,exceptions,8
bdc_channel,hold_slack_ns,0.009172
bdc_channel,max_delays_ns,1
bdc_channel,period_ns,1
bdc_channel,power_mw,4.29337
bdc_channel,setup_slack_ns,0.034205
bdc_channel,synth_cells,24557
bdc_channel,timed_endpoints,71908
bdc_channel,wire_length_um,261109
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
woodstock_bdc,cell_area_um2,9184.79
woodstock_bdc,core_area_um2,78410.5
woodstock_bdc,die_area_um2,79079.7
woodstock_bdc,excepted_endpoints,556
woodstock_bdc,exceptions,15
woodstock_bdc,hold_slack_ns,0.007017
woodstock_bdc,max_delays_ns,1.75
woodstock_bdc,period_ns,1
woodstock_bdc,power_mw,96.5702
woodstock_bdc,setup_slack_ns,0.011137
woodstock_bdc,synth_cells,36294
woodstock_bdc,timed_endpoints,70967
woodstock_bdc,wire_length_um,962926
