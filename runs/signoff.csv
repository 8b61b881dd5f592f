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
xpic_cru_150,bench_cycles,15800
xpic_cru_150,bench_latency_cycles,160
xpic_cru_150,bench_symbols_per_cycle,1
xpic_cru_150,cell_area_um2,784115
xpic_cru_150,core_area_um2,1.62062e+06
xpic_cru_150,die_area_um2,1.67739e+06
xpic_cru_150,excepted_endpoints,5130
xpic_cru_150,exceptions,19
xpic_cru_150,hold_slack_ns,0.105484
xpic_cru_150,max_delays_ns,23.334
xpic_cru_150,multicycles,3
xpic_cru_150,period_ns,6.667
xpic_cru_150,power_mw,78.358
xpic_cru_150,setup_slack_ns,0.411021
xpic_cru_150,synth_cells,46981
xpic_cru_150,timed_endpoints,23477
xpic_cru_150,wire_length_um,2.1047e+06
xpic_cru_a512,bench_cycles,15800
xpic_cru_a512,bench_latency_cycles,160
xpic_cru_a512,bench_symbols_per_cycle,1
xpic_cru_a512,cell_area_um2,758642
xpic_cru_a512,core_area_um2,1.62062e+06
xpic_cru_a512,die_area_um2,1.67739e+06
xpic_cru_a512,excepted_endpoints,4746
xpic_cru_a512,exceptions,19
xpic_cru_a512,hold_slack_ns,0.111276
xpic_cru_a512,max_delays_ns,25
xpic_cru_a512,multicycles,3
xpic_cru_a512,period_ns,7.5
xpic_cru_a512,power_mw,93.8505
xpic_cru_a512,setup_slack_ns,0.676034
xpic_cru_a512,synth_cells,46969
xpic_cru_a512,timed_endpoints,21723
xpic_cru_a512,wire_length_um,2.17072e+06
xpic_cru_compact,bench_cycles,15800
xpic_cru_compact,bench_latency_cycles,160
xpic_cru_compact,bench_symbols_per_cycle,1
xpic_cru_compact,cell_area_um2,753168
xpic_cru_compact,core_area_um2,1.21074e+06
xpic_cru_compact,die_area_um2,1.47964e+06
xpic_cru_compact,excepted_endpoints,4714
xpic_cru_compact,exceptions,19
xpic_cru_compact,hold_slack_ns,0.098886
xpic_cru_compact,max_delays_ns,25
xpic_cru_compact,multicycles,3
xpic_cru_compact,period_ns,7.5
xpic_cru_compact,power_mw,90.3671
xpic_cru_compact,setup_slack_ns,0.686548
xpic_cru_compact,synth_cells,46981
xpic_cru_compact,timed_endpoints,21659
xpic_cru_compact,wire_length_um,2.06963e+06
xpic_cru_lp,bench_cycles,15800
xpic_cru_lp,bench_latency_cycles,160
xpic_cru_lp,bench_symbols_per_cycle,1
xpic_cru_lp,cell_area_um2,769649
xpic_cru_lp,core_area_um2,1.62062e+06
xpic_cru_lp,die_area_um2,1.67739e+06
xpic_cru_lp,excepted_endpoints,5134
xpic_cru_lp,exceptions,19
xpic_cru_lp,hold_slack_ns,0.085697
xpic_cru_lp,max_delays_ns,25
xpic_cru_lp,multicycles,3
xpic_cru_lp,period_ns,7.5
xpic_cru_lp,power_mw,87.5282
xpic_cru_lp,setup_slack_ns,0.071055
xpic_cru_lp,synth_cells,47019
xpic_cru_lp,timed_endpoints,23503
xpic_cru_lp,wire_length_um,1.99613e+06
xpic_cru_t3,bench_cycles,15800
xpic_cru_t3,bench_latency_cycles,160
xpic_cru_t3,bench_symbols_per_cycle,1
xpic_cru_t3,cell_area_um2,961514
xpic_cru_t3,core_area_um2,2.12897e+06
xpic_cru_t3,die_area_um2,2.19399e+06
xpic_cru_t3,excepted_endpoints,6780
xpic_cru_t3,exceptions,19
xpic_cru_t3,hold_slack_ns,0.087894
xpic_cru_t3,max_delays_ns,25
xpic_cru_t3,multicycles,3
xpic_cru_t3,period_ns,7.5
xpic_cru_t3,power_mw,79.7978
xpic_cru_t3,setup_slack_ns,0.816829
xpic_cru_t3,synth_cells,59057
xpic_cru_t3,timed_endpoints,27883
xpic_cru_t3,wire_length_um,3.0489e+06
