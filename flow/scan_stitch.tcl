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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

if {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]] > 0} {
  error "scan_stitch: the design already holds lockup latches"
}

# Follow a net back through buffers and inverters to the cell that drives it.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net NULL]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list $net $driver]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list NULL NULL]
}

# The tree a clock pin hangs on, named by the clock mux at its root. Clock gates
# are passed through, so gated branches belong to their root.
proc clock_tree_of {iterm} {
  global tree_of_net
  set net [$iterm getNet]
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      return "none"
    }
    if {[info exists tree_of_net($net)]} {
      set tree $tree_of_net($net)
      break
    }
    lappend visited $net
    lassign [driver_through_buffers $net] net driver
    if {$driver eq "NULL"} {
      set tree "port"
      break
    }
    set inst [$driver getInst]
    if {[regexp {(core|ctl|rx)_clk_mux} [$inst getName] -> root]} {
      set tree $root
      break
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set tree "unknown:[$inst getName]"
      break
    }
    set net [[$inst findITerm CLK] getNet]
  }
  foreach seen $visited {
    set tree_of_net($seen) $tree
  }
  return $tree
}

# The net that a port feeds, past the port buffer if there is one.
proc port_input_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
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

# A cell placed at x y (dbu) until legalized, with each {pin net} connected.
proc new_cell {master name x y connections} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach connection $connections {
    lassign $connection pin net
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc bterm_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock roots
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {(core|ctl|rx)_clk_mux} [$inst getName] -> root] && [string match AO22* [[$inst getMaster] getName]]} {
    lappend roots $root
  }
}
if {[lsort $roots] ne {core ctl rx}} {
  error "scan_stitch: expected the core, ctl and rx clock muxes, found '$roots'"
}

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

# tree of each flop
foreach inst $scan_flops {
  set tree [clock_tree_of [$inst findITerm CLK]]
  if {$tree ni $roots} {
    error "scan_stitch: [$inst getName] is clocked from $tree, not from a clock mux"
  }
  set tree_of_inst($inst) $tree
}

# Keep each synchronizer's first stage right ahead of its second, so that its
# output reaches only that flop and never a lockup latch or scan_out. The
# second stage is found through the reset gating in front of its D pin.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found $cell
          }
        } elseif {![regexp {^(DFF|DHL|DLL|ICG)} $master]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set units {}
array unset paired
foreach inst $scan_flops {
  if {[string first sync_q1 [$inst getName]] < 0} {
    continue
  }
  set partner [second_stage $inst]
  if {[llength $partner] != 1} {
    error "scan_stitch: [$inst getName] feeds [llength $partner] flops, not one second stage"
  }
  if {$tree_of_inst($partner) ne $tree_of_inst($inst)} {
    error "scan_stitch: the stages of [$inst getName] sit on different trees"
  }
  set paired($partner) $inst
  set paired($inst) $partner
  lassign [$inst getLocation] x y
  lappend units [list $x $y $tree_of_inst($inst) [list $inst $partner]]
}
foreach inst $scan_flops {
  if {![info exists paired($inst)]} {
    lassign [$inst getLocation] x y
    lappend units [list $x $y $tree_of_inst($inst) [list $inst]]
  }
}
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
proc on_scan_en {iterm} {
  lassign [driver_through_buffers [$iterm getNet]] root_net driver
  return [expr {$root_net ne "NULL" && $driver eq "NULL" && "scan_en" in [lmap bterm [$root_net getBTerms] {$bterm getName}]}]
}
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
  set previous_net [scan_in_net $in_bterm $chain]
  set previous_inst NULL
  set lockups 0
  lassign [bterm_center $in_bterm] px py
  lassign [[lindex $order 0] getLocation] x y
  set wire [expr {abs($x - $px) + abs($y - $py)}]
  set position 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous_inst ne "NULL"} {
      lassign [$previous_inst getLocation] px py
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      if {$tree_of_inst($inst) ne $tree_of_inst($previous_inst)} {
        # Lockup latch on the launching flop's clock, open while it is low,
        # so the next tree captures the old value whichever tree is late.
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        $latch setLocation $px $py
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $previous_net
        puts $chain_file "$chain\t-\t$name\t$tree_of_inst($previous_inst)"
        incr lockups
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set se [$inst findITerm SE]
    if {![on_scan_en $se]} {
      $se disconnect
      $se connect $scan_en_net
    }
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
    }
    set previous_net [$qn getNet]
    set previous_inst $inst
    puts $chain_file "$chain\t$position\t[$inst getName]\t$tree_of_inst($inst)"
    incr position
  }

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
  lassign [bterm_center $out_bterm] ox oy
  lassign [$previous_inst getLocation] px py
  set wire [expr {$wire + abs($ox - $px) + abs($oy - $py)}]

  set first [lindex $order 0]
  set last [lindex $order end]
  if {[string first sync_q1 [$last getName]] >= 0} {
    error "scan_stitch: chain $chain ends on a synchronizer first stage"
  }
  lappend table [list $chain [llength $order] $lockups [expr {$wire / $dbu}] [$first getName] [$last getName]]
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
