# che_node, scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift mode selects scan_clk at every root mux, opens every clock gate
# through its test enable and puts every scan flop on its SI input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% and their setup
# and hold windows grow by 10% (the 50 ps hold becomes 55 ps).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# The flow's repair sessions set ::che_port_hold_margin (ps), which takes the
# minimum port budgets below 0 by that much, so that the registers at the
# ports keep that hold slack for the chip, which times the block from its
# views. Sign-off, the views and the hand-off constraints read the budgets
# as stated here, at 0.
set port_hold_min 0
if {[info exists ::che_port_hold_margin]} {
  set port_hold_min [expr {-$::che_port_hold_margin}]
}
set scan_outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$scan_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min $port_hold_min [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min $port_hold_min [get_ports scan_out*]

# functional ports
# The tester holds these steady during shift, but they still reach flops and
# outputs, so they are timed against scan_clk with the scan ports' budget.
set functional_in [get_ports {w_* e_* s_* pil_* axi_*} -filter "direction == input"]
set functional_out [get_ports {w_* e_* s_* pil_* axi_*} -filter "direction == output"]
set_input_delay {*}$scan_outside -max 1000 $functional_in
set_input_delay {*}$scan_outside -min $port_hold_min $functional_in
set_output_delay {*}$scan_outside -max 1000 $functional_out
set_output_delay {*}$scan_outside -min $port_hold_min $functional_out

# reset ports
# Each raw reset clears both flops of its reset synchronizers directly, in its
# own domain and, for core_rst_n and rx_rst_n, in the other FIFO domain. The
# release is retimed by those flops. One core period bounds the port to them,
# and the removal check is dropped.
set core_reset_sync [get_cells {u_core_rst_sync.async_q* u_core_rst_rx_sync.async_q*}]
set ctl_reset_sync [get_cells u_ctl_rst_sync.async_q*]
set rx_reset_sync [get_cells {u_rx_rst_sync.async_q* u_rx_rst_core_sync.async_q*}]
set_max_delay 909.09 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 909.09 -ignore_clock_latency -from [get_ports ctl_rst_n] -to $ctl_reset_sync
set_false_path -hold -from [get_ports ctl_rst_n] -to $ctl_reset_sync
set_max_delay 909.09 -ignore_clock_latency -from [get_ports rx_rst_n] -to $rx_reset_sync
set_false_path -hold -from [get_ports rx_rst_n] -to $rx_reset_sync
