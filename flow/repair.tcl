# Timing repair after the tree, one mode a session at SS, TT and FF
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl

# Shift goes first and only mends hold on the scan paths. Functional setup
# and hold then have the last word on the shared paths.
set mode $::env(CHE_MODE)
set stages {shift {4_1b_scan_order 4_2_repair_shift} func {4_2_repair_shift 4_3_repair}}
lassign [dict get $stages $mode] input output

read_db $results/$input.odb
define_corner_scenes {ss tt ff}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree is built, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so scan_en is left free in shift. The gated registers' shift
# paths then get their hold repair.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Slew and capacitance repair, shift mode only
# The tree copied the clock gates, and every copy's test enable hangs on the
# scan_en tree that was buffered before it. In run r06 those pins saw up to
# 0.58 ns of slew at SS against the kit's 0.32 ns. The repair runs in shift,
# where scan_en is not held constant, and leaves the clock nets alone.
# scan_mode is freed for it as well: held at 1, its net (clock-mux selects
# and the AND gates at the scan outputs) was never buffered, and it reached
# 0.47 ns once routed in run r08. The 20% margin covers the gap between these
# estimates and extracted wires, which left 25 test enables at up to 0.335 ns
# at FF in r08 after a repair to the bare limit.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 1 [get_ports scan_mode]
}

report_worst_slack -max
report_worst_slack -min

# setup, functional mode only
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}

# hold
# The hold margin covers the gap between placement estimates and extracted
# wires, and the few ps that the chip's flat timing reads worse than the block.
# The kit's hold buffers (HB*xp67) are freed here only.
set hold_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# legalize
detailed_placement
if {$mode eq "shift"} {
  report_check_types -max_slew -max_capacitance -violators
}
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_design_area

write_db $results/$output.odb
