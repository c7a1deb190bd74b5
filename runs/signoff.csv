name,figure,value
hazard_bank,bench_cycles,7863
hazard_bank,bench_latency_cycles_max,11
hazard_bank,bench_records_per_cycle,1.998
hazard_bank,cell_area_um2,3275.44
hazard_bank,core_area_um2,13507.4
hazard_bank,die_area_um2,14044.9
hazard_bank,excepted_endpoints,8
hazard_bank,exceptions,8
hazard_bank,hold_slack_ns,0.000728
hazard_bank,max_delays_ns,5.889
hazard_bank,period_ns,0.889
hazard_bank,setup_slack_ns,-0.086672
hazard_bank,synth_cells,18628
hazard_bank,timed_endpoints,16432
hazard_bank,wire_length_um,161475
merger,bench_cycles,7863
merger,bench_latency_cycles_max,11
merger,bench_records_per_cycle,1.998
merger,cell_area_um2,5161.17
merger,core_area_um2,11901.7
merger,die_area_um2,12545.8
merger,excepted_endpoints,8
merger,exceptions,8
merger,hold_slack_ns,-0.028391
merger,max_delays_ns,5.889
merger,period_ns,0.889
merger,setup_slack_ns,-0.067675
merger,synth_cells,28607
merger,timed_endpoints,24234
merger,wire_length_um,281586
