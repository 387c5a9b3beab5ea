# Netlist queries and chain wiring shared by scan stitching and scan re-ordering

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

# The three clock muxes at the functional roots.
proc clock_roots {} {
  global block
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp {(core|ctl|rx)_clk_mux} [$inst getName] -> root] && [string match AO22* [[$inst getMaster] getName]]} {
      lappend roots $root
    }
  }
  if {[lsort $roots] ne {core ctl rx}} {
    error "scan: expected the core, ctl and rx clock muxes, found '$roots'"
  }
  return $roots
}

# The driver of a clock group above a clock pin: a clock gate or a group
# buffer of the tree script.
proc clock_group_of {iterm} {
  global group_of_net
  set net [$iterm getNet]
  set visited {}
  set group none
  while {$net ne "NULL"} {
    if {[info exists group_of_net($net)]} {
      set group $group_of_net($net)
      break
    }
    lappend visited $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {_clk_group_[0-9]+$} [$inst getName]]} {
      set group [$inst getName]
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach seen $visited {
    set group_of_net($seen) $group
  }
  return $group
}

# How far the clock paths of two registers run together: to one leaf net,
# one group driver, one tree, or only to the scan clock port (trees).
proc pair_class {launch capture} {
  set launch_clock [$launch findITerm CLK]
  set capture_clock [$capture findITerm CLK]
  if {[clock_tree_of $launch_clock] ne [clock_tree_of $capture_clock]} {
    return trees
  }
  if {[$launch_clock getNet] eq [$capture_clock getNet]} {
    return leaf
  }
  if {[clock_group_of $launch_clock] eq [clock_group_of $capture_clock]} {
    return group
  }
  return tree
}

# Tree of every scan flop into tree_of_inst.
proc find_flop_trees {scan_flops roots} {
  global tree_of_inst
  foreach inst $scan_flops {
    set tree [clock_tree_of [$inst findITerm CLK]]
    if {$tree ni $roots} {
      error "scan: [$inst getName] is clocked from $tree, not from a clock mux"
    }
    set tree_of_inst($inst) $tree
  }
}

# Units of a chain, each {x y tree flops}: a synchronizer's two stages, first
# stage ahead, or a single flop.
proc scan_units {scan_flops} {
  global tree_of_inst
  set units {}
  foreach inst $scan_flops {
    if {[string first sync_q1 [$inst getName]] < 0} {
      continue
    }
    set partner [second_stage $inst]
    if {[llength $partner] != 1} {
      error "scan: [$inst getName] feeds [llength $partner] flops, not one second stage"
    }
    if {$tree_of_inst($partner) ne $tree_of_inst($inst)} {
      error "scan: the stages of [$inst getName] sit on different trees"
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
  return $units
}

proc on_scan_en {iterm} {
  lassign [driver_through_buffers [$iterm getNet]] root_net driver
  return [expr {$root_net ne "NULL" && $driver eq "NULL" && "scan_en" in [lmap bterm [$root_net getBTerms] {$bterm getName}]}]
}

# Thread the flops of one chain from the net that feeds the first SI, with a
# lockup latch wherever the tree changes, and write the chain's lines to the
# chain file. Returns the net that leaves the last flop and the latch count.
proc thread_chain {chain order first_net scan_en_net chain_file} {
  global block lockup_master tree_of_inst
  set previous_net $first_net
  set previous_inst NULL
  set lockups 0
  set position 0
  foreach inst $order {
    if {$previous_inst ne "NULL" && $tree_of_inst($inst) ne $tree_of_inst($previous_inst)} {
      # Lockup latch on the launching flop's clock, open while it is low,
      # so the next tree captures the old value whichever tree is late.
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $chain_file "$chain\t-\t$name\t$tree_of_inst($previous_inst)"
      incr lockups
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
  if {[string first sync_q1 [$previous_inst getName]] >= 0} {
    error "scan: chain $chain ends on a synchronizer first stage"
  }
  return [list $previous_net $lockups]
}

# Scan input wire of a chain in dbu, flop to flop from port to port.
proc chain_wire {chain order} {
  global block
  lassign [bterm_center [$block findBTerm "scan_in\[$chain\]"]] px py
  set wire 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
    lassign [list $x $y] px py
  }
  lassign [bterm_center [$block findBTerm "scan_out\[$chain\]"]] x y
  return [expr {$wire + abs($x - $px) + abs($y - $py)}]
}
