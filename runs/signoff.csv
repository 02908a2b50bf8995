name,figure,value
narok_irc,bench_accumulate_cycles,2476
narok_irc,cell_area_um2,1.44383e+06
narok_irc,core_area_um2,4.13407e+06
narok_irc,die_area_um2,4.22514e+06
narok_irc,excepted_endpoints,20410
narok_irc,exceptions,7
narok_irc,hold_slack_ns,0.038928
narok_irc,max_delays_ns,10
narok_irc,period_ns,7.142
narok_irc,power_mw,84.5266
narok_irc,setup_slack_ns,0.410268
narok_irc,synth_cells,74233
narok_irc,timed_endpoints,65084
narok_irc,wire_length_um,5.388e+06
