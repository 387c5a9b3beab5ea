# Timing and clock trees of the routed block in one mode at SS, TT and FF
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl
set mode $::env(CHE_MODE)
set corners {ss tt ff}
read_routed_block $mode $corners

sta::redirect_file_begin $reports/final_$mode.rpt
sta::report_line "mode $mode, extracted parasitics, SS TT FF"
report_tns
foreach corner $corners {
  sta::report_line ""
  sta::report_line "corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    sta::report_line [format "clock %s mean insertion %.1f ps" $name [mean_clock_arrival $name $corner]]
  }
  report_clock_skew -scenes $corner -setup
  report_clock_skew -scenes $corner -hold
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
