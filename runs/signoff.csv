name,figure,value
bdc_channel,bench_cycles,27311
bdc_channel,bench_full_load_end_ns,24434.4
bdc_channel,bench_full_load_start_ns,10140.4
bdc_channel,bench_hit_lines_per_1000_cycles,1000
bdc_channel,bench_idle_end_ns,26566.4
bdc_channel,bench_idle_start_ns,24566.4
bdc_channel,bench_write_accepts_per_1000_cycles,500
bdc_channel,cell_area_um2,6619.55
bdc_channel,core_area_um2,9883.14
bdc_channel,die_area_um2,10317.3
bdc_channel,excepted_endpoints,3272
bdc_channel,exceptions,8
bdc_channel,hold_slack_ns,0.007123
bdc_channel,max_delays_ns,1
bdc_channel,period_ns,1
bdc_channel,power_mw,3.43911
bdc_channel,setup_slack_ns,0.012179
bdc_channel,synth_cells,24486
bdc_channel,timed_endpoints,71914
bdc_channel,wire_length_um,258165
woodstock_bdc,bench_cycles,19731
woodstock_bdc,bench_full_load_end_ns,16863.4
woodstock_bdc,bench_full_load_start_ns,4840.4
woodstock_bdc,bench_hit_lines_per_1000_cycles,1000
woodstock_bdc,bench_idle_end_ns,18986.4
woodstock_bdc,bench_idle_start_ns,16986.4
woodstock_bdc,cell_area_um2,8833.74
woodstock_bdc,core_area_um2,84210.4
woodstock_bdc,die_area_um2,84656.6
woodstock_bdc,excepted_endpoints,684
woodstock_bdc,exceptions,16
woodstock_bdc,hold_slack_ns,0.01045
woodstock_bdc,max_delays_ns,1.75
woodstock_bdc,period_ns,1
woodstock_bdc,power_mw,90.3384
woodstock_bdc,setup_slack_ns,0.056663
woodstock_bdc,synth_cells,36229
woodstock_bdc,timed_endpoints,77082
woodstock_bdc,wire_length_um,1.12171e+06
