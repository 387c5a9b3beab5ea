# Detailed placement and placed timing
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/3_1_global_place.odb
read_sdc $root/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $platform_dir/setRC.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# macro port registers, held FIRM by global placement, movable again
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Every placed cell and macro must reach both supplies.
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_design_area

write_db $results/3_2_detail_place.odb
