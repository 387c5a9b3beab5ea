name,figure,value
che_node,bench_occasion_cycles,8928
che_node,cell_area_um2,17718.4
che_node,core_area_um2,47038.1
che_node,die_area_um2,47999
che_node,excepted_endpoints,228
che_node,exceptions,26
che_node,hold_slack_ns,0.007317
che_node,max_delays_ns,1.30909
che_node,period_ns,0.90909
che_node,power_mw,82.1493
che_node,setup_slack_ns,0.021152
che_node,synth_cells,112117
che_node,timed_endpoints,84224
che_node,wire_length_um,745696
