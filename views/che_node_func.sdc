# che_node, mode func, written by make views from the routed block (ps, fF)
set_units -time ps -capacitance fF
###############################################################################
# Created by write_sdc
###############################################################################
current_design che_node
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 909.0900 [get_ports {core_clk}]
set_clock_uncertainty -setup 25.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name ctl_clk -period 1818.1799 [get_ports {ctl_clk}]
set_clock_uncertainty -setup 50.0000 ctl_clk
set_clock_uncertainty -hold 8.0000 ctl_clk
set_propagated_clock [get_clocks {ctl_clk}]
create_clock -name rx_clk -period 2034.5050 [get_ports {rx_clk}]
set_clock_uncertainty -setup 60.0000 rx_clk
set_clock_uncertainty -hold 8.0000 rx_clk
set_propagated_clock [get_clocks {rx_clk}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[0]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[10]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[11]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[1]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[2]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[3]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[4]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[5]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[6]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[7]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[8]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[9]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_araddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_arvalid}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_arvalid}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[0]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[10]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[11]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[1]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[2]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[3]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[4]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[5]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[6]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[7]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[8]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[9]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awaddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awvalid}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bready}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bready}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rready}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rready}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[0]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[10]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[11]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[12]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[13]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[14]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[15]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[16]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[17]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[18]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[19]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[1]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[20]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[21]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[22]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[23]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[24]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[25]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[26]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[27]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[28]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[29]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[2]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[30]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[31]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[3]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[4]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[5]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[6]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[7]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[8]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[9]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[0]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[0]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[1]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[1]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[2]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[2]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[3]}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wstrb[3]}]
set_input_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wvalid}]
set_input_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_peer_up}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_peer_up}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_credit}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_credit}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[0]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[10]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[11]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[12]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[13]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[14]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[15]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[16]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[17]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[18]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[19]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[1]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[20]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[21]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[22]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[23]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[24]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[25]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[26]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[27]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[28]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[29]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[2]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[30]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[31]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[32]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[33]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[34]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[35]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[36]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[37]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[38]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[39]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[3]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[40]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[41]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[42]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[43]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[44]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[45]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[46]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[47]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[48]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[49]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[4]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[50]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[51]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[52]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[53]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[54]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[55]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[56]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[57]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[58]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[59]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[5]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[60]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[61]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[62]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[63]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[6]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[7]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[8]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[9]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_valid}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_valid}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[0]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[10]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[11]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[12]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[13]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[14]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[15]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[16]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[17]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[18]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[19]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[1]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[20]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[21]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[22]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[23]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[24]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[25]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[26]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[27]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[28]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[29]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[2]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[30]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[31]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[32]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[33]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[34]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[35]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[36]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[37]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[38]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[39]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[3]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[40]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[41]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[42]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[43]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[44]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[45]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[46]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[47]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[48]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[49]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[4]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[50]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[51]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[52]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[53]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[54]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[55]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[56]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[57]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[58]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[59]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[5]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[60]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[61]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[62]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[63]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[6]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[7]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[8]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[9]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[0]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[0]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[1]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[1]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[2]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[2]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[3]}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_occ[3]}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_sop}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_sop}]
set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_valid}]
set_input_delay 815.0000 -clock [get_clocks {rx_clk}] -max -add_delay -reference_pin [get_pins {u_pil_rx.port_data[59]$_DFF_P_/CLK}] [get_ports {pil_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_ready}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_peer_up}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_peer_up}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[0]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[10]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[11]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[12]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[13]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[14]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[15]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[16]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[17]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[18]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[19]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[1]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[20]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[21]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[22]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[23]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[24]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[25]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[26]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[27]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[28]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[29]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[2]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[30]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[31]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[32]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[33]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[34]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[35]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[36]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[37]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[38]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[39]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[3]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[40]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[41]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[42]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[43]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[44]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[45]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[46]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[47]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[48]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[49]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[4]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[50]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[51]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[52]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[53]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[54]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[55]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[56]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[57]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[58]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[59]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[5]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[60]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[61]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[62]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[63]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[6]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[7]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[8]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[9]}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_valid}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_credit}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_credit}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_arready}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_arready}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awready}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_awready}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bresp[0]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bresp[1]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bvalid}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_bvalid}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_irq}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_irq}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[0]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[10]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[11]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[12]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[13]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[14]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[15]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[16]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[17]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[18]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[19]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[1]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[20]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[21]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[22]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[23]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[24]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[25]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[26]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[27]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[28]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[29]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[2]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[30]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[31]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[3]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[4]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[5]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[6]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[7]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[8]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[9]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rresp[0]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rresp[1]}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rvalid}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wready}]
set_output_delay 820.0000 -clock [get_clocks {ctl_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.fallback_stage_lo[7]$_SDFFE_PP1P_/CLK}] [get_ports {axi_wready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_link_up}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_link_up}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[0]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[10]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[11]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[12]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[13]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[14]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[15]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[16]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[17]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[18]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[19]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[1]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[20]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[21]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[22]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[23]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[24]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[25]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[26]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[27]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[28]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[29]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[2]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[30]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[31]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[32]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[33]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[34]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[35]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[36]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[37]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[38]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[39]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[3]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[40]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[41]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[42]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[43]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[44]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[45]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[46]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[47]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[48]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[49]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[4]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[50]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[51]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[52]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[53]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[54]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[55]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[56]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[57]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[58]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[59]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[5]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[60]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[61]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[62]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[63]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[6]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[7]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[8]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[9]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_valid}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_stat_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_credit}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {e_thr_credit}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[0]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[100]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[101]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[102]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[103]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[104]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[105]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[106]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[107]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[108]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[109]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[10]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[110]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[111]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[112]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[113]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[114]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[115]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[116]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[117]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[118]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[119]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[11]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[120]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[121]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[122]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[123]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[124]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[125]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[126]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[127]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[12]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[13]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[14]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[15]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[16]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[17]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[18]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[19]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[1]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[20]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[21]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[22]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[23]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[24]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[25]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[26]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[27]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[28]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[29]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[2]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[30]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[31]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[32]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[33]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[34]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[35]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[36]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[37]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[38]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[39]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[3]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[40]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[41]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[42]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[43]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[44]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[45]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[46]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[47]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[48]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[49]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[4]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[50]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[51]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[52]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[53]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[54]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[55]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[56]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[57]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[58]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[59]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[5]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[60]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[61]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[62]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[63]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[64]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[65]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[66]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[67]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[68]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[69]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[6]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[70]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[71]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[72]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[73]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[74]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[75]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[76]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[77]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[78]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[79]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[7]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[80]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[81]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[82]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[83]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[84]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[85]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[86]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[87]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[88]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[89]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[8]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[90]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[91]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[92]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[93]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[94]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[95]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[96]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[97]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[98]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[99]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[9]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_first}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_first}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_last}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[0]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[1]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[2]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[3]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_occ[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[0]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[1]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[2]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[3]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[4]}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_stream[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_valid}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {s_est_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 363.6360 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_link_up}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_link_up}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_credit}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_stat_credit}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[0]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[10]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[11]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[12]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[13]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[14]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[15]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[16]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[17]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[18]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[19]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[1]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[20]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[21]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[22]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[23]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[24]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[25]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[26]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[27]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[28]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[29]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[2]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[30]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[31]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[32]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[33]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[34]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[35]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[36]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[37]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[38]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[39]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[3]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[40]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[41]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[42]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[43]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[44]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[45]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[46]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[47]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[48]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[49]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[4]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[50]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[51]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[52]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[53]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[54]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[55]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[56]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[57]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[58]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[59]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[5]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[60]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[61]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[62]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[63]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[6]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[7]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[8]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[9]}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_valid}]
set_output_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_power_sums.low_square2[6][9]$_DFFE_PP_/CLK}] [get_ports {w_thr_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {scan_lockup_0_0}]\
           [get_cells {scan_lockup_12_0}]\
           [get_cells {scan_lockup_13_0}]\
           [get_cells {scan_lockup_1_0}]\
           [get_cells {scan_lockup_2_0}]\
           [get_cells {scan_lockup_2_1}]\
           [get_cells {scan_lockup_3_0}]\
           [get_cells {scan_lockup_3_1}]\
           [get_cells {scan_lockup_4_0}]\
           [get_cells {scan_lockup_7_0}]] 909.0900
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_pil_fifo.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][9]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 909.0900
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[0]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[1]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[2]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[3]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[4]$_SDFF_PP0_}]] 400.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rx_clk}]\
    -to [get_cells {u_ingress_corr.u_stray_sync.sync_q1$_SDFF_PP0_}] 909.0900
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rx_clk}]\
    -to [list [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[0]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[1]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[2]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[3]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[4]$_SDFF_PP0_}]] 400.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}]\
    -to [list [get_cells {u_core_rst_rx_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_core_rst_rx_sync.async_q1$_DFF_PN0__92}]\
           [get_cells {u_core_rst_rx_sync.async_q1$_DFF_PN0__93}]\
           [get_cells {u_core_rst_rx_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_core_rst_rx_sync.async_q2$_DFF_PN0__94}]\
           [get_cells {u_core_rst_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_core_rst_sync.async_q1$_DFF_PN0__95}]\
           [get_cells {u_core_rst_sync.async_q1$_DFF_PN0__96}]\
           [get_cells {u_core_rst_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_core_rst_sync.async_q2$_DFF_PN0__97}]] 909.0900
set_max_delay -ignore_clock_latency\
    -from [get_ports {ctl_rst_n}]\
    -to [list [get_cells {u_ctl_rst_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_ctl_rst_sync.async_q1$_DFF_PN0__98}]\
           [get_cells {u_ctl_rst_sync.async_q1$_DFF_PN0__99}]\
           [get_cells {u_ctl_rst_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_ctl_rst_sync.async_q2$_DFF_PN0__100}]] 909.0900
set_max_delay -ignore_clock_latency\
    -from [get_ports {rx_rst_n}]\
    -to [list [get_cells {u_rx_rst_core_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_rx_rst_core_sync.async_q1$_DFF_PN0__101}]\
           [get_cells {u_rx_rst_core_sync.async_q1$_DFF_PN0__102}]\
           [get_cells {u_rx_rst_core_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_rx_rst_core_sync.async_q2$_DFF_PN0__103}]\
           [get_cells {u_rx_rst_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_rx_rst_sync.async_q1$_DFF_PN0__104}]\
           [get_cells {u_rx_rst_sync.async_q1$_DFF_PN0__105}]\
           [get_cells {u_rx_rst_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_rx_rst_sync.async_q2$_DFF_PN0__106}]] 909.0900
set_false_path -hold\
    -from [list [get_cells {scan_lockup_0_0}]\
           [get_cells {scan_lockup_12_0}]\
           [get_cells {scan_lockup_13_0}]\
           [get_cells {scan_lockup_1_0}]\
           [get_cells {scan_lockup_2_0}]\
           [get_cells {scan_lockup_2_1}]\
           [get_cells {scan_lockup_3_0}]\
           [get_cells {scan_lockup_3_1}]\
           [get_cells {scan_lockup_4_0}]\
           [get_cells {scan_lockup_7_0}]]
set_false_path -hold\
    -from [list [get_cells {u_pil_fifo.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[10][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[11][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[12][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[13][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[14][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[15][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[3][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[4][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[5][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[6][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[7][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[8][9]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][0]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][10]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][11]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][12]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][13]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][14]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][15]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][16]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][17]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][18]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][19]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][1]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][20]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][21]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][22]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][23]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][24]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][25]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][26]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][27]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][28]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][29]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][2]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][30]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][31]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][32]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][33]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][34]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][35]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][36]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][37]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][38]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][39]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][3]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][40]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][41]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][42]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][43]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][44]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][45]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][46]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][47]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][48]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][49]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][4]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][50]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][51]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][52]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][53]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][54]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][55]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][56]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][57]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][58]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][59]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][5]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][60]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][61]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][62]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][63]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][64]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][65]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][66]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][67]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][68]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][69]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][6]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][7]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][8]$_DFFE_PP_}]\
           [get_cells {u_pil_fifo.storage[9][9]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[0]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[1]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[2]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[3]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_rd_gray_sync.sync_q1[4]$_SDFF_PP0_}]]
set_false_path -hold\
    -from [get_clocks {rx_clk}]\
    -to [list [get_cells {u_ingress_corr.u_stray_sync.sync_q1$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[0]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[1]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[2]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[3]$_SDFF_PP0_}]\
           [get_cells {u_pil_fifo.u_wr_gray_sync.sync_q1[4]$_SDFF_PP0_}]]
set_false_path -hold\
    -from [get_ports {core_rst_n}]\
    -to [list [get_cells {u_core_rst_rx_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_core_rst_rx_sync.async_q1$_DFF_PN0__92}]\
           [get_cells {u_core_rst_rx_sync.async_q1$_DFF_PN0__93}]\
           [get_cells {u_core_rst_rx_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_core_rst_rx_sync.async_q2$_DFF_PN0__94}]\
           [get_cells {u_core_rst_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_core_rst_sync.async_q1$_DFF_PN0__95}]\
           [get_cells {u_core_rst_sync.async_q1$_DFF_PN0__96}]\
           [get_cells {u_core_rst_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_core_rst_sync.async_q2$_DFF_PN0__97}]]
set_false_path -hold\
    -from [get_ports {ctl_rst_n}]\
    -to [list [get_cells {u_ctl_rst_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_ctl_rst_sync.async_q1$_DFF_PN0__98}]\
           [get_cells {u_ctl_rst_sync.async_q1$_DFF_PN0__99}]\
           [get_cells {u_ctl_rst_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_ctl_rst_sync.async_q2$_DFF_PN0__100}]]
set_false_path -hold\
    -from [get_ports {rx_rst_n}]\
    -to [list [get_cells {u_rx_rst_core_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_rx_rst_core_sync.async_q1$_DFF_PN0__101}]\
           [get_cells {u_rx_rst_core_sync.async_q1$_DFF_PN0__102}]\
           [get_cells {u_rx_rst_core_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_rx_rst_core_sync.async_q2$_DFF_PN0__103}]\
           [get_cells {u_rx_rst_sync.async_q1$_DFF_PN0_}]\
           [get_cells {u_rx_rst_sync.async_q1$_DFF_PN0__104}]\
           [get_cells {u_rx_rst_sync.async_q1$_DFF_PN0__105}]\
           [get_cells {u_rx_rst_sync.async_q2$_DFF_PN0_}]\
           [get_cells {u_rx_rst_sync.async_q2$_DFF_PN0__106}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {axi_arready}]
set_load -pin_load 4.0000 [get_ports {axi_awready}]
set_load -pin_load 4.0000 [get_ports {axi_bvalid}]
set_load -pin_load 4.0000 [get_ports {axi_irq}]
set_load -pin_load 4.0000 [get_ports {axi_rvalid}]
set_load -pin_load 4.0000 [get_ports {axi_wready}]
set_load -pin_load 4.0000 [get_ports {e_link_up}]
set_load -pin_load 4.0000 [get_ports {e_stat_valid}]
set_load -pin_load 4.0000 [get_ports {e_thr_credit}]
set_load -pin_load 4.0000 [get_ports {s_est_first}]
set_load -pin_load 4.0000 [get_ports {s_est_last}]
set_load -pin_load 4.0000 [get_ports {s_est_valid}]
set_load -pin_load 4.0000 [get_ports {w_link_up}]
set_load -pin_load 4.0000 [get_ports {w_stat_credit}]
set_load -pin_load 4.0000 [get_ports {w_thr_valid}]
set_load -pin_load 4.0000 [get_ports {axi_bresp[1]}]
set_load -pin_load 4.0000 [get_ports {axi_bresp[0]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[31]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[30]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[29]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[28]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[27]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[26]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[25]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[24]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[23]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[22]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[21]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[20]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[19]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[18]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[17]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[16]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[15]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[14]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[13]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[12]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[11]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[10]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[9]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[8]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[7]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[6]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[5]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[4]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[3]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[2]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[1]}]
set_load -pin_load 4.0000 [get_ports {axi_rdata[0]}]
set_load -pin_load 4.0000 [get_ports {axi_rresp[1]}]
set_load -pin_load 4.0000 [get_ports {axi_rresp[0]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[63]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[62]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[61]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[60]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[59]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[58]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[57]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[56]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[55]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[54]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[53]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[52]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[51]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[50]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[49]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[48]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[47]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[46]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[45]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[44]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[43]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[42]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[41]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[40]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[39]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[38]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[37]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[36]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[35]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[34]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[33]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[32]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[31]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[30]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[29]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[28]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[27]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[26]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[25]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[24]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[23]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[22]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[21]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[20]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[19]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[18]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[17]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[16]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[15]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[14]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[13]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[12]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[11]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[10]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[9]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[8]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[7]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[6]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[5]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[4]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[3]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[2]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[1]}]
set_load -pin_load 4.0000 [get_ports {e_stat_data[0]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[127]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[126]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[125]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[124]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[123]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[122]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[121]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[120]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[119]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[118]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[117]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[116]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[115]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[114]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[113]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[112]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[111]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[110]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[109]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[108]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[107]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[106]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[105]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[104]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[103]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[102]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[101]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[100]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[99]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[98]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[97]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[96]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[95]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[94]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[93]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[92]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[91]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[90]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[89]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[88]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[87]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[86]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[85]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[84]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[83]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[82]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[81]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[80]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[79]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[78]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[77]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[76]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[75]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[74]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[73]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[72]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[71]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[70]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[69]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[68]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[67]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[66]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[65]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[64]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[63]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[62]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[61]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[60]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[59]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[58]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[57]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[56]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[55]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[54]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[53]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[52]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[51]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[50]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[49]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[48]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[47]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[46]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[45]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[44]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[43]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[42]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[41]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[40]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[39]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[38]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[37]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[36]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[35]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[34]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[33]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[32]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[31]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[30]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[29]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[28]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[27]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[26]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[25]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[24]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[23]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[22]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[21]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[20]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[19]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[18]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[17]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[16]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[15]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[14]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[13]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[12]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[11]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[10]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[9]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[8]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[7]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[6]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[5]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[4]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[3]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[2]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[1]}]
set_load -pin_load 4.0000 [get_ports {s_est_data[0]}]
set_load -pin_load 4.0000 [get_ports {s_est_occ[3]}]
set_load -pin_load 4.0000 [get_ports {s_est_occ[2]}]
set_load -pin_load 4.0000 [get_ports {s_est_occ[1]}]
set_load -pin_load 4.0000 [get_ports {s_est_occ[0]}]
set_load -pin_load 4.0000 [get_ports {s_est_stream[4]}]
set_load -pin_load 4.0000 [get_ports {s_est_stream[3]}]
set_load -pin_load 4.0000 [get_ports {s_est_stream[2]}]
set_load -pin_load 4.0000 [get_ports {s_est_stream[1]}]
set_load -pin_load 4.0000 [get_ports {s_est_stream[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[15]}]
set_load -pin_load 4.0000 [get_ports {scan_out[14]}]
set_load -pin_load 4.0000 [get_ports {scan_out[13]}]
set_load -pin_load 4.0000 [get_ports {scan_out[12]}]
set_load -pin_load 4.0000 [get_ports {scan_out[11]}]
set_load -pin_load 4.0000 [get_ports {scan_out[10]}]
set_load -pin_load 4.0000 [get_ports {scan_out[9]}]
set_load -pin_load 4.0000 [get_ports {scan_out[8]}]
set_load -pin_load 4.0000 [get_ports {scan_out[7]}]
set_load -pin_load 4.0000 [get_ports {scan_out[6]}]
set_load -pin_load 4.0000 [get_ports {scan_out[5]}]
set_load -pin_load 4.0000 [get_ports {scan_out[4]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[63]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[62]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[61]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[60]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[59]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[58]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[57]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[56]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[55]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[54]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[53]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[52]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[51]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[50]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[49]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[48]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[47]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[46]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[45]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[44]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[43]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[42]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[41]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[40]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[39]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[38]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[37]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[36]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[35]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[34]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[33]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[32]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[31]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[30]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[29]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[28]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[27]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[26]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[25]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[24]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[23]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[22]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[21]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[20]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[19]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[18]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[17]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[16]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[15]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[14]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[13]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[12]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[11]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[10]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[9]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[8]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[7]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[6]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[5]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[4]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[3]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[2]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[1]}]
set_load -pin_load 4.0000 [get_ports {w_thr_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_arvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_bready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_rready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_peer_up}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_stat_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_sop}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_est_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_peer_up}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_thr_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_araddr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_awaddr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wstrb[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wstrb[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wstrb[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axi_wstrb[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {e_thr_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_occ[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_occ[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_occ[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pil_occ[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {w_stat_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
###############################################################################
# Design Rules
###############################################################################
