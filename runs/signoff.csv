name,figure,value
hazard_bank,bench_cycles,7863
hazard_bank,bench_latency_cycles_max,11
hazard_bank,bench_records_per_cycle,1.998
hazard_bank,cell_area_um2,3159.79
hazard_bank,core_area_um2,13708.3
hazard_bank,die_area_um2,14254.5
hazard_bank,excepted_endpoints,8
hazard_bank,exceptions,8
hazard_bank,hold_slack_ns,0.006777
hazard_bank,max_delays_ns,5.889
hazard_bank,period_ns,0.889
hazard_bank,power_mw,60.2361
hazard_bank,setup_slack_ns,-0.004315
hazard_bank,synth_cells,18971
hazard_bank,timed_endpoints,16584
hazard_bank,wire_length_um,182334
hazard_bank-eco,bench_cycles,7863
hazard_bank-eco,bench_latency_cycles_max,11
hazard_bank-eco,bench_records_per_cycle,1.998
hazard_bank-eco,cell_area_um2,3163.44
hazard_bank-eco,core_area_um2,13708.3
hazard_bank-eco,die_area_um2,14254.5
hazard_bank-eco,excepted_endpoints,8
hazard_bank-eco,exceptions,8
hazard_bank-eco,hold_slack_ns,0.006777
hazard_bank-eco,max_delays_ns,5.889
hazard_bank-eco,period_ns,0.889
hazard_bank-eco,power_mw,60.2401
hazard_bank-eco,setup_slack_ns,-0.003795
hazard_bank-eco,synth_cells,18983
hazard_bank-eco,timed_endpoints,16584
hazard_bank-eco,wire_length_um,182584
merger,bench_cycles,7863
merger,bench_latency_cycles_max,11
merger,bench_records_per_cycle,1.998
merger,cell_area_um2,4862.14
merger,core_area_um2,10764.4
merger,die_area_um2,11408.9
merger,excepted_endpoints,8
merger,exceptions,8
merger,hold_slack_ns,0.004996
merger,max_delays_ns,5.889
merger,period_ns,0.889
merger,power_mw,45.7351
merger,setup_slack_ns,0.000128
merger,synth_cells,30215
merger,timed_endpoints,25432
merger,wire_length_um,295907
release_unit,bench_cycles,7863
release_unit,bench_latency_cycles_max,11
release_unit,bench_records_per_cycle,1.998
release_unit,cell_area_um2,3153.33
release_unit,core_area_um2,103446
release_unit,die_area_um2,105171
release_unit,excepted_endpoints,800
release_unit,exceptions,20
release_unit,hold_slack_ns,-0.01336
release_unit,max_delays_ns,15.889
release_unit,multicycles,3
release_unit,period_ns,0.889
release_unit,power_mw,301.734
release_unit,setup_slack_ns,0.000199
release_unit,synth_cells,14995
release_unit,timed_endpoints,20934
release_unit,wire_length_um,417152
release_unit-eco,bench_cycles,7863
release_unit-eco,bench_latency_cycles_max,11
release_unit-eco,bench_records_per_cycle,1.998
release_unit-eco,cell_area_um2,3153.33
release_unit-eco,core_area_um2,103446
release_unit-eco,die_area_um2,105171
release_unit-eco,excepted_endpoints,800
release_unit-eco,exceptions,20
release_unit-eco,hold_slack_ns,-0.01336
release_unit-eco,max_delays_ns,15.889
release_unit-eco,multicycles,3
release_unit-eco,period_ns,0.889
release_unit-eco,power_mw,301.751
release_unit-eco,setup_slack_ns,0.000199
release_unit-eco,synth_cells,14995
release_unit-eco,timed_endpoints,20934
release_unit-eco,wire_length_um,417152
