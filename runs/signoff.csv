name,figure,value
rtc_slice,bench_cycles,10800
rtc_slice,bench_slice_cycles_per_tile,32
rtc_slice,cell_area_um2,7848.95
rtc_slice,core_area_um2,17855
rtc_slice,die_area_um2,18471.9
rtc_slice,excepted_endpoints,0
rtc_slice,exceptions,2
rtc_slice,hold_slack_ns,0.010987
rtc_slice,period_ns,1
rtc_slice,power_mw,31.9105
rtc_slice,setup_slack_ns,0.020232
rtc_slice,synth_cells,35870
rtc_slice,timed_endpoints,42811
rtc_slice,wire_length_um,346342
