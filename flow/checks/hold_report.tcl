# Hold-repair cell area by mode, corner and crossing class
source [file join [file dirname [file normalize [info script]]] common.tcl]

set classes {core_ctl sram scan other}
set budget_pct {core_ctl 1.5 sram 2.0 scan 3.0 other 1.5}
set limit_pct 8.0

if {![info exists ::env(CHECK_MODE)]} {
  set report_path [file join [setting CHECK_WORK .] che_node_hold.rpt]
  file delete -force $report_path
  set lines {}
  set problems {}

  proc finish {} {
    global lines problems report_path
    if {[llength $problems]} {
      set verdict "CHECK FAIL [join $problems {; }]"
    } else {
      set verdict "CHECK PASS hold repair under the limit in every mode and corner"
    }
    lappend lines $verdict
    set channel [open $report_path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {[llength $problems] > 0}]
  }

  # A scene that crashes fails in run_scenes, before any report is written.
  set rows [run_scenes [file normalize [info script]] $mode_names $corner_names]
  set odb [file normalize [setting CHECK_ODB $check_root/build/che_node/final/che_node.odb]]

  foreach row $rows {
    if {[llength $row] != 3 || [catch {dict size [lindex $row 2]}]} {
      lappend problems "unreadable scene row: [string range $row 0 80]"
      continue
    }
    lassign $row mode corner fields
    if {[info exists scene($mode,$corner)]} {
      lappend problems "$mode $corner reported twice"
    }
    set scene($mode,$corner) $fields
  }
  foreach mode $mode_names {
    foreach corner $corner_names {
      if {![info exists scene($mode,$corner)]} {
        lappend problems "no row for $mode $corner"
      }
    }
  }
  if {[llength $problems]} {
    finish
  }

  set first [lindex [array names scene] 0]
  set standard_area [dict get $scene($first) standard_area]
  set hold_area [dict get $scene($first) hold_area]
  set hold_count [dict get $scene($first) hold_count]
  set physical_pct [expr {100.0 * $hold_area / $standard_area}]

  lappend lines "che_node hold-repair cells by mode, corner and class"
  lappend lines "database $odb"
  lappend lines [format "standard-cell area %.2f um2, hold-repair cells %d, %.2f um2 (%.2f%%)" \
    $standard_area $hold_count $hold_area $physical_pct]
  lappend lines "limit: hold-repair cells under $limit_pct% of standard-cell area in every mode and corner"
  lappend lines "class budgets (plan, hold budget): [join [lmap {class pct} $budget_pct {string cat $class " " $pct %}] {, }]"
  lappend lines "A class over its budget is noted and does not fail the check. Each hold cell is"
  lappend lines "classed by the worst hold path through it in the mode; no_path cells are on no"
  lappend lines "timed path in that mode and serve the other one. Every hold cell counts in the"
  lappend lines "total of every mode, since it is on the die in both."
  lappend lines ""
  lappend lines [format "%-6s %-6s %-9s %6s %10s %8s %8s  %s" mode corner class cells area_um2 share_% budget_% note]

  foreach mode $mode_names {
    foreach corner $corner_names {
      set fields $scene($mode,$corner)
      foreach class [concat $classes no_path] {
        set area [dict get $fields area_$class]
        set count [dict get $fields count_$class]
        set pct [expr {100.0 * $area / $standard_area}]
        set budget -
        set note ""
        if {[dict exists $budget_pct $class]} {
          set budget [format %.2f [dict get $budget_pct $class]]
          if {$pct > [dict get $budget_pct $class]} {
            set note "over budget"
          }
        }
        lappend lines [format "%-6s %-6s %-9s %6d %10.2f %8.2f %8s  %s" $mode $corner $class $count $area $pct $budget $note]
      }

      # The row total is every hold cell, classed or not.
      set total_area [dict get $fields hold_area]
      set total_pct [expr {100.0 * $total_area / $standard_area}]
      set note "under the limit"
      if {!($total_pct < $limit_pct)} {
        set note "OVER THE LIMIT"
        lappend problems [format "%s %s hold repair %.2f%% of standard-cell area, limit %.1f%%" $mode $corner $total_pct $limit_pct]
      }
      lappend lines [format "%-6s %-6s %-9s %6d %10.2f %8.2f %8.2f  %s" $mode $corner total \
        [dict get $fields hold_count] $total_area $total_pct $limit_pct $note]

      set unclassified [dict get $fields unclassified]
      if {[llength $unclassified]} {
        lappend problems "$mode $corner: [llength $unclassified] hold cells not classified ([join [lrange $unclassified 0 4] {, }])"
      }
      if {[dict get $fields hold_count] != $hold_count || [dict get $fields standard_area] != $standard_area} {
        lappend problems "$mode $corner read another database"
      }
    }
  }

  # Repair cells go by the resizer's names, so none found means renamed cells
  # that this report cannot see.
  if {$hold_count == 0} {
    lappend problems "no hold-repair cells named hold<N> in the database"
  }

  # A cell that no mode times cannot be classed at all.
  set untimed [dict get $scene($first) no_path]
  foreach key [array names scene] {
    set untimed [lmap name $untimed {
      if {$name in [dict get $scene($key) no_path]} {set name} else continue
    }]
  }
  if {[llength $untimed]} {
    lappend problems "[llength $untimed] hold cells on no timed path in any mode ([join [lrange $untimed 0 4] {, }])"
  }

  lappend lines ""
  lappend lines [format "FIGURE hold_repair_pct %.2f" $physical_pct]
  finish
}

# one scene
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
load_scene $mode $corner
set block [ord::get_db_block]

# OpenSTA takes scan_en held at 1 on a clock gate's SE as a constant on the
# gate's rising CLK to GCLK arc and disables it, so in shift no flop behind a
# gate would be timed. The constant goes on the scan flops' SE pins instead,
# which still selects SI and leaves the gates passing the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  if {[llength $scan_enables] == 0} {
    check_fail "no scan flop SE pins found in shift"
  }
  set_case_analysis 1 $scan_enables
  puts "scan enable held at 1 on [llength $scan_enables] scan flops"
}

set standard_area 0.0
set hold_cells {}
foreach inst [logic_cells] {
  set standard_area [expr {$standard_area + [cell_area $inst]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}

foreach class $classes {
  set area($class) 0.0
  set count($class) 0
}
set hold_area 0.0
set no_path {}
set no_path_area 0.0
set unclassified {}
set scan_ports [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]
foreach inst $hold_cells {
  set cell_um2 [cell_area $inst]
  set hold_area [expr {$hold_area + $cell_um2}]
  set input [get_pins [$inst getName]/A]
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend no_path [$inst getName]
    set no_path_area [expr {$no_path_area + $cell_um2}]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_cell [expr {[sta::Pin_is_top_level_port $start] ? "" : [sta::Pin_instance $start]}]
  set end_cell [expr {[sta::Pin_is_top_level_port $end] ? "" : [sta::Pin_instance $end]}]

  # Classify by the path's ends: a macro pin first, then a scan input or a
  # lockup latch, then the trees that launch and capture.
  set class other
  if {($start_cell ne "" && [string match fakeram* [get_property $start_cell ref_name]])
      || ($end_cell ne "" && [string match fakeram* [get_property $end_cell ref_name]])} {
    set class sram
  } elseif {[get_full_name $start] in $scan_ports || [get_full_name $end] in $scan_ports
      || ($end_cell ne "" && ([sta::Pin_port_name $end] eq "SI" || [string match DLL* [get_property $end_cell ref_name]]))} {
    set class scan
  } elseif {$start_cell ne "" && $end_cell ne ""} {
    set launch [clock_tree_of [[sta::sta_to_db_inst $start_cell] findITerm CLK]]
    set capture [clock_tree_of [[sta::sta_to_db_inst $end_cell] findITerm CLK]]
    if {$launch ni {core ctl rx} || $capture ni {core ctl rx}} {
      lappend unclassified "[$inst getName] (trees $launch to $capture)"
      continue
    }
    if {[lsort [list $launch $capture]] eq {core ctl}} {
      set class core_ctl
    }
  }
  set area($class) [expr {$area($class) + $cell_um2}]
  incr count($class)
}

puts "hold cells [llength $hold_cells], on no timed path in this mode [llength $no_path], not classified [llength $unclassified]"
set fields [dict create standard_area $standard_area hold_area $hold_area hold_count [llength $hold_cells] \
  area_no_path $no_path_area count_no_path [llength $no_path] no_path $no_path unclassified $unclassified]
foreach class $classes {
  dict set fields area_$class $area($class)
  dict set fields count_$class $count($class)
}
puts "ROW [list $mode $corner $fields]"
puts "SCENE DONE"
