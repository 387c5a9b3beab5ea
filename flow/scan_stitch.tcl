# Scan stitching by location on the placed block, ahead of the clock tree

set chain_count 16
set length_spread_limit 0.05
set lockup_master_name DLLx1_ASAP7_75t_L
set buffer_master_name BUFx2_ASAP7_75t_L

# Run as a stage of its own, or sourced as a hook on the design in memory.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  source $::env(CHE_ROOT)/flow/setup.tcl
  read_db $results/3_2_detail_place.odb
  set report_dir $reports
} else {
  set report_dir $::env(REPORTS_DIR)
}

source [file join [file dirname [file normalize [info script]]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

if {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]] > 0} {
  error "scan_stitch: the design already holds lockup latches"
}

# A scan input port feeds the chain through a port buffer. Port buffering
# before stitching sees no load on an unused scan_in, so one is added here
# where the port has none, next to its pin, and every load moves behind it.
proc scan_in_net {bterm chain} {
  global block buffer_master
  set net [port_input_net $bterm]
  if {$net ne [$bterm getNet]} {
    return $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [bterm_center $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

set roots [clock_roots]

# flops by kind
set scan_flops {}
set excluded {}
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASR* $master]} {
    lappend excluded $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend problems "[$inst getName] ($master) is neither a scan flop nor a reset synchronizer flop"
  }
}
foreach inst $excluded {
  if {![regexp {async_q[12]} [$inst getName]]} {
    lappend problems "[$inst getName] has an asynchronous reset but is not a reset synchronizer stage"
  }
}
if {[llength $problems] > 0} {
  error "scan_stitch:\n  [join $problems "\n  "]"
}

find_flop_trees $scan_flops $roots
set units [scan_units $scan_flops]
set flop_total [llength $scan_flops]

# Chains take equal counts of flops from vertical strips, west to east, and
# each chain is given to the port pair nearest its strip.
set chain_ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_bterm [$block findBTerm "scan_in\[$k\]"]
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan_stitch: missing port scan_in\[$k\] or scan_out\[$k\]"
  }
  lassign [bterm_center $in_bterm] in_x in_y
  lassign [bterm_center $out_bterm] out_x out_y
  lappend chain_ports [list $k [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
}
set chain_ports [lsort -integer -index 1 $chain_ports]
lassign [list [[$block getDieArea] yMin] [[$block getDieArea] yMax]] die_y0 die_y1

set units [lsort -integer -index 0 $units]
set strip 0
set taken 0
foreach unit $units {
  set boundary [expr {round(double($strip + 1) * $flop_total / $chain_count)}]
  if {$taken >= $boundary && $strip < $chain_count - 1} {
    incr strip
  }
  lappend strip_units($strip) $unit
  incr taken [llength [lindex $unit 3]]
}

# Order one tree's flops in a strip: down the west half, up the east half, in
# row bands that alternate direction.
proc serpentine {units band} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    if {$x < $median} {
      lappend west [list $row $along $unit]
    } else {
      lappend east [list $row $along $unit]
    }
  }
  set west [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $west]]
  set east [lsort -integer -index 0 [lsort -integer -index 1 $east]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

set band [expr {2 * $row_height}]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $chain_ports $strip 0]
  set port_y [lindex $chain_ports $strip 2]
  foreach tree $roots {
    set by_tree($tree) {}
  }
  foreach unit $strip_units($strip) {
    lappend by_tree([lindex $unit 2]) $unit
  }
  set trees [lsort -command {apply {{a b} {
    upvar 1 by_tree by_tree
    expr {[llength $by_tree($b)] - [llength $by_tree($a)]}
  }}} $roots]
  set order {}
  foreach tree $trees {
    foreach unit [serpentine $by_tree($tree) $band] {
      lappend order {*}[lindex $unit 3]
    }
  }
  # Pins at the south edge turn the chain over, so that it starts and ends near them.
  if {2 * $port_y < $die_y0 + $die_y1} {
    set reversed {}
    foreach tree [lreverse $trees] {
      foreach unit [lreverse [serpentine $by_tree($tree) $band]] {
        lappend reversed {*}[lindex $unit 3]
      }
    }
    set order $reversed
  }
  set chain_order($chain) $order
}

# Synthesis holds every SI on one tie net, kept from repair until now.
set si_tie_net [$block findNet scan_si_tie_lo]
if {$si_tie_net ne "NULL"} {
  $si_tie_net setDoNotTouch 0
}

# Scan enable on every scan flop and clock gate. A pin that already reaches
# the port through repair buffers keeps them.
set scan_en_net [port_input_net [$block findBTerm scan_en]]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![on_scan_en [$inst findITerm SE]]} {
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $scan_en_net
    incr gates_moved
  }
}

# stitch
set lockup_master [$db findMaster $lockup_master_name]
set buffer_master [$db findMaster $buffer_master_name]
set scan_out_gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode_net [port_input_net [$block findBTerm scan_mode]]
set chain_file [open $report_dir/scan_chains.tsv w]
puts $chain_file "# chain\tposition\tinstance\ttree"
set table {}
foreach chain [lsort -integer [array names chain_order]] {
  set order $chain_order($chain)
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [thread_chain $chain $order [scan_in_net $in_bterm $chain] $scan_en_net $chain_file] previous_net lockups
  set previous_inst [lindex $order end]

  # In func the RTL holds scan_out at 0, and the last flop of a chain may
  # have no reset, so the chain reaches its port through an AND with
  # scan_mode. Without it the gate-level four-state simulation saw scan_out
  # unknown after reset.
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  new_cell $scan_out_gate_master "scan_out_gate_$chain" {*}[$previous_inst getLocation] \
    [list [list A $previous_net] [list B $scan_mode_net] [list Y $gated_net]]
  set previous_net $gated_net

  # Free scan_out from its tie cell: walk back through the port buffers to
  # the tie and move the pin that leads to the port onto the chain.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$out_bterm getNet]
  set load $out_bterm
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie cell"
  }
  set other_loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
  if {$driver eq "NULL"} {
    incr other_loads
  }
  if {$load eq $out_bterm} {
    if {$other_loads > 0} {
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $out_bterm connect $port_net
    } else {
      set port_net $net
      if {$driver ne "NULL"} {
        $driver disconnect
      }
    }
    new_cell $buffer_master "scan_out_buffer_$chain" {*}[$previous_inst getLocation] \
      [list [list A $previous_net] [list Y $port_net]]
  } else {
    $load disconnect
    $load connect $previous_net
    if {$other_loads == 0 && $driver ne "NULL"} {
      $driver disconnect
    }
  }
  if {$other_loads == 0 && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
    if {$net ne [$out_bterm getNet]} {
      odb::dbNet_destroy $net
    }
  }
  set wire [chain_wire $chain $order]
  lappend table [list $chain [llength $order] $lockups [expr {$wire / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file

# report
puts "\nScan chains ([llength $scan_flops] scan flops, $gates_moved clock gate test enables moved to scan_en)"
puts [format "%-5s %7s %7s %8s  %s" chain flops lockups wire_um "first -> last"]
set lengths {}
foreach row $table {
  lassign $row chain length lockups wire first last
  lappend lengths $length
  puts [format "%-5d %7d %7d %8d  %s -> %s" $chain $length $lockups $wire $first $last]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $shortest}]
puts [format "lengths %d to %d, spread %.2f%%" $shortest $longest [expr {100 * $spread}]]

puts "\nFlops left out of scan"
puts [format "%-60s %s" instance reason]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $excluded] {
  puts [format "%-60s %s" [$inst getName] "reset synchronizer stage with asynchronous reset, no scan twin in the kit"]
}

if {$spread > $length_spread_limit} {
  error "scan_stitch: chain lengths differ by more than [expr {100 * $length_spread_limit}]%"
}

# The tie that held every SI low has no loads left.
if {$si_tie_net ne "NULL"} {
  set loads [lsearch -all -inline -not [lmap iterm [$si_tie_net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $loads] > 0} {
    error "scan_stitch: [llength $loads] pins still on scan_si_tie_lo"
  }
  foreach iterm [$si_tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $si_tie_net
}

# Lockup latches and port buffers stand on their flops until legalized.
if {$standalone} {
  detailed_placement
  check_placement -verbose
  write_db $results/3_3_scan.odb
}
