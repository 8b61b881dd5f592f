name,figure,value
xpic_cru,bench_cycles,15800
xpic_cru,bench_latency_cycles,160
xpic_cru,bench_symbols_per_cycle,1
xpic_cru,cell_area_um2,765800
xpic_cru,core_area_um2,1.62062e+06
xpic_cru,die_area_um2,1.67739e+06
xpic_cru,excepted_endpoints,5122
xpic_cru,exceptions,19
xpic_cru,hold_slack_ns,0.055408
xpic_cru,max_delays_ns,25
xpic_cru,multicycles,3
xpic_cru,period_ns,7.5
xpic_cru,power_mw,69.1275
xpic_cru,setup_slack_ns,0.820993
xpic_cru,synth_cells,46810
xpic_cru,timed_endpoints,23465
xpic_cru,wire_length_um,2.06804e+06
xpic_cru-eco,bench_cycles,15800
xpic_cru-eco,bench_latency_cycles,160
xpic_cru-eco,bench_symbols_per_cycle,1
xpic_cru-eco,cell_area_um2,774050
xpic_cru-eco,core_area_um2,1.62062e+06
xpic_cru-eco,die_area_um2,1.67739e+06
xpic_cru-eco,excepted_endpoints,5128
xpic_cru-eco,exceptions,19
xpic_cru-eco,hold_slack_ns,0.05585
xpic_cru-eco,max_delays_ns,25
xpic_cru-eco,multicycles,3
xpic_cru-eco,period_ns,7.5
xpic_cru-eco,power_mw,69.1471
xpic_cru-eco,setup_slack_ns,0.823269
xpic_cru-eco,synth_cells,47021
xpic_cru-eco,timed_endpoints,23471
xpic_cru-eco,wire_length_um,2.07749e+06
xpic_cru-metal,bench_cycles,15800
xpic_cru-metal,bench_latency_cycles,160
xpic_cru-metal,bench_symbols_per_cycle,1
xpic_cru-metal,cell_area_um2,774050
xpic_cru-metal,core_area_um2,1.62062e+06
xpic_cru-metal,die_area_um2,1.67739e+06
xpic_cru-metal,excepted_endpoints,5130
xpic_cru-metal,exceptions,19
xpic_cru-metal,hold_slack_ns,0.05601
xpic_cru-metal,max_delays_ns,25
xpic_cru-metal,multicycles,3
xpic_cru-metal,period_ns,7.5
xpic_cru-metal,power_mw,69.1592
xpic_cru-metal,setup_slack_ns,0.823269
xpic_cru-metal,synth_cells,46981
xpic_cru-metal,timed_endpoints,23477
xpic_cru-metal,wire_length_um,2.08067e+06
xpic_cru-rev12,bench_cycles,15800
xpic_cru-rev12,bench_latency_cycles,160
xpic_cru-rev12,bench_symbols_per_cycle,1
xpic_cru-rev12,cell_area_um2,776877
xpic_cru-rev12,core_area_um2,1.62062e+06
xpic_cru-rev12,die_area_um2,1.67739e+06
xpic_cru-rev12,excepted_endpoints,5172
xpic_cru-rev12,exceptions,20
xpic_cru-rev12,hold_slack_ns,0.103029
xpic_cru-rev12,max_delays_ns,25
xpic_cru-rev12,multicycles,3
xpic_cru-rev12,period_ns,7.5
xpic_cru-rev12,power_mw,68.3575
xpic_cru-rev12,setup_slack_ns,0.895241
xpic_cru-rev12,synth_cells,47202
xpic_cru-rev12,timed_endpoints,23430
xpic_cru-rev12,wire_length_um,2.11837e+06
xpic_cru_150,bench_cycles,15800
xpic_cru_150,bench_latency_cycles,160
xpic_cru_150,bench_symbols_per_cycle,1
xpic_cru_150,cell_area_um2,786248
xpic_cru_150,core_area_um2,1.62062e+06
xpic_cru_150,die_area_um2,1.67739e+06
xpic_cru_150,excepted_endpoints,5172
xpic_cru_150,exceptions,20
xpic_cru_150,hold_slack_ns,0.096484
xpic_cru_150,max_delays_ns,23.334
xpic_cru_150,multicycles,3
xpic_cru_150,period_ns,6.667
xpic_cru_150,power_mw,77.269
xpic_cru_150,setup_slack_ns,0.407811
xpic_cru_150,synth_cells,47202
xpic_cru_150,timed_endpoints,23430
xpic_cru_150,wire_length_um,2.12969e+06
xpic_cru_a512,bench_cycles,15800
xpic_cru_a512,bench_latency_cycles,160
xpic_cru_a512,bench_symbols_per_cycle,1
xpic_cru_a512,cell_area_um2,759185
xpic_cru_a512,core_area_um2,1.62062e+06
xpic_cru_a512,die_area_um2,1.67739e+06
xpic_cru_a512,excepted_endpoints,4788
xpic_cru_a512,exceptions,20
xpic_cru_a512,hold_slack_ns,0.092474
xpic_cru_a512,max_delays_ns,25
xpic_cru_a512,multicycles,3
xpic_cru_a512,period_ns,7.5
xpic_cru_a512,power_mw,93.4244
xpic_cru_a512,setup_slack_ns,0.704238
xpic_cru_a512,synth_cells,47074
xpic_cru_a512,timed_endpoints,21628
xpic_cru_a512,wire_length_um,2.1368e+06
xpic_cru_compact,bench_cycles,15800
xpic_cru_compact,bench_latency_cycles,160
xpic_cru_compact,bench_symbols_per_cycle,1
xpic_cru_compact,cell_area_um2,759239
xpic_cru_compact,core_area_um2,1.21074e+06
xpic_cru_compact,die_area_um2,1.47964e+06
xpic_cru_compact,excepted_endpoints,4770
xpic_cru_compact,exceptions,20
xpic_cru_compact,hold_slack_ns,0.109243
xpic_cru_compact,max_delays_ns,25
xpic_cru_compact,multicycles,3
xpic_cru_compact,period_ns,7.5
xpic_cru_compact,power_mw,91.1489
xpic_cru_compact,setup_slack_ns,0.785952
xpic_cru_compact,synth_cells,47202
xpic_cru_compact,timed_endpoints,21610
xpic_cru_compact,wire_length_um,2.02968e+06
xpic_cru_lp,bench_cycles,15800
xpic_cru_lp,bench_latency_cycles,160
xpic_cru_lp,bench_symbols_per_cycle,1
xpic_cru_lp,cell_area_um2,771953
xpic_cru_lp,core_area_um2,1.62062e+06
xpic_cru_lp,die_area_um2,1.67739e+06
xpic_cru_lp,excepted_endpoints,5176
xpic_cru_lp,exceptions,20
xpic_cru_lp,hold_slack_ns,0.085587
xpic_cru_lp,max_delays_ns,25
xpic_cru_lp,multicycles,3
xpic_cru_lp,period_ns,7.5
xpic_cru_lp,power_mw,87.271
xpic_cru_lp,setup_slack_ns,0.087695
xpic_cru_lp,synth_cells,47531
xpic_cru_lp,timed_endpoints,23456
xpic_cru_lp,wire_length_um,1.97153e+06
xpic_cru_t3,bench_cycles,15800
xpic_cru_t3,bench_latency_cycles,160
xpic_cru_t3,bench_symbols_per_cycle,1
xpic_cru_t3,cell_area_um2,961434
xpic_cru_t3,core_area_um2,2.12897e+06
xpic_cru_t3,die_area_um2,2.19399e+06
xpic_cru_t3,excepted_endpoints,6822
xpic_cru_t3,exceptions,20
xpic_cru_t3,hold_slack_ns,0.099564
xpic_cru_t3,max_delays_ns,25
xpic_cru_t3,multicycles,3
xpic_cru_t3,period_ns,7.5
xpic_cru_t3,power_mw,79.149
xpic_cru_t3,setup_slack_ns,0.613455
xpic_cru_t3,synth_cells,59438
xpic_cru_t3,timed_endpoints,27836
xpic_cru_t3,wire_length_um,3.03488e+06
