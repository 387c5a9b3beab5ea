# Hand-off SDC of each mode, timed in a plain OpenSTA session against the report stage

set check_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set build [expr {[info exists ::env(CHE_BUILD)] ? $::env(CHE_BUILD) : "$check_root/build/che_node"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build/views"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "."}]
set modes {func shift}

proc check_fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file exists $path]} {
    check_fail "no file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# one mode: the hand-off netlist, SPEF and SDC with the SS Liberty, as the top reads them
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  foreach path [list $views/che_node.v $views/che_node.spef $views/che_node_$mode.sdc] {
    if {![file exists $path]} {
      check_fail "no file $path"
    }
  }

  # The kit's SIMPLE libraries give warning 1212 (timing group from an output
  # port), which the platform silences in the flow too. It is silenced only
  # while they are read.
  suppress_msg 1212
  foreach vt {LVT SLVT} {
    foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*]] {
      read_liberty $library
    }
  }
  regexp {ADDITIONAL_LIBS = ((?:[^\n]*\\\n)*[^\n]*)} [read_text $check_root/flow/config.mk] -> macros
  foreach library [string map [list "\\" "" {$(PLATFORM_DIR)} $platform_dir] $macros] {
    read_liberty $library
  }
  unsuppress_msg 1212

  read_verilog $views/che_node.v
  link_design che_node
  read_spef $views/che_node.spef
  read_sdc $views/che_node_$mode.sdc
  puts "READ DONE"

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  puts "SESSION DONE"
  exit 0
}

# Worst endpoint and slack of each path group in a report_checks -format end
# listing: {check group} -> {endpoint slack}.
proc worst_paths {text source} {
  set found {}
  set key ""
  foreach line [split $text "\n"] {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> check group]} {
      if {$key ne ""} {
        check_fail "$source: no endpoint under [join $key { group }]"
      }
      set key [list [lindex [split $check /] 1] $group]
    } elseif {$key ne "" && [regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      dict set found $key [list $endpoint $slack]
      set key ""
    }
  }
  if {$key ne ""} {
    check_fail "$source: no endpoint under [join $key { group }]"
  }
  if {![dict size $found]} {
    check_fail "$source: no path groups"
  }
  return $found
}

set failures 0
set rows {}
foreach mode $modes {
  # reference: the SS section of the report stage, original SDC on the routed block
  set report $build/reports/final_$mode.rpt
  set text [read_text $report]
  if {![regexp {\ncorner ss\n(.*?)\ncorner } $text -> section]} {
    check_fail "$report: no corner ss section"
  }
  set reference [worst_paths $section $report]

  set log [file join $work sdc_views_$mode.log]
  set status [catch {exec env CHECK_MODE=$mode CHE_BUILD=$build CHECK_VIEWS=$views sta -no_init -no_splash -exit [info script] > $log 2>@1}]
  set output [read_text $log]
  if {$status || [string first "SESSION DONE" $output] < 0} {
    check_fail "$mode session failed, see $log"
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error)\M|\[(WARNING|ERROR) } $line]} {
      puts "warning in mode $mode: $line"
      incr failures
    }
  }
  set view [worst_paths $output $log]

  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $view]]] {
    lassign $key check group
    lassign [expr {[dict exists $reference $key] ? [dict get $reference $key] : {missing {}}}] reference_end reference_slack
    lassign [expr {[dict exists $view $key] ? [dict get $view $key] : {missing {}}}] view_end view_slack
    set result ok
    if {$reference_end ne $view_end || $reference_slack eq "" || $view_slack eq ""
        || abs($reference_slack - $view_slack) > 0.005} {
      set result MISMATCH
      incr failures
    }
    lappend rows [list $mode $check $group $reference_slack $view_slack $result $reference_end $view_end]
  }
}

puts [format "%-6s %-6s %-11s %10s %10s %-8s %s" mode check group "report ps" "view ps" result "endpoint (report / view when different)"]
foreach row $rows {
  lassign $row mode check group reference_slack view_slack result reference_end view_end
  set ends [expr {$reference_end eq $view_end ? $reference_end : "$reference_end / $view_end"}]
  puts [format "%-6s %-6s %-11s %10s %10s %-8s %s" $mode $check $group $reference_slack $view_slack $result $ends]
}
if {$failures} {
  check_fail "$failures warnings or mismatches in the hand-off SDC"
}
puts "CHECK PASS hand-off SDC of [join $modes { and }] read without a warning, same worst paths as the report stage"
