name,figure,value
geneva16_165_tile,bench_latency_cycles,11
geneva16_165_tile,bench_throughput_pct,100
geneva16_165_tile,cell_area_um2,270841
geneva16_165_tile,core_area_um2,350098
geneva16_165_tile,die_area_um2,360276
geneva16_165_tile,excepted_endpoints,0
geneva16_165_tile,exceptions,2
geneva16_165_tile,hold_slack_ns,0.055203
geneva16_165_tile,period_ns,6.06
geneva16_165_tile,power_mw,6.78358
geneva16_165_tile,setup_slack_ns,0.258825
geneva16_165_tile,synth_cells,17060
geneva16_165_tile,timed_endpoints,7256
geneva16_165_tile,wire_length_um,551339
geneva16_165_top,bench_latency_cycles,11
geneva16_165_top,bench_throughput_pct,100
geneva16_165_top,cell_area_um2,199205
geneva16_165_top,core_area_um2,2.74102e+06
geneva16_165_top,die_area_um2,2.79921e+06
geneva16_165_top,die_aspect_ratio,1.9997
geneva16_165_top,excepted_endpoints,1204
geneva16_165_top,exceptions,16
geneva16_165_top,hold_slack_ns,0.062798
geneva16_165_top,max_delays_ns,31.06
geneva16_165_top,period_ns,6.06
geneva16_165_top,power_mw,42.5132
geneva16_165_top,setup_slack_ns,0.12559
geneva16_165_top,synth_cells,5040
geneva16_165_top,timed_endpoints,10589
geneva16_165_top,wire_length_um,2.27419e+06
geneva16_165_top_eco,bench_latency_cycles,11
geneva16_165_top_eco,bench_throughput_pct,100
geneva16_165_top_eco,cell_area_um2,198871
geneva16_165_top_eco,core_area_um2,2.74102e+06
geneva16_165_top_eco,die_area_um2,2.79921e+06
geneva16_165_top_eco,die_aspect_ratio,1.9997
geneva16_165_top_eco,excepted_endpoints,1220
geneva16_165_top_eco,exceptions,16
geneva16_165_top_eco,hold_slack_ns,0.102636
geneva16_165_top_eco,max_delays_ns,31.06
geneva16_165_top_eco,period_ns,6.06
geneva16_165_top_eco,power_mw,42.5463
geneva16_165_top_eco,setup_slack_ns,0.145695
geneva16_165_top_eco,synth_cells,5155
geneva16_165_top_eco,timed_endpoints,10612
geneva16_165_top_eco,wire_length_um,2.34515e+06
geneva16_tile,bench_latency_cycles,11
geneva16_tile,bench_throughput_pct,100
geneva16_tile,cell_area_um2,267123
geneva16_tile,core_area_um2,350098
geneva16_tile,die_area_um2,360276
geneva16_tile,excepted_endpoints,0
geneva16_tile,exceptions,2
geneva16_tile,hold_slack_ns,0.044962
geneva16_tile,period_ns,6.667
geneva16_tile,power_mw,6.61296
geneva16_tile,setup_slack_ns,0.239972
geneva16_tile,synth_cells,17035
geneva16_tile,timed_endpoints,7256
geneva16_tile,wire_length_um,574715
geneva16_top,bench_latency_cycles,11
geneva16_top,bench_throughput_pct,100
geneva16_top,cell_area_um2,198660
geneva16_top,core_area_um2,2.74102e+06
geneva16_top,die_area_um2,2.79921e+06
geneva16_top,die_aspect_ratio,1.9997
geneva16_top,excepted_endpoints,1206
geneva16_top,exceptions,16
geneva16_top,hold_slack_ns,0.079725
geneva16_top,max_delays_ns,31.667
geneva16_top,outline_area_um2,2.79921e+06
geneva16_top,period_ns,6.667
geneva16_top,power_mw,40.4775
geneva16_top,setup_slack_ns,0.233842
geneva16_top,synth_cells,4913
geneva16_top,timed_endpoints,10590
geneva16_top,wire_length_um,2.25e+06
geneva16_top_eco,bench_latency_cycles,11
geneva16_top_eco,bench_throughput_pct,100
geneva16_top_eco,cell_area_um2,199388
geneva16_top_eco,core_area_um2,2.74102e+06
geneva16_top_eco,die_area_um2,2.79921e+06
geneva16_top_eco,die_aspect_ratio,1.9997
geneva16_top_eco,excepted_endpoints,1220
geneva16_top_eco,exceptions,16
geneva16_top_eco,hold_slack_ns,0.083824
geneva16_top_eco,max_delays_ns,31.667
geneva16_top_eco,outline_area_um2,2.79921e+06
geneva16_top_eco,period_ns,6.667
geneva16_top_eco,power_mw,40.4416
geneva16_top_eco,setup_slack_ns,0.197024
geneva16_top_eco,synth_cells,4954
geneva16_top_eco,timed_endpoints,10612
geneva16_top_eco,wire_length_um,2.29975e+06
geneva8_tile,bench_latency_cycles,11
geneva8_tile,bench_throughput_pct,100
geneva8_tile,cell_area_um2,166700
geneva8_tile,core_area_um2,216345
geneva8_tile,die_area_um2,224372
geneva8_tile,excepted_endpoints,0
geneva8_tile,exceptions,2
geneva8_tile,hold_slack_ns,0.057787
geneva8_tile,period_ns,6.667
geneva8_tile,power_mw,5.00122
geneva8_tile,setup_slack_ns,0.29574
geneva8_tile,synth_cells,10580
geneva8_tile,timed_endpoints,4284
geneva8_tile,wire_length_um,354860
geneva8_top,bench_latency_cycles,11
geneva8_top,bench_throughput_pct,100
geneva8_top,cell_area_um2,210723
geneva8_top,core_area_um2,2.53272e+06
geneva8_top,die_area_um2,2.58868e+06
geneva8_top,die_aspect_ratio,1.99968
geneva8_top,excepted_endpoints,1204
geneva8_top,exceptions,16
geneva8_top,hold_slack_ns,0.127599
geneva8_top,max_delays_ns,31.667
geneva8_top,outline_area_um2,2.58868e+06
geneva8_top,period_ns,6.667
geneva8_top,power_mw,34.6818
geneva8_top,setup_slack_ns,0.325225
geneva8_top,synth_cells,4935
geneva8_top,timed_endpoints,10564
geneva8_top,wire_length_um,2.12602e+06
geneva_tile,bench_latency_cycles,11
geneva_tile,bench_throughput_pct,100
geneva_tile,cell_area_um2,317549
geneva_tile,core_area_um2,418310
geneva_tile,die_area_um2,429414
geneva_tile,excepted_endpoints,0
geneva_tile,exceptions,2
geneva_tile,hold_slack_ns,0.042624
geneva_tile,period_ns,6.667
geneva_tile,power_mw,6.73256
geneva_tile,setup_slack_ns,0.641871
geneva_tile,synth_cells,20221
geneva_tile,timed_endpoints,8742
geneva_tile,wire_length_um,631808
geneva_top,bench_latency_cycles,11
geneva_top,bench_throughput_pct,100
geneva_top,cell_area_um2,204554
geneva_top,core_area_um2,3.10646e+06
geneva_top,die_area_um2,3.1684e+06
geneva_top,die_aspect_ratio,1.99971
geneva_top,excepted_endpoints,1220
geneva_top,exceptions,16
geneva_top,hold_slack_ns,0.077714
geneva_top,max_delays_ns,31.667
geneva_top,outline_area_um2,3.1684e+06
geneva_top,period_ns,6.667
geneva_top,power_mw,41.4447
geneva_top,setup_slack_ns,0.041777
geneva_top,synth_cells,4941
geneva_top,timed_endpoints,10617
geneva_top,wire_length_um,2.43858e+06
geneva_top_eco,bench_latency_cycles,11
geneva_top_eco,bench_throughput_pct,100
geneva_top_eco,cell_area_um2,201026
geneva_top_eco,core_area_um2,3.10646e+06
geneva_top_eco,die_area_um2,3.1684e+06
geneva_top_eco,die_aspect_ratio,1.99971
geneva_top_eco,excepted_endpoints,1220
geneva_top_eco,exceptions,16
geneva_top_eco,hold_slack_ns,0.07619
geneva_top_eco,max_delays_ns,31.667
geneva_top_eco,outline_area_um2,3.1684e+06
geneva_top_eco,period_ns,6.667
geneva_top_eco,power_mw,41.0448
geneva_top_eco,setup_slack_ns,0.192773
geneva_top_eco,synth_cells,4942
geneva_top_eco,timed_endpoints,10617
geneva_top_eco,wire_length_um,2.39752e+06
