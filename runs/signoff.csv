name,figure,value
kopje_rtc,bench_bytes_per_cycle,128
kopje_rtc,bench_bytes_per_cycle_coded15,128
kopje_rtc,bench_bytes_per_cycle_mixed,128
kopje_rtc,bench_bytes_per_cycle_nan,128
kopje_rtc,bench_bytes_per_cycle_raw,128
kopje_rtc,bench_cycles,7049
kopje_rtc,bench_pack_lanes,8
kopje_rtc,bytes_per_cycle_per_lane,16
kopje_rtc,cell_area_um2,11300.9
kopje_rtc,core_area_um2,206031
kopje_rtc,die_area_um2,208187
kopje_rtc,excepted_endpoints,0
kopje_rtc,exceptions,1
kopje_rtc,hold_slack_ns,-0.01115
kopje_rtc,period_ns,1
kopje_rtc,power_mw,309.929
kopje_rtc,setup_slack_ns,-0.474093
kopje_rtc,synth_cells,35433
kopje_rtc,timed_endpoints,88262
kopje_rtc,wire_length_um,1.87318e+06
rtc_slice,bench_cycles,10800
rtc_slice,bench_slice_cycles_per_tile,32
rtc_slice,cell_area_um2,7762.98
rtc_slice,core_area_um2,17855
rtc_slice,die_area_um2,18454.1
rtc_slice,excepted_endpoints,0
rtc_slice,exceptions,1
rtc_slice,hold_slack_ns,0.011463
rtc_slice,period_ns,1
rtc_slice,power_mw,31.699
rtc_slice,setup_slack_ns,0.02655
rtc_slice,synth_cells,35813
rtc_slice,timed_endpoints,53093
rtc_slice,wire_length_um,337874
