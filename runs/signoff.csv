name,figure,value
itm,bench_cycles,33512
itm,bench_latency_extra_cycles,16
itm,bench_pixels_per_cycle,2
itm,cell_area_um2,9285.46
itm,core_area_um2,29774.5
itm,die_area_um2,30948.7
itm,excepted_endpoints,380
itm,exceptions,16
itm,hold_slack_ns,0.00992
itm,max_delays_ns,1
itm,period_ns,1
itm,power_mw,46.4582
itm,setup_slack_ns,0.031024
itm,standard_cell_power_mw,17.491
itm,synth_cells,60409
itm,throughput_gpixel_per_s,2
itm,timed_endpoints,37414
itm,wire_length_um,508158
