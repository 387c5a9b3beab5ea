# Global routing on M1 to M7, with design and hold repair on its wires
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl
read_db $results/4_3_repair.odb
define_corner_scenes {ss tt ff}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
# Hold repair here leaves the port registers 6 ps more than the rest (see the
# ECO in flow/eco.tcl).
set ::che_port_hold_margin 6
read_sdc $root/constraints/func.sdc
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)

source $root/flow/grt_layers.tcl

# global route
# global_route stops with an error on any overflow, so detailed routing never
# starts from a congested route.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global route wires
# The 15% slew margin covers the gap to extracted wires: in run r08 the
# outputs of SRAM read registers, repaired here to the kit's 0.32 ns, reached
# up to 0.37 ns at SS once routed.
# The mode ports are released for the slew repair, since the limit holds in
# both modes: in run r08 scan_en reached clock-gate test enables at 0.335 ns
# at FF.
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 $mode_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Setup, then hold, on global route wires
# Run r06 showed that the placement estimate is the worse guide: repair there
# ended at -0.84 ps and the routed, extracted block at -69.1 ps. Run r08,
# repaired here to +0.25 ps, ended at -11.5 ps extracted, on a clock-gate
# enable whose net reaches gate copies spread over the gate's registers, so
# the repair keeps a 15 ps margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_setup.rpt

# Run r09 lost 9.3 ps of hold from global route wires (+7.85 ps at a 10 ps
# margin) to extraction (-1.41 ps). The ECO after routing repairs only real
# violations, with 6 ps kept at the port registers, and any repair there
# costs a second detailed route, so the margin here must cover the loss.
# At 20 ps the trial r10 found 14,001 endpoints under the margin (522 at
# 10 ps in r09) and placed about 0.6 buffers an endpoint. 14 ps covers the
# r09 loss with 4.7 ps to spare; the port registers get 20 ps through the
# port margin above.
# Hold buffers may spend setup slack only down to 10 ps: in the first trial
# of these margins the hold repair (1,167 buffers for 1,438 endpoints) took
# setup from +15.16 to -1.65 ps, and run r09 gained only 0.9 ps of setup
# from global route (+10.70) to extraction (+11.6).
estimate_parasitics -global_routing
set hold_margin 14
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Slew again, after setup and hold repair. In run r09, 8 pins outside the
# 107-pin select net reached 0.321 to 0.331 ns at SS once routed, although
# the slew repair above had left every pin 15% under the limit; setup and
# hold repair add and resize cells after it. On the release 1.0 rebuild the
# ECO found 6 pins over 0.32 ns at SS on two nets, each an SDFHx1 output that
# feeds its chain neighbour's SI and an inverter: 342.7 and 329.7 ps routed
# against 261.3 and 223.7 ps on global-route wires, 31% and 47% more. A 33%
# margin buffers both. On that block's global route, passes at 20, 25, 30
# and 35% buffered 544 nets with 1,077 buffers in all, against a second full
# detailed route (1 h 47 min in run r11) for an ECO of ten cells.
estimate_parasitics -global_routing
unset_case_analysis $mode_ports
repair_design -slew_margin 33 -cap_margin 33
set_case_analysis 0 $mode_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design_2.rpt

# Setup again, after that slew repair. In run r20 the slew repair above also
# mended one fanout miss, on a buffered net of the FFT's twiddle register
# cos1[8], with a BUFx2 on 40 loads (220 ps slew, 98 ps at SS on global-route
# wires, read on the stage's database). The stage then ended at -78.4 ps
# of setup against +15.1 ps after the setup repair, the ECO's setup repair
# on extracted wires reached +6.7 ps, and sign-off read -16.4 ps on three
# FFT lane endpoints. This pass repairs to the first pass's 15 ps margin,
# and the hold repair below keeps 10 ps of it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_setup_2.rpt

# Hold once more, on the final global route. In the first trial of the
# leaf-buffer trees the incremental routes after the hold repair took the
# worst hold from 14.0 to 3.7 ps on global-route wires.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold_2.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $results/5_1_grt.odb

