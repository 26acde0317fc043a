name,figure,value
cck_rsse,bench_decision_offset_cycles,1850
cck_rsse,bench_recursion_cycles,44
cck_rsse,bench_symbol_cycles,109
cck_rsse,cell_area_um2,2.4596e+06
cck_rsse,core_area_um2,4.957e+06
cck_rsse,decision_offset_spread,0
cck_rsse,die_area_um2,5.06061e+06
cck_rsse,excepted_endpoints,1908
cck_rsse,exceptions,10
cck_rsse,hold_slack_ns,0.116683
cck_rsse,max_delays_ns,6
cck_rsse,period_ns,6.666
cck_rsse,power_mw,59.5693
cck_rsse,setup_slack_ns,0.246211
cck_rsse,synth_cells,127950
cck_rsse,timed_endpoints,70115
cck_rsse,wire_length_um,1.06041e+07
cck_rsse_compact,bench_decision_offset_cycles,1850
cck_rsse_compact,bench_recursion_cycles,44
cck_rsse_compact,bench_symbol_cycles,109
cck_rsse_compact,cell_area_um2,2.47765e+06
cck_rsse_compact,core_area_um2,4.45775e+06
cck_rsse_compact,decision_offset_spread,0
cck_rsse_compact,die_area_um2,4.55169e+06
cck_rsse_compact,excepted_endpoints,1924
cck_rsse_compact,exceptions,10
cck_rsse_compact,hold_slack_ns,0.108816
cck_rsse_compact,max_delays_ns,6
cck_rsse_compact,period_ns,6.666
cck_rsse_compact,power_mw,60.4155
cck_rsse_compact,setup_slack_ns,0.176786
cck_rsse_compact,synth_cells,128112
cck_rsse_compact,timed_endpoints,70151
cck_rsse_compact,wire_length_um,1.01388e+07
cck_rsse_compact_eco,bench_decision_offset_cycles,1850
cck_rsse_compact_eco,bench_recursion_cycles,44
cck_rsse_compact_eco,bench_symbol_cycles,109
cck_rsse_compact_eco,cell_area_um2,2.47765e+06
cck_rsse_compact_eco,core_area_um2,4.45775e+06
cck_rsse_compact_eco,decision_offset_spread,0
cck_rsse_compact_eco,die_area_um2,4.55169e+06
cck_rsse_compact_eco,excepted_endpoints,1932
cck_rsse_compact_eco,exceptions,10
cck_rsse_compact_eco,hold_slack_ns,0.102543
cck_rsse_compact_eco,max_delays_ns,6
cck_rsse_compact_eco,period_ns,6.666
cck_rsse_compact_eco,power_mw,60.418
cck_rsse_compact_eco,setup_slack_ns,0.176499
cck_rsse_compact_eco,synth_cells,127982
cck_rsse_compact_eco,timed_endpoints,70164
cck_rsse_compact_eco,wire_length_um,1.01435e+07
cck_rsse_eco,bench_decision_offset_cycles,1850
cck_rsse_eco,bench_recursion_cycles,44
cck_rsse_eco,bench_symbol_cycles,109
cck_rsse_eco,cell_area_um2,2.46001e+06
cck_rsse_eco,core_area_um2,4.957e+06
cck_rsse_eco,decision_offset_spread,0
cck_rsse_eco,die_area_um2,5.06061e+06
cck_rsse_eco,excepted_endpoints,1924
cck_rsse_eco,exceptions,10
cck_rsse_eco,hold_slack_ns,0.116691
cck_rsse_eco,max_delays_ns,6
cck_rsse_eco,period_ns,6.666
cck_rsse_eco,power_mw,59.572
cck_rsse_eco,setup_slack_ns,0.246202
cck_rsse_eco,synth_cells,128112
cck_rsse_eco,timed_endpoints,70151
cck_rsse_eco,wire_length_um,1.06083e+07
