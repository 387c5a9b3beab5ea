# Clock skew and insertion delay in both modes at every corner
source [file join [file dirname [file normalize [info script]]] common.tcl]

set skew_limit 80.0
set insertion_limit 350.0

if {![info exists ::env(CHECK_MODE)]} {
  set rows [run_scenes [file normalize [info script]] $mode_names $corner_names]
  set failed 0
  set worst_skew 0.0
  set worst_insertion 0.0

  set worst_register_skew 0.0

  puts [format "%-6s %-6s %-22s %8s %8s %8s %8s  %s" mode corner clock sinks min_ps max_ps skew_ps note]
  foreach row $rows {
    lassign $row mode corner clock sinks early late skew note
    set verdict ""
    if {$skew > $skew_limit} {
      set verdict "skew over $skew_limit"
      set failed 1
    }
    set worst_skew [expr {max($worst_skew, $skew)}]
    if {$clock ni {core_ctl_crossing core_ctl_gate_enable}} {
      if {$late > $insertion_limit} {
        set verdict "$verdict insertion over $insertion_limit"
        set failed 1
      }
      set worst_insertion [expr {max($worst_insertion, $late)}]
      if {![regexp {registers_skew_([0-9.]+)} $note -> register_skew]} {
        puts "unparsed note on $mode $corner $clock: $note"
        set failed 1
      } else {
        set worst_register_skew [expr {max($worst_register_skew, $register_skew)}]
      }
      set early [format %.1f $early]
      set late [format %.1f $late]
    } else {
      lassign {- -} early late
    }
    puts [format "%-6s %-6s %-22s %8d %8s %8s %8.1f  %s %s" $mode $corner $clock $sinks $early $late $skew $note $verdict]
  }
  # A clock or a crossing that was not found counts as a miss.
  foreach {mode expected} {func {core_clk ctl_clk rx_clk core_ctl_crossing core_ctl_gate_enable} shift {scan_clk}} {
    foreach corner $corner_names {
      foreach clock $expected {
        set found [lsearch -all -inline -glob $rows [list $mode $corner $clock *]]
        if {[llength $found] == 0 || [lindex $found 0 3] == 0} {
          puts "$mode $corner: no sinks or pairs found for $clock"
          set failed 1
        }
      }
    }
  }
  puts [format "FIGURE clock_skew_ps %.1f" $worst_skew]
  puts [format "FIGURE clock_skew_registers_ps %.1f" $worst_register_skew]
  puts [format "FIGURE clock_insertion_ps %.1f" $worst_insertion]
  if {$failed} {
    puts "CHECK FAIL clock skew or insertion over its limit"
    exit 1
  }
  puts "CHECK PASS clock skew within $skew_limit ps, insertion within $insertion_limit ps"
  exit 0
}

# one scene
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
load_scene $mode $corner

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so in shift the gated registers would show no clock. Releasing scan_en
# changes no clock path but lets the edge through.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Latest arrival at every clock sink. Skew is judged over every sink, the SRAM
# clock pins included, and given over the registers alone as well.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

foreach pin [all_registers -clock_pins] {
  set cell [sta::Pin_instance $pin]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} {
    continue
  }
  set arrival [clock_arrival $pin]
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {[string match fakeram* $ref]} {
      lappend macro_arrivals($name) $arrival
    } else {
      lappend register_arrivals($name) $arrival
    }
  }
}
foreach name [lsort [array names register_arrivals]] {
  set values $register_arrivals($name)
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set note [format "registers_skew_%.1f" [expr {$late - $early}]]
  set sinks [llength $values]
  if {[info exists macro_arrivals($name)]} {
    set macro_early [tcl::mathfunc::min {*}$macro_arrivals($name)]
    set macro_late [tcl::mathfunc::max {*}$macro_arrivals($name)]
    append note [format " SRAM_clock_pins_%d_%.1f..%.1f" [llength $macro_arrivals($name)] $macro_early $macro_late]
    set early [expr {min($early, $macro_early)}]
    set late [expr {max($late, $macro_late)}]
    incr sinks [llength $macro_arrivals($name)]
  }
  puts "ROW $mode $corner $name $sinks $early $late [expr {$late - $early}] [list $note]"
}

# Each core-ctl crossing: its capture register against every register of the
# other clock that launches into it. A clock gate's enable is captured by the
# gate's own latch at the gate's clock pin, so those pairs are a crossing too;
# they are judged against the same limit on a row of their own.
if {[llength [get_clocks -quiet {core_clk ctl_clk}]] == 2} {
  set worst 0.0
  set worst_pair "none"
  set pairs 0
  set gate_worst 0.0
  set gate_pair "none"
  set gate_pairs 0
  foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    # Path ends do not survive the fan-in searches, so take their pins first.
    set captures {}
    foreach path_end $ends {
      lappend captures [get_property $path_end endpoint] [get_property $path_end endpoint_clock_pin]
    }
    foreach {end_pin capture_pin} $captures {
      set capture [clock_arrival $capture_pin]
      foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        if {[sta::Pin_is_top_level_port $start]} {
          continue
        }
        set launch_cell [sta::Pin_instance $start]
        set clock_pin [get_pins -quiet [get_full_name $launch_cell]/CLK]
        if {$clock_pin eq "" || [get_full_name [get_property $clock_pin clocks]] ne $from} {
          continue
        }
        # shift paths through the chain are not crossings
        if {[sta::Pin_port_name $end_pin] eq "SI" || [string match DLL* [get_property $launch_cell ref_name]]} {
          continue
        }
        set skew [expr {abs($capture - [clock_arrival $clock_pin])}]
        if {[string match ICG* [get_property [sta::Pin_instance $end_pin] ref_name]]} {
          incr gate_pairs
          if {$skew > $gate_worst} {
            set gate_worst $skew
            set gate_pair "[get_full_name $launch_cell]->[get_full_name [sta::Pin_instance $end_pin]]"
          }
          continue
        }
        incr pairs
        if {$skew > $worst} {
          set worst $skew
          set worst_pair "[get_full_name $launch_cell]->[get_full_name [sta::Pin_instance $end_pin]]"
        }
      }
    }
  }
  puts "ROW $mode $corner core_ctl_crossing $pairs 0 0 $worst [list worst_pair=$worst_pair]"
  puts "ROW $mode $corner core_ctl_gate_enable $gate_pairs 0 0 $gate_worst [list worst_pair=$gate_pair]"
}
puts "SCENE DONE"
