name,figure,value
che_node,bench_occasion_cycles,8929
che_node,cell_area_um2,17839.6
che_node,core_area_um2,47038.1
che_node,die_area_um2,47999
che_node,excepted_endpoints,226
che_node,exceptions,26
che_node,hold_slack_ns,0.006077
che_node,max_delays_ns,1.30909
che_node,period_ns,0.90909
che_node,power_mw,82.3883
che_node,setup_slack_ns,0.018981
che_node,synth_cells,113816
che_node,timed_endpoints,85330
che_node,wire_length_um,755088
