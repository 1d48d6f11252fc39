name,figure,value
dpc_beam,bench_beam_samples_per_256,96
dpc_beam,bench_cycles,79935
dpc_beam,bench_latency_max_cycles,842
dpc_beam,bench_latency_min_cycles,842
dpc_beam,cell_area_um2,699460
dpc_beam,core_area_um2,1.83184e+06
dpc_beam,die_area_um2,1.8907e+06
dpc_beam,excepted_endpoints,0
dpc_beam,exceptions,3
dpc_beam,hold_slack_ns,0.076723
dpc_beam,period_ns,7.5
dpc_beam,power_mw,60.8679
dpc_beam,setup_slack_ns,0.408439
dpc_beam,synth_cells,38496
dpc_beam,timed_endpoints,26672
dpc_beam,wire_length_um,1.63249e+06
talus_dpc,bench_beam_samples_per_256,96
talus_dpc,bench_cycles,79935
talus_dpc,bench_latency_max_cycles,842
talus_dpc,bench_latency_min_cycles,842
talus_dpc,cell_area_um2,262622
talus_dpc,core_area_um2,1.21249e+07
talus_dpc,die_area_um2,1.22263e+07
talus_dpc,excepted_endpoints,2636
talus_dpc,exceptions,17
talus_dpc,hold_slack_ns,0.078642
talus_dpc,latency_spread_cycles,0
talus_dpc,max_delays_ns,7.5
talus_dpc,period_ns,7.5
talus_dpc,power_mw,275.166
talus_dpc,setup_slack_ns,0.204813
talus_dpc,synth_cells,4093
talus_dpc,timed_endpoints,13187
talus_dpc,wire_length_um,1.96304e+06
talus_dpc_eco,bench_beam_samples_per_256,96
talus_dpc_eco,bench_cycles,79935
talus_dpc_eco,bench_latency_max_cycles,842
talus_dpc_eco,bench_latency_min_cycles,842
talus_dpc_eco,cell_area_um2,266780
talus_dpc_eco,core_area_um2,1.21249e+07
talus_dpc_eco,die_area_um2,1.22263e+07
talus_dpc_eco,excepted_endpoints,2636
talus_dpc_eco,exceptions,17
talus_dpc_eco,hold_slack_ns,0.078704
talus_dpc_eco,latency_spread_cycles,0
talus_dpc_eco,max_delays_ns,7.5
talus_dpc_eco,period_ns,7.5
talus_dpc_eco,power_mw,280.113
talus_dpc_eco,setup_slack_ns,0.315898
talus_dpc_eco,synth_cells,4019
talus_dpc_eco,timed_endpoints,13175
talus_dpc_eco,wire_length_um,2.05189e+06
talus_dpc_metal,bench_beam_samples_per_256,96
talus_dpc_metal,bench_cycles,79935
talus_dpc_metal,bench_latency_max_cycles,842
talus_dpc_metal,bench_latency_min_cycles,842
talus_dpc_metal,cell_area_um2,266780
talus_dpc_metal,core_area_um2,1.21249e+07
talus_dpc_metal,die_area_um2,1.22263e+07
talus_dpc_metal,excepted_endpoints,2636
talus_dpc_metal,exceptions,17
talus_dpc_metal,hold_slack_ns,0.078704
talus_dpc_metal,latency_spread_cycles,0
talus_dpc_metal,max_delays_ns,7.5
talus_dpc_metal,period_ns,7.5
talus_dpc_metal,power_mw,280.111
talus_dpc_metal,setup_slack_ns,0.31592
talus_dpc_metal,synth_cells,4015
talus_dpc_metal,timed_endpoints,13177
talus_dpc_metal,wire_length_um,2.05242e+06
