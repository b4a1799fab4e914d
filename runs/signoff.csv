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
geneva16_165_top,cell_area_um2,206127
geneva16_165_top,core_area_um2,2.74102e+06
geneva16_165_top,die_area_um2,2.79921e+06
geneva16_165_top,die_aspect_ratio,1.9997
geneva16_165_top,excepted_endpoints,1208
geneva16_165_top,exceptions,16
geneva16_165_top,hold_slack_ns,0.067592
geneva16_165_top,max_delays_ns,31.06
geneva16_165_top,period_ns,6.06
geneva16_165_top,power_mw,42.9065
geneva16_165_top,setup_slack_ns,0.143006
geneva16_165_top,synth_cells,5339
geneva16_165_top,timed_endpoints,10150
geneva16_165_top,wire_length_um,2.29073e+06
geneva16_165_top_eco,bench_latency_cycles,11
geneva16_165_top_eco,bench_throughput_pct,100
geneva16_165_top_eco,cell_area_um2,208467
geneva16_165_top_eco,core_area_um2,2.74102e+06
geneva16_165_top_eco,die_area_um2,2.79921e+06
geneva16_165_top_eco,die_aspect_ratio,1.9997
geneva16_165_top_eco,excepted_endpoints,1222
geneva16_165_top_eco,exceptions,16
geneva16_165_top_eco,hold_slack_ns,0.062612
geneva16_165_top_eco,max_delays_ns,31.06
geneva16_165_top_eco,period_ns,6.06
geneva16_165_top_eco,power_mw,43.0982
geneva16_165_top_eco,setup_slack_ns,0.109867
geneva16_165_top_eco,synth_cells,5123
geneva16_165_top_eco,timed_endpoints,10170
geneva16_165_top_eco,wire_length_um,2.26798e+06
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
geneva16_top,cell_area_um2,195493
geneva16_top,core_area_um2,2.74102e+06
geneva16_top,die_area_um2,2.79921e+06
geneva16_top,die_aspect_ratio,1.9997
geneva16_top,excepted_endpoints,1208
geneva16_top,exceptions,16
geneva16_top,hold_slack_ns,0.048919
geneva16_top,max_delays_ns,31.667
geneva16_top,outline_area_um2,2.79921e+06
geneva16_top,period_ns,6.667
geneva16_top,power_mw,40.3154
geneva16_top,setup_slack_ns,0.069976
geneva16_top,synth_cells,5003
geneva16_top,timed_endpoints,10150
geneva16_top,wire_length_um,2.26469e+06
geneva16_top_eco,bench_latency_cycles,11
geneva16_top_eco,bench_throughput_pct,100
geneva16_top_eco,cell_area_um2,197472
geneva16_top_eco,core_area_um2,2.74102e+06
geneva16_top_eco,die_area_um2,2.79921e+06
geneva16_top_eco,die_aspect_ratio,1.9997
geneva16_top_eco,excepted_endpoints,1222
geneva16_top_eco,exceptions,16
geneva16_top_eco,hold_slack_ns,0.08555
geneva16_top_eco,max_delays_ns,31.667
geneva16_top_eco,outline_area_um2,2.79921e+06
geneva16_top_eco,period_ns,6.667
geneva16_top_eco,power_mw,40.307
geneva16_top_eco,setup_slack_ns,0.302776
geneva16_top_eco,synth_cells,5022
geneva16_top_eco,timed_endpoints,10170
geneva16_top_eco,wire_length_um,2.26097e+06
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
geneva8_top,cell_area_um2,223082
geneva8_top,core_area_um2,2.53272e+06
geneva8_top,die_area_um2,2.58868e+06
geneva8_top,die_aspect_ratio,1.99968
geneva8_top,excepted_endpoints,1206
geneva8_top,exceptions,16
geneva8_top,hold_slack_ns,0.093551
geneva8_top,max_delays_ns,31.667
geneva8_top,outline_area_um2,2.58868e+06
geneva8_top,period_ns,6.667
geneva8_top,power_mw,35.2436
geneva8_top,setup_slack_ns,0.419988
geneva8_top,synth_cells,5004
geneva8_top,timed_endpoints,10138
geneva8_top,wire_length_um,2.14539e+06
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
geneva_top,cell_area_um2,207413
geneva_top,core_area_um2,3.10646e+06
geneva_top,die_area_um2,3.1684e+06
geneva_top,die_aspect_ratio,1.99971
geneva_top,excepted_endpoints,1224
geneva_top,exceptions,16
geneva_top,hold_slack_ns,0.098232
geneva_top,max_delays_ns,31.667
geneva_top,outline_area_um2,3.1684e+06
geneva_top,period_ns,6.667
geneva_top,power_mw,41.2262
geneva_top,setup_slack_ns,0.188281
geneva_top,synth_cells,5037
geneva_top,timed_endpoints,10170
geneva_top,wire_length_um,2.43073e+06
geneva_top_eco,bench_latency_cycles,11
geneva_top_eco,bench_throughput_pct,100
geneva_top_eco,cell_area_um2,202743
geneva_top_eco,core_area_um2,3.10646e+06
geneva_top_eco,die_area_um2,3.1684e+06
geneva_top_eco,die_aspect_ratio,1.99971
geneva_top_eco,excepted_endpoints,1224
geneva_top_eco,exceptions,16
geneva_top_eco,hold_slack_ns,0.021384
geneva_top_eco,max_delays_ns,31.667
geneva_top_eco,outline_area_um2,3.1684e+06
geneva_top_eco,period_ns,6.667
geneva_top_eco,power_mw,41.2958
geneva_top_eco,setup_slack_ns,0.451883
geneva_top_eco,synth_cells,5027
geneva_top_eco,timed_endpoints,10170
geneva_top_eco,wire_length_um,2.41736e+06
