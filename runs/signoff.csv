name,figure,value
geneva_tile,bench_latency_cycles,11
geneva_tile,bench_throughput_pct,100
geneva_tile,cell_area_um2,299683
geneva_tile,core_area_um2,418310
geneva_tile,die_area_um2,429414
geneva_tile,excepted_endpoints,0
geneva_tile,exceptions,2
geneva_tile,hold_slack_ns,0.07654
geneva_tile,period_ns,6.667
geneva_tile,power_mw,7.64102
geneva_tile,setup_slack_ns,0.298636
geneva_tile,synth_cells,19987
geneva_tile,timed_endpoints,8750
geneva_tile,wire_length_um,688678
geneva_top,bench_latency_cycles,11
geneva_top,bench_throughput_pct,100
geneva_top,cell_area_um2,176545
geneva_top,core_area_um2,3.10646e+06
geneva_top,die_area_um2,3.1684e+06
geneva_top,die_aspect_ratio,1.99971
geneva_top,excepted_endpoints,1202
geneva_top,exceptions,16
geneva_top,hold_slack_ns,0.072108
geneva_top,max_delays_ns,31.667
geneva_top,outline_area_um2,3.1684e+06
geneva_top,period_ns,6.667
geneva_top,power_mw,48.2967
geneva_top,setup_slack_ns,0.095253
geneva_top,synth_cells,4742
geneva_top,timed_endpoints,10580
geneva_top,wire_length_um,2.34203e+06
