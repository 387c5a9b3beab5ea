# Scan chains re-ordered on the built clock tree, neighbours on one leaf
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/scan_common.tcl
read_db $results/4_1_cts.odb

set chain_count 16
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set roots [clock_roots]

# Within a group the next leaf is the nearest one (leaf). The other orders are
# kept for trials and need the shift clock arrival at FF: leaves latest first
# (latest), earliest first (earliest), nearest but entering on the earliest
# leaf and leaving on the latest (ends), or every flop of a tree latest first
# regardless of leaf (arrival). On the tree of run r09 the arrival orders
# within a group saved about a tenth of the shift hold buffers left after the
# leaf order, for a third more scan wire, and the plain arrival order left
# nearly as many hold violations as the stitched chains.
set order_by [expr {[info exists ::env(CHE_SCAN_ORDER)] ? $::env(CHE_SCAN_ORDER) : "leaf"}]
if {$order_by ni {leaf latest earliest ends arrival}} {
  error "scan_order: CHE_SCAN_ORDER is '$order_by', not one of leaf, latest, earliest, ends, arrival"
}

# A chain as stitched, read from the net behind its scan_in port buffer, SI
# by SI and through any lockup latch, to the AND gate in front of scan_out.
proc stitched_chain {chain} {
  global block
  set net [port_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set flops {}
  set latches {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next flop $inst
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend next latch $inst
      } elseif {$pin eq "A" && [$inst getName] eq "scan_out_gate_$chain"} {
        lappend next gate $inst
      }
    }
    if {[llength $next] != 2} {
      error "scan_order: chain $chain forks or stops at net [$net getName] after [llength $flops] flops"
    }
    lassign $next kind inst
    switch $kind {
      flop {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        lappend latches $inst
        set net [[$inst findITerm Q] getNet]
      }
      gate {
        return [list $flops $latches $inst]
      }
    }
  }
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Nearest-neighbour walk over units from x y. Returns the units in order.
proc walk {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set d [distance $x $y {*}[lrange $unit 0 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

proc nearest_distance {units x y} {
  return [tcl::mathfunc::min {*}[lmap unit $units {distance $x $y {*}[lrange $unit 0 1]}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# One tree's units of a chain, from x y. Groups go out from the port edge on
# the west half of the strip and come back on the east half. Within a group
# each leaf is walked whole, nearest flop first.
proc order_tree {units x y port_y} {
  global leaf_of group_of arrival_of order_by
  if {$order_by eq "arrival"} {
    set ranked [lmap unit $units {list $arrival_of([lindex $unit 3 0]) $unit}]
    return [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}]
  }
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  array set members {}
  foreach unit $units {
    lappend members($group_of([lindex $unit 3 0])) $unit
  }
  set outbound {}
  set inbound {}
  foreach group [array names members] {
    set group_x [mean [lmap unit $members($group) {lindex $unit 0}]]
    set group_y [mean [lmap unit $members($group) {lindex $unit 1}]]
    set reach [expr {abs($group_y - $port_y)}]
    if {$group_x < $median} {
      lappend outbound [list $reach $group]
    } else {
      lappend inbound [list $reach $group]
    }
  }
  set groups [concat [lsort -real -index 0 $outbound] [lsort -real -decreasing -index 0 $inbound]]

  set order {}
  foreach entry $groups {
    array unset leaves
    foreach unit $members([lindex $entry 1]) {
      lappend leaves($leaf_of([lindex $unit 3 0])) $unit
    }
    set by_arrival {}
    if {$order_by ne "leaf"} {
      set ranked [lmap leaf [array names leaves] {
        list [mean [lmap unit $leaves($leaf) {set arrival_of([lindex $unit 3 0])}]] $leaf
      }]
      set by_arrival [lmap ranked_leaf [lsort -real -index 0 $ranked] {lindex $ranked_leaf 1}]
    }
    set first 1
    while {[array size leaves]} {
      switch $order_by {
        latest {
          set leaf [lindex $by_arrival end]
          set by_arrival [lrange $by_arrival 0 end-1]
        }
        earliest {
          set by_arrival [lassign $by_arrival leaf]
        }
        default {
          set candidates [array names leaves]
          if {$order_by eq "ends" && [llength $candidates] > 1} {
            if {$first} {
              set candidates [lindex $by_arrival 0]
            } else {
              set candidates [lsearch -all -inline -not -exact $candidates [lindex $by_arrival end]]
            }
          }
          set leaf [lindex [lsort -real -index 0 [lmap name $candidates {
            list [nearest_distance $leaves($name) $x $y] $name
          }]] 0 1]
        }
      }
      set first 0
      foreach unit [walk $leaves($leaf) $x $y] {
        lappend order $unit
        lassign $unit x y
      }
      unset leaves($leaf)
    }
  }
  return $order
}

# Neighbour pairs of a chain by how far their clock paths run together.
proc pair_classes {flops} {
  set counts {leaf 0 group 0 tree 0 trees 0}
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    dict incr counts [pair_class $launch $capture]
  }
  return $counts
}

# chains as stitched
set all_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stitched($chain) [stitched_chain $chain]
  lappend all_flops {*}[lindex $stitched($chain) 0]
}
find_flop_trees $all_flops $roots
foreach inst $all_flops {
  set clock_pin [$inst findITerm CLK]
  set leaf_of($inst) [[$clock_pin getNet] getName]
  set group_of($inst) [clock_group_of $clock_pin]
}

if {$order_by ne "leaf"} {
  source $root/flow/corners.tcl
  define_corner_scenes ff
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $root/constraints/shift.sdc
  foreach inst $all_flops {
    set arrival_of($inst) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}

# new order
# The trees keep their stitched order along the chain, so a chain needs no
# more lockup latches than before.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $stitched($chain) 0]
  set trees {}
  foreach inst $flops {
    if {$tree_of_inst($inst) ni $trees} {
      lappend trees $tree_of_inst($inst)
    }
  }
  lassign [bterm_center [$block findBTerm "scan_in\[$chain\]"]] x y
  lassign [bterm_center [$block findBTerm "scan_out\[$chain\]"]] out_x out_y
  set port_y [expr {($y + $out_y) / 2}]
  set units [scan_units $flops]
  set order {}
  foreach tree $trees {
    set tree_units [lsearch -all -inline -index 2 -exact $units $tree]
    foreach unit [order_tree $tree_units $x $y $port_y] {
      lappend order {*}[lindex $unit 3]
      lassign $unit x y
    }
  }
  if {[lsort $order] ne [lsort $flops]} {
    error "scan_order: chain $chain lost or gained flops in the new order"
  }
  set new_order($chain) $order
}

# rewire
# The old latches go first, so that their names and nets are free.
set scan_en_net [port_input_net [$block findBTerm scan_en]]
set chain_file [open $reports/scan_chains.tsv w]
puts $chain_file "# chain\tposition\tinstance\ttree"
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $stitched($chain) flops latches gate
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  foreach latch $latches {
    set net [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $net
  }
  set order $new_order($chain)
  lassign [thread_chain $chain $order $first_net $scan_en_net $chain_file] last_net lockups
  set input [$gate findITerm A]
  $input disconnect
  $input connect $last_net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED

  lappend table [list $chain [llength $order] [llength $latches] $lockups \
    [expr {[chain_wire $chain $flops] / $dbu}] [expr {[chain_wire $chain $order] / $dbu}] \
    [pair_classes $flops] [pair_classes $order]]
}
close $chain_file

# report
puts "\nScan chains re-ordered by $order_by"
puts "pairs: neighbours on one leaf, in one group, in one tree, and across trees"
set total {0 0 0 0 0 0}
set total_before {leaf 0 group 0 tree 0 trees 0}
set total_after $total_before
puts [format "%-5s %6s %9s %15s %25s %25s" chain flops lockups wire_um "pairs stitched" "pairs re-ordered"]
foreach row $table {
  lassign $row chain length lockups_before lockups wire_before wire pairs_before pairs
  puts [format "%-5d %6d %4d -> %d %6.0f -> %6.0f %25s %25s" $chain $length $lockups_before $lockups \
    $wire_before $wire [dict values $pairs_before] [dict values $pairs]]
  foreach column {2 3 4 5} {
    lset total $column [expr {[lindex $total $column] + [lindex $row $column]}]
  }
  foreach class {leaf group tree trees} {
    dict incr total_before $class [dict get $pairs_before $class]
    dict incr total_after $class [dict get $pairs $class]
  }
}
puts [format "%-5s %6s %4d -> %d %6.0f -> %6.0f %25s %25s" all "" {*}[lrange $total 2 5] \
  [dict values $total_before] [dict values $total_after]]

# Lockup latches and scan_out gates stand on their flops until legalized.
detailed_placement
check_placement -verbose
write_db $results/4_1b_scan_order.odb
