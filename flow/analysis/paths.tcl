# Worst path to each listed endpoint as JSON, in one mode and corner, on the
# global route that a database stores (STUDY_SPEF empty: every net estimated
# from its guides with the platform's layer RC, as flow/grt.tcl times it) or
# on extracted wires (STUDY_SPEF given), for the hold study
# (flow/analysis/README.rst). Also writes each path net's wire length by
# layer: from the guides' global route, or as routed.
source [file join [file dirname [file normalize [info script]]] .. checks common.tcl]
package require json
set ::env(CHECK_ODB) $::env(STUDY_ODB)
set ::env(CHECK_SPEF) $::env(STUDY_SPEF)
set ::env(CHECK_SDC_DIR) [file join $check_root constraints]
set estimated [expr {$::env(STUDY_SPEF) eq ""}]
set mode $::env(STUDY_MODE)
load_scene $mode $::env(STUDY_CORNER)
# As in the hold report: the shift constant goes on the scan flops' SE pins,
# since OpenSTA disables a clock gate's rising arc with its test enable at 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend scan_enables $pin }
  }
  set_case_analysis 1 $scan_enables
}
if {$estimated} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]
set out [open $::env(STUDY_OUT) w]
set nets [dict create]
set missing 0
foreach name [split [string trim [read [open $::env(STUDY_ENDS)]]] \n] {
  # A register name holds brackets that are not bus bits; a macro pin's are.
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { incr missing; puts "NOTE no pin $name"; continue }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $::env(STUDY_SIDE) -format json -fields {capacitance slew net input_pin} -digits 6
  set text [sta::redirect_string_end]
  set text [string range $text [string first "\{\"checks" $text] end]
  puts $out $text
  puts $out "@@END"
  foreach check [dict get [json::json2dict $text] checks] {
    foreach part {source_clock_path source_path target_clock_path} {
      if {![dict exists $check $part]} continue
      foreach point [dict get $check $part] {
        if {[dict exists $point net]} { dict set nets [dict get $point net] 1 }
      }
    }
  }
}
close $out
if {$missing} { check_fail "$missing endpoints not found" }
set out [open $::env(STUDY_OUT).nets w]
set kind [expr {$estimated ? "-global_route" : "-detailed_route"}]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { check_fail "no net $name" }
  sta::redirect_string_begin
  catch {report_wire_length -net [$net getName] $kind -verbose}
  set text [sta::redirect_string_end]
  set length ?
  regexp {wire length: ([0-9.]+)um} $text -> length
  foreach {- layer um} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)um} $text] { append length " $layer:$um" }
  puts $out "$name\t$length"
}
close $out
puts "STUDY DONE"
