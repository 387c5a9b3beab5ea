# che_node, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 909.09 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ctl_clk
# ctl_clk is the divide-by-2 of the same PLL with its rising edges on core_clk
# rising edges. Both clocks start at 0, so core-ctl paths are timed both ways.
create_clock -name ctl_clk -period 1818.18 -waveform {0 909.09} [get_ports ctl_clk]
set_clock_uncertainty -setup 50 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# rx_clk
create_clock -name rx_clk -period 2034.505 [get_ports rx_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional mode selects the functional clock at each root mux and keeps
# every scan flop on its D input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]
set rx_outside [at_mean_arrival rx_clk]

# west edge, adjacent node
set west_in [get_ports {w_stat_valid w_stat_data[*] w_thr_credit w_peer_up}]
set west_out [get_ports {w_stat_credit w_thr_valid w_thr_data[*] w_link_up}]
set_input_delay {*}$core_outside -max 360 $west_in
set_input_delay {*}$core_outside -min $port_hold_min $west_in
set_output_delay {*}$core_outside -max 360 $west_out
set_output_delay {*}$core_outside -min $port_hold_min $west_out

# east edge, adjacent node
set east_in [get_ports {e_stat_credit e_thr_valid e_thr_data[*] e_peer_up}]
set east_out [get_ports {e_stat_valid e_stat_data[*] e_thr_credit e_link_up}]
set_input_delay {*}$core_outside -max 360 $east_in
set_input_delay {*}$core_outside -min $port_hold_min $east_in
set_output_delay {*}$core_outside -max 360 $east_out
set_output_delay {*}$core_outside -min $port_hold_min $east_out

# south edge, MIMO detector
set south_in [get_ports s_est_ready]
set south_out [get_ports {s_est_valid s_est_data[*] s_est_stream[*] s_est_occ[*] s_est_first s_est_last}]
set_input_delay {*}$core_outside -max 450 $south_in
set_input_delay {*}$core_outside -min $port_hold_min $south_in
set_output_delay {*}$core_outside -max 450 $south_out
set_output_delay {*}$core_outside -min $port_hold_min $south_out

# north edge, pilot ingress
set pilot_in [get_ports {pil_valid pil_data[*] pil_sop pil_occ[*]}]
set_input_delay {*}$rx_outside -max 815 $pilot_in
set_input_delay {*}$rx_outside -min $port_hold_min $pilot_in

# north edge, AXI4-Lite
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_irq}]
set_input_delay {*}$ctl_outside -max 820 $axi_in
set_input_delay {*}$ctl_outside -min $port_hold_min $axi_in
set_output_delay {*}$ctl_outside -max 820 $axi_out
set_output_delay {*}$ctl_outside -min $port_hold_min $axi_out

# scan ports
# In func mode scan_en keeps every scan flop on D, so scan_in reaches only SI
# pins that are not selected and scan_out follows the Q of the last flop of
# its chain. Each port is timed against the clock of the flop that it meets,
# with 40% of that clock's period outside, the share that the chain, pilot
# and AXI ports have. Chains are stitched by location after placement, so the
# clock is looked up here, and a port that meets no flop yet stays on core_clk.
set outside_by_clock [dict create core_clk $core_outside ctl_clk $ctl_outside rx_clk $rx_outside]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set input [expr {[get_property $port direction] == "input"}]
  if {$input} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set clock core_clk
  foreach end $ends {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] > 0} {
      set clock [get_name [lindex [get_property [lindex $clock_pins 0] clocks] 0]]
      break
    }
  }
  set outside [dict get $outside_by_clock $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  if {$input} {
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min $port_hold_min $port
  } else {
    set_output_delay {*}$outside -max $budget $port
    set_output_delay {*}$outside -min $port_hold_min $port
  }
}

# scan lockup latches
# A chain passes from one clock tree to another only through a lockup latch.
# With scan_en at 0 no SI value is ever captured, but the kit's scan flops
# check SI whatever SE holds, so the latch-to-SI step would be timed between
# unrelated clocks at an arbitrary edge pair. In this mode the step is bounded
# by one core period without clock latency and its hold check is removed;
# shift times it on scan_clk. Before stitching there are no latches.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set_max_delay 909.09 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# rx to core crossings
# The Gray write pointer enters the core only through its synchronizer. The
# first stage is bounded at 400 ps so that the pointer bits arrive within one
# bit-to-bit skew budget, and its hold check across the asynchronous boundary
# is removed.
set write_pointer_sync [get_cells u_pil_fifo.u_wr_gray_sync.sync_q1*]
set_max_delay 400 -ignore_clock_latency -from [get_clocks rx_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks rx_clk] -to $write_pointer_sync

# FIFO words are read in the core only behind the synchronized write pointer,
# so they are stable for at least two core cycles. One core period bounds
# them and the hold check is removed.
set fifo_words [get_cells u_pil_fifo.storage*]
set_max_delay 909.09 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# The stray toggle is a single-bit status crossing into a plain synchronizer,
# bounded like the FIFO words.
set stray_sync [get_cells u_ingress_corr.u_stray_sync.sync_q1*]
set_max_delay 909.09 -ignore_clock_latency -from [get_clocks rx_clk] -to $stray_sync
set_false_path -hold -from [get_clocks rx_clk] -to $stray_sync

# core to rx crossing
# The Gray read pointer returns through its own synchronizer with the same
# 400 ps bound.
set read_pointer_sync [get_cells u_pil_fifo.u_rd_gray_sync.sync_q1*]
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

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
