name,figure,value
narok_irc,bench_accumulate_cycles,2476
narok_irc,cell_area_um2,1.3736e+06
narok_irc,core_area_um2,3.96661e+06
narok_irc,die_area_um2,4.05558e+06
narok_irc,excepted_endpoints,20588
narok_irc,exceptions,7
narok_irc,hold_slack_ns,0.056497
narok_irc,max_delays_ns,10
narok_irc,period_ns,7.142
narok_irc,power_mw,52.335
narok_irc,setup_slack_ns,0.475542
narok_irc,synth_cells,62678
narok_irc,timed_endpoints,66004
narok_irc,wire_length_um,4.73141e+06
narok_irc-b,bench_accumulate_cycles,2476
narok_irc-b,cell_area_um2,1.37702e+06
narok_irc-b,core_area_um2,3.96661e+06
narok_irc-b,die_area_um2,4.05558e+06
narok_irc-b,eco_instances,269
narok_irc-b,excepted_endpoints,20620
narok_irc-b,exceptions,7
narok_irc-b,hold_slack_ns,0.05679
narok_irc-b,max_delays_ns,10
narok_irc-b,period_ns,7.142
narok_irc-b,power_mw,52.4873
narok_irc-b,setup_slack_ns,0.472065
narok_irc-b,synth_cells,63065
narok_irc-b,timed_endpoints,66100
narok_irc-b,wire_length_um,4.79146e+06
