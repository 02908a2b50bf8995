name,figure,value
narok_irc,bench_accumulate_cycles,2476
narok_irc,cell_area_um2,1.41445e+06
narok_irc,core_area_um2,3.96661e+06
narok_irc,die_area_um2,4.05558e+06
narok_irc,excepted_endpoints,20780
narok_irc,exceptions,7
narok_irc,hold_slack_ns,0.07917
narok_irc,max_delays_ns,10
narok_irc,period_ns,7.142
narok_irc,power_mw,56.9995
narok_irc,setup_slack_ns,0.583978
narok_irc,synth_cells,62751
narok_irc,timed_endpoints,66388
narok_irc,wire_length_um,4.72846e+06
narok_irc-a1,bench_accumulate_cycles,2476
narok_irc-a1,cell_area_um2,1.41445e+06
narok_irc-a1,core_area_um2,3.96661e+06
narok_irc-a1,die_area_um2,4.05558e+06
narok_irc-a1,excepted_endpoints,20780
narok_irc-a1,exceptions,7
narok_irc-a1,hold_slack_ns,0.07917
narok_irc-a1,max_delays_ns,10
narok_irc-a1,period_ns,7.142
narok_irc-a1,power_mw,57.003
narok_irc-a1,setup_slack_ns,0.20002
narok_irc-a1,synth_cells,62716
narok_irc-a1,timed_endpoints,66388
narok_irc-a1,wire_length_um,4.73042e+06
narok_irc-b,bench_accumulate_cycles,2476
narok_irc-b,cell_area_um2,1.4178e+06
narok_irc-b,core_area_um2,3.96661e+06
narok_irc-b,die_area_um2,4.05558e+06
narok_irc-b,eco_instances,263
narok_irc-b,excepted_endpoints,20812
narok_irc-b,exceptions,7
narok_irc-b,hold_slack_ns,0.07926
narok_irc-b,max_delays_ns,10
narok_irc-b,period_ns,7.142
narok_irc-b,power_mw,57.1392
narok_irc-b,setup_slack_ns,0.58226
narok_irc-b,synth_cells,62857
narok_irc-b,timed_endpoints,66484
narok_irc-b,wire_length_um,4.77528e+06
narok_irc-b1,bench_accumulate_cycles,2476
narok_irc-b1,cell_area_um2,1.4178e+06
narok_irc-b1,core_area_um2,3.96661e+06
narok_irc-b1,die_area_um2,4.05558e+06
narok_irc-b1,eco_instances,0
narok_irc-b1,excepted_endpoints,20812
narok_irc-b1,exceptions,7
narok_irc-b1,hold_slack_ns,0.07926
narok_irc-b1,max_delays_ns,10
narok_irc-b1,period_ns,7.142
narok_irc-b1,power_mw,57.1426
narok_irc-b1,setup_slack_ns,0.179655
narok_irc-b1,synth_cells,63004
narok_irc-b1,timed_endpoints,66484
narok_irc-b1,wire_length_um,4.77724e+06
