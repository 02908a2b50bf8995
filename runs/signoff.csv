name,figure,value
narok_irc,bench_accumulate_cycles,2476
narok_irc,cell_area_um2,1.44369e+06
narok_irc,core_area_um2,4.13407e+06
narok_irc,die_area_um2,4.22514e+06
narok_irc,excepted_endpoints,20410
narok_irc,exceptions,7
narok_irc,hold_slack_ns,0.053288
narok_irc,max_delays_ns,10
narok_irc,period_ns,7.142
narok_irc,power_mw,83.2241
narok_irc,setup_slack_ns,0.385961
narok_irc,synth_cells,74233
narok_irc,timed_endpoints,65084
narok_irc,wire_length_um,5.35173e+06
narok_irc-b,bench_accumulate_cycles,2476
narok_irc-b,cell_area_um2,1.44714e+06
narok_irc-b,core_area_um2,4.13407e+06
narok_irc-b,die_area_um2,4.22514e+06
narok_irc-b,eco_instances,276
narok_irc-b,excepted_endpoints,20442
narok_irc-b,exceptions,7
narok_irc-b,hold_slack_ns,0.05329
narok_irc-b,max_delays_ns,10
narok_irc-b,period_ns,7.142
narok_irc-b,power_mw,83.3686
narok_irc-b,setup_slack_ns,0.267202
narok_irc-b,synth_cells,74468
narok_irc-b,timed_endpoints,65180
narok_irc-b,wire_length_um,5.40819e+06
