# Shift-mode hold repair on global route wires
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl
read_db $results/5_1_grt.odb
define_corner_scenes {ss tt ff}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::che_port_hold_margin 6
read_sdc $root/constraints/shift.sdc
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so scan_en is left free, as in the repair before routing.
unset_case_analysis [get_ports scan_en]

source $root/flow/grt_layers.tcl
# The global route of flow/grt.tcl, on which its setup and hold repair were
# made, is read back from the database's guides, and the shift repair
# continues it incrementally. Release 1.1 routed the block again from scratch
# here: on run r15's databases the worst func setup at SS then fell from
# +12.91 ps on the route that the func repair saw to -0.41 ps on the route
# that the detailed router was given, and sign-off read +2.62 ps. Continuing
# the stored route, the same shift repair left the func route as it was.
estimate_parasitics -global_routing
report_worst_slack -min
report_tns

# hold
# The functional session before this one repairs only its own hold. Shift hold
# was last repaired on placement estimates, and both r11 and the release 1.0
# rebuild found shift hold endpoints after extraction (one and two), each of
# which cost the ECO a second full detailed route. The margins are the
# functional ones: 14 ps, and 20 ps at the port registers.
set hold_margin 14
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_shift_hold.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $results/5_1b_grt_shift.odb
