name,figure,value
che_node,bench_occasion_cycles,8928
che_node,cell_area_um2,17697.6
che_node,core_area_um2,47038.1
che_node,die_area_um2,47999
che_node,excepted_endpoints,226
che_node,exceptions,26
che_node,hold_slack_ns,0.00792
che_node,max_delays_ns,1.30909
che_node,period_ns,0.90909
che_node,power_mw,82.3935
che_node,setup_slack_ns,0.024287
che_node,synth_cells,112117
che_node,timed_endpoints,84242
che_node,wire_length_um,750177
