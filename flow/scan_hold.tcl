# Shift-mode hold on the scan inputs, by corner, before repair
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl
source $root/flow/scan_common.tcl

# Loaded as the shift repair loads it: every corner, placement parasitics,
# scan_en left free.
set database [expr {[info exists ::env(CHE_SCAN_HOLD_DB)] ? $::env(CHE_SCAN_HOLD_DB) : "$results/4_1_cts.odb"}]
read_db $database
define_corner_scenes {ss tt ff}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

set hold_margin 10
set block [ord::get_db_block]
set si_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend si_pins [get_pins [$inst getName]/SI]
  }
}
puts "database $database, [llength $si_pins] scan inputs"

# Endpoints within the margin are counted by where their path starts: the
# port, a lockup latch, or a flop whose clock path runs with the capture
# flop's down to one leaf, one group, one tree, or not at all.
set classes {port lockup leaf group tree trees}
puts [format "%-6s %8s %9s %11s %11s %9s  %s" corner "slack<0" "slack<$hold_margin" "worst (ps)" "from a flop" "TNS (ns)" "slack<$hold_margin by start: $classes"]
foreach corner {ss tt ff} {
  set ends [find_timing_paths -path_delay min -scenes $corner -to $si_pins \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
  set violations 0
  set total 0.0
  set counts [dict create {*}[concat {*}[lmap class $classes {list $class 0}]]]
  set worst_internal inf
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr violations
      set total [expr {$total + $slack}]
    }
    set start [get_property $end startpoint]
    set capture [sta::sta_to_db_inst [sta::Pin_instance [get_property $end endpoint]]]
    if {[sta::Pin_is_top_level_port $start]} {
      set class port
    } else {
      set launch [sta::sta_to_db_inst [sta::Pin_instance $start]]
      set class [expr {[string match scan_lockup_* [$launch getName]] ? "lockup" : [pair_class $launch $capture]}]
    }
    dict incr counts $class
    if {$class ne "port"} {
      set worst_internal [expr {min($worst_internal, $slack)}]
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -to $si_pins] 0] slack]
  puts [format "%-6s %8d %9d %11.2f %11s %9.3f  %s" $corner $violations [llength $ends] $worst \
    [expr {$worst_internal eq "inf" ? "above $hold_margin" : [format %.2f $worst_internal]}] \
    [expr {$total / 1000.0}] [dict values $counts]]
}
