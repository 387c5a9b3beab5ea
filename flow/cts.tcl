# Clock trees for core_clk, ctl_clk and rx_clk
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/3_3_scan.odb
read_sdc $root/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so its wires take M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SLVT tree buffers took about 40 ps off the core tree at SS against LVT, for
# about 3% of the cells. BUFx16f in the top trees and group drivers took
# another 20 ps off against BUFx12.
set tree_buffer BUFx16f_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_L

# Midpoint of early and late clock arrival at a pin, as the port budgets
# count it.
proc clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pad buffers go in one at a time until the measured arrival comes within
# half a buffer of the target. The placement arguments pick where each goes in
# (-net for the driver end of a net, -load_pins for just ahead of one pin), and
# the last cell of the list serves every buffer after the first ones.
# insert_buffer updates the parasitics of the nets it touches, so no full
# estimate is needed between steps.
proc pad_clock {cells location measure target args} {
  set count 0
  set step 15.0
  set gap [expr {$target - [{*}$measure]}]
  while {$gap > $step / 2} {
    set cell [lindex $cells [expr {min($count, [llength $cells] - 1)}]]
    insert_buffer -buffer_cell $cell -location $location {*}$args
    set new_gap [expr {$target - [{*}$measure]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
    incr count
  }
  return [list $count $gap]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flops that drive a macro's input pins, through buffers if any.
proc port_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set net [input_net $inst]
    }
  }
  # Sorted by name: a handle's text is its address, which differs from run to
  # run, and the first register picks the SRAM's branch below.
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap inst $registers {$inst getName}]] {$block findInst $name}]
}

# Clock nets from a register's clock pin up to the root mux, for the first
# register that no clock gate sits above. An SRAM hung below a gate would lose
# its clock whenever the gate closes.
proc ungated_path {registers} {
  foreach register $registers {
    set path {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      lappend path $net
      set master [[[$driver getInst] getMaster] getName]
      if {[string match AO22* $master]} {
        return $path
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [input_net [$driver getInst]]
    }
  }
  return {}
}

proc mean_register_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival [$register getName]/CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# SRAM clock pins off
# The tree builder puts every macro on a macro tree of its own, clocked well
# ahead of the flops. The SRAM clock pins are taken off here and hung on the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [[$inst findITerm clk] getNet]
    lappend srams [$inst getName]
    disconnect_pin [$net getName] [$inst getName]/clk
  }
}
puts "SRAM clock pins taken off: [llength $srams]"

# clock cells in SLVT
# The gates and root muxes sit in every clock path, so their SLVT versions
# take about 20 ps off each tree at SS for a few dozen cells. A gate drives
# its leaf buffers directly, and ICGx8DC does that in about half the time of
# ICGx3 (26 against 49 ps into 23 fF at SS).
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster $gate_master
  } elseif {[string match AO22* $master] && [string match *_clk_mux* [$inst getName]]} {
    $inst swapMaster $mux_master
  }
}

# Sinks split into the given number of groups by recursive halving across
# the longer side of their spread. Each sink is {iterm x y}.
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set left [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $left / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# Sinks split into groups of at most max_sinks, each of which is then halved
# again until it spans at most max_span um in x and in y. A group spread wide
# gets long branch wires: in run r07 the latest groups spanned 84 to 132 um
# and their branches took 80 to 105 ps, against about 63 ps for groups of
# the same count within 50 um.
proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc split_sinks_span {sinks max_sinks max_span} {
  set groups {}
  set parts [expr {max(1, ([llength $sinks] + $max_sinks - 1) / $max_sinks)}]
  foreach group [split_sinks $sinks $parts] {
    if {[llength $group] > 1 && [span $group] > $max_span} {
      foreach half [split_sinks $group 2] {
        lappend groups {*}[split_sinks_span $half $max_sinks $max_span]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc centroid {sinks} {
  set count [llength $sinks]
  set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  return [list $x $y]
}

# clock gate copies
# A gate with thousands of registers gets a tree of five levels below it,
# which sets the insertion delay of the whole clock. Each gate is copied so
# that no copy drives more than gate_sinks registers, and every copy stands
# among its own registers. The copies share the gate's enable and test enable.
set gate_sinks 150
set group_span [expr {[info exists ::env(CTS_GROUP_SPAN)] ? $::env(CTS_GROUP_SPAN) : 40.0}]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  if {![llength $sinks]} continue
  set groups [split_sinks_span $sinks $gate_sinks $group_span]
  if {[llength $groups] < 2} continue
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group]}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]] / [llength $group]}]
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gate copies added: $gate_copies"

# root muxes and core root buffer
# The tree builder moves a root mux to the middle of its tree, which leaves
# the port to drive about 90 um of wire into the core mux. The muxes are held
# at their pins instead, and a BUFx24 right behind the core mux drives that
# wire, about 13 ps faster.
set muxes {}
foreach clock {core_clk ctl_clk rx_clk} {
  set mux [$block findInst u_${clock}_mux.u_mux]
  $mux setPlacementStatus FIRM
  lappend muxes $mux
}
estimate_parasitics -placement
set core_mux_output [[$block findInst u_core_clk_mux.u_mux] findITerm Y]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [[$core_mux_output getNet] getName] \
  -location [pin_location $core_mux_output] -buffer_name core_clk_root_buffer -net_name core_clk_root_net

# group drivers and top trees
# The tree builder puts clock gates on a macro tree of its own, whose leaf
# nets each spread over about 80 x 100 um: in run r05 the gates' clock pins
# arrived 192 to 330 ps after the root, while each gate's own branch was
# balanced within a few ps. Each clock is therefore built in two parts. A
# group driver is a clock gate, or a buffer over at most group_sinks of the
# registers that no gate sits above. The top tree, built here, reaches every
# group driver through the same number of buffers, and leaf buffers below
# each group driver follow. Release 1.0 padded each group at its driver
# towards the upper quartile of its clock's groups; with one leaf level the
# group means lie within about 40 ps at placement, and the pads only lifted
# early groups, so there are none.
set group_sinks 150
set top_fanout 4
set top_leaf_sinks [expr {[info exists ::env(CTS_TOP_LEAF_SINKS)] ? $::env(CTS_TOP_LEAF_SINKS) : 12}]
set buffer_master [[ord::get_db] findMaster $tree_buffer]

proc driven_inputs {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  return $sinks
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
}

proc new_clock_buffer {name input_net location {master ""}} {
  global block buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc build_top {clock sinks input_net depth} {
  global top_fanout
  set net [new_clock_buffer "${clock}_top_[incr ::top_index($clock)]" $input_net [centroid $sinks]]
  if {$depth == 0 || [llength $sinks] <= 1} {
    move_sinks $sinks $net
    return
  }
  foreach part [split_sinks $sinks [expr {min($top_fanout, [llength $sinks])}]] {
    build_top $clock $part $net [expr {$depth - 1}]
  }
}

set clk_nets {}
foreach clock {core_clk ctl_clk rx_clk} {
  set root_net [[[$block findInst u_${clock}_mux.u_mux] findITerm Y] getNet]
  if {$clock eq "core_clk"} {
    set root_net [[[[lindex [driven_inputs $root_net] 0 0] getInst] findITerm Y] getNet]
  }
  set ungated {}
  foreach sink [driven_inputs $root_net] {
    if {![string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
      lappend ungated $sink
    }
  }
  set groups [split_sinks_span $ungated $group_sinks $group_span]
  set parts [llength $groups]
  set index 0
  foreach group $groups {
    set net [new_clock_buffer "${clock}_group_[incr index]" $root_net [centroid $group]]
    move_sinks $group $net
    lappend clk_nets [$net getName]
  }
  set top_sinks {}
  foreach sink [driven_inputs $root_net] {
    if {[[[lindex $sink 0] getInst] getMaster] eq $buffer_master || \
        [string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
      lappend top_sinks $sink
    }
  }
  set depth [expr {max(0, int(ceil(log([llength $top_sinks] / double($top_leaf_sinks)) / log($top_fanout))))}]
  set ::top_index($clock) 0
  build_top $clock $top_sinks $root_net $depth
  puts [format "%s: %d ungated registers in %d groups, %d group drivers under a top tree of depth %d (%d buffers)" \
    $clock [llength $ungated] $parts [llength $top_sinks] $depth $::top_index($clock)]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clk_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# leaf clusters
# Each group driver drives its registers through one level of leaf buffers,
# one for each cluster of at most leaf_sinks registers within leaf_span um.
# The tree builder's H-tree had put two buffer levels under every group
# driver and a leaf buffer for about nine registers: in release 1.0, 4,048
# branch buffers for 20,207 registers, most of the clock power.
set leaf_sinks [expr {[info exists ::env(CTS_LEAF_SINKS)] ? $::env(CTS_LEAF_SINKS) : 24}]
set leaf_span [expr {[info exists ::env(CTS_LEAF_SPAN)] ? $::env(CTS_LEAF_SPAN) : 24.0}]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaves 0
foreach net_name $clk_nets {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set index 0
  foreach cluster [split_sinks_span [driven_inputs $net] $leaf_sinks $leaf_span] {
    set leaf_net [new_clock_buffer "[$driver getName]_leaf_[incr index]" $net [centroid $cluster] $leaf_master]
    move_sinks $cluster $leaf_net
    incr leaves
  }
}
puts "leaf buffers: $leaves under [llength $clk_nets] group drivers"

foreach mux $muxes {
  $mux setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# SRAM clock pins on the register tree
# Each SRAM clock arrives about 40 ps before its own port registers, which
# opens the macro's 55 ps input hold window without delay cells. Its buffer
# hangs on the lowest net of the registers' branch that is early enough, next
# to that net's driver so that the wire to the SRAM does not load the tree.
# All SRAMs are edited together, because a full parasitics estimate takes
# about 20 s at 110,000 cells.
set sram_lead 40.0
set srams_hung {}
foreach name $srams {
  set registers [port_registers [$block findInst $name]]
  if {![llength $registers]} {
    error "$name has no port registers behind its input pins"
  }
  set path [ungated_path $registers]
  if {![llength $path]} {
    error "$name has no port register on an ungated branch"
  }
  set target [expr {[mean_register_arrival $registers] - $sram_lead}]
  connect_pin [[lindex $path 0] getName] $name/clk
  dict set srams_hung $name [list $target $path]
}
estimate_parasitics -placement

set sram_index 0
dict for {name setting} $srams_hung {
  lassign $setting target path
  set clock_pin [[$block findInst $name] findITerm clk]
  insert_buffer -buffer_cell $tree_buffer -net [[lindex $path 0] getName] \
    -load_pins $name/clk -location [pin_location $clock_pin] \
    -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_net_$sram_index
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set buffer_delay [expr {[clock_arrival $name/clk] - [clock_arrival [iterm_name [[lindex $path 0] getFirstOutput]]]}]
  set level 0
  foreach net $path {
    if {[clock_arrival [iterm_name [$net getFirstOutput]]] + $buffer_delay <= $target} {
      break
    }
    incr level
  }
  dict set srams_hung $name [list $target $buffer $path [expr {min($level, [llength $path] - 1)}]]
  incr sram_index
}

# Next to the driver, a buffer arrives later than it measured on the leaf.
# One that is over 10 ps late goes a level further up, for at most three
# rounds.
proc hang_sram_buffers {srams_hung} {
  dict for {name setting} $srams_hung {
    lassign $setting target buffer path level
    set net [lindex $path $level]
    set buffer_input [iterm_name [$buffer findITerm A]]
    disconnect_pin [[input_net $buffer] getName] $buffer_input
    connect_pin [$net getName] $buffer_input
    lassign [pin_location [$net getFirstOutput]] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  estimate_parasitics -placement
}

hang_sram_buffers $srams_hung
for {set round 0} {$round < 3} {incr round} {
  set late {}
  dict for {name setting} $srams_hung {
    lassign $setting target buffer path level
    if {[clock_arrival $name/clk] > $target + 10 && $level < [llength $path] - 1} {
      dict set late $name [list $target $buffer $path [incr level]]
    }
  }
  if {![dict size $late]} {
    break
  }
  hang_sram_buffers $late
  set srams_hung [dict merge $srams_hung $late]
}

# A buffer next to the driver can leave a long wire to its SRAM. On u_pilot
# that wire took 167 ps and gave a clock pin slew of 378 ps, so a second
# buffer at the SRAM pin drives the last stretch of any wire over 40 um.
dict for {name setting} $srams_hung {
  lassign $setting target buffer path level
  lassign [pin_location [[$block findInst $name] findITerm clk]] pin_x pin_y
  lassign [pin_location [$buffer findITerm Y]] buffer_x buffer_y
  if {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y) > 40} {
    insert_buffer -buffer_cell $tree_buffer -load_pins $name/clk -location [list $pin_x $pin_y] \
      -buffer_name sram_clock_repeater -net_name sram_clock_repeater_net
  }
}

dict for {name setting} $srams_hung {
  lassign $setting target buffer path level
  set net [lindex $path $level]
  set buffer_input [iterm_name [$buffer findITerm A]]
  lassign [pad_clock $pad_buffer [pin_location [$buffer findITerm A]] \
    [list clock_arrival $name/clk] $target -load_pins $buffer_input \
    -buffer_name sram_clock_pad_buffer -net_name sram_clock_pad_net] count gap
  puts [format "SRAM %s on %s with %d pad buffers, %.1f ps from target" \
    $name [$net getName] $count $gap]
}

# ctl and rx trees padded to the core tree
# In shift, scan_clk reaches every flop through all three trees, so the two
# small trees get a buffer chain at their roots that brings their insertion
# delay to the core tree's. A strong buffer at the mux drives the wire to the
# tree, and the small pad buffers go in ahead of it. A small buffer placed
# after it would drive that wire itself and add about 70 ps at once.
set core_insertion [mean_clock_arrival core_clk]
foreach clock {ctl_clk rx_clk} {
  set output [[$block findInst u_${clock}_mux.u_mux] findITerm Y]
  insert_buffer -buffer_cell $tree_buffer -net [[$output getNet] getName] -location [pin_location $output] \
    -buffer_name ${clock}_root_buffer -net_name ${clock}_root_net
  set root_input [lindex [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    iterm_name $iterm
  }] 0]
  set root_buffer($clock) [lindex [split $root_input /] 0]
  lassign [pad_clock $pad_buffer [pin_location $output] [list mean_clock_arrival $clock] $core_insertion \
    -load_pins $root_input -buffer_name ${clock}_pad_buffer -net_name ${clock}_pad_net] count gap
  puts [format "%s padded with %d buffers, %.1f ps below core_clk" $clock $count $gap]
}

# legalize the added buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# small trees within the core tree's window
# scan_clk's skew spans all three trees. Measured after legalization, the rx
# tree of commit 5aa6ef4 (a top tree of one level, for 45 group drivers
# against 50 before) arrived 22 ps later than while it was padded, and its
# latest register 9.3 ps after the core tree's. The pad next to the root
# buffer comes off again while a small tree's latest register is later than
# 5 ps before the core tree's; one pad there is about 20 ps.
proc latest_register_arrival {clock} {
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [sta::Pin_instance $pin] ref_name]]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Takes the pad next to a small tree's root buffer off, if there is one.
proc take_root_pad_off {clock} {
  global block root_buffer
  set root [$block findInst $root_buffer($clock)]
  set pad_net [[$root findITerm A] getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  if {![string match ${clock}_pad_buffer* [$pad getName]]} {
    return 0
  }
  set input_net [[$pad findITerm A] getNet]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $input_net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  estimate_parasitics -placement
  return 1
}

set small_tree_cap [expr {[latest_register_arrival core_clk] - 5.0}]
foreach clock {ctl_clk rx_clk} {
  set removed 0
  while {[latest_register_arrival $clock] > $small_tree_cap} {
    if {![take_root_pad_off $clock]} {
      break
    }
    incr removed
  }
  puts [format "%s: %d pads taken off, latest register %.1f ps against the cap of %.1f ps" \
    $clock $removed [latest_register_arrival $clock] $small_tree_cap]
}

# Core-ctl pairs: each crossing flop against the registers of the other clock
# that launch into it, and each core_clk clock gate, whose latch captures its
# enable at the gate's clock pin, against the ctl_clk registers that launch
# the enable. Returns the worst skew of the gate pairs and of the crossing
# flops, with the worst gate pair's names. Shift paths through the chain are
# no crossing.
proc core_ctl_pairs {} {
  set gate_worst 0.0
  set gate_pair none
  set crossing_worst 0.0
  foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
    set captures {}
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend captures [get_property $path_end endpoint] [get_property $path_end endpoint_clock_pin]
    }
    foreach {end_pin capture_pin} $captures {
      set capture [get_property $capture_pin arrival_max_rise]
      set gate [string match ICG* [get_property [sta::Pin_instance $end_pin] ref_name]]
      foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        if {[sta::Pin_is_top_level_port $start]} {
          continue
        }
        set launch_cell [sta::Pin_instance $start]
        set clock_pin [get_pins -quiet [get_full_name $launch_cell]/CLK]
        if {$clock_pin eq "" || [get_full_name [get_property $clock_pin clocks]] ne $from} {
          continue
        }
        if {[sta::Pin_port_name $end_pin] eq "SI" || [string match DLL* [get_property $launch_cell ref_name]]} {
          continue
        }
        set skew [expr {abs($capture - [get_property $clock_pin arrival_max_rise])}]
        if {$gate && $skew > $gate_worst} {
          set gate_worst $skew
          set gate_pair "[get_full_name $launch_cell] to [get_full_name [sta::Pin_instance $end_pin]]"
        } elseif {!$gate} {
          set crossing_worst [expr {max($crossing_worst, $skew)}]
        }
      }
    }
  }
  return [list $gate_worst $crossing_worst $gate_pair]
}

# Clock-gate enables from ctl_clk
# The enables of the core_clk clock gates come from ctl_clk registers
# (cfg_role and the other settings), and a gate's clock pin sits a gate and
# a leaf buffer ahead of its registers. The ctl tree, padded to the core
# tree's mean, then ends late against the gates. Run r20 read the worst pair
# at 65.2 ps in this estimate and 87.9 ps routed, over the 80 ps limit: the
# gates' clock pins came up to 28.3 ps earlier routed than in this estimate,
# and the ctl registers 2.5 ps. Pads come off the ctl root while the worst
# gate pair is over gate_allowance, which leaves 32 ps for the route, and
# only while the worst crossing flop pair stays under crossing_allowance
# once a pad is off, since a pad taken off moves every ctl register about
# 20 ps earlier. The crossing flops moved less from this estimate: run r22
# read 39.2 ps here and 51.2 ps routed at FF, so crossing_allowance leaves
# 18 ps for the route, as the SRAM floor below does.
set gate_allowance 48.0
set crossing_allowance 62.0
set removed 0
lassign [core_ctl_pairs] gate_worst crossing_worst gate_pair
puts [format "core-ctl pairs before: clock-gate enables %.1f ps (%s), crossing flops %.1f ps" \
  $gate_worst $gate_pair $crossing_worst]
while {$gate_worst > $gate_allowance && $crossing_worst + 20.0 < $crossing_allowance} {
  if {![take_root_pad_off ctl_clk]} {
    break
  }
  incr removed
  lassign [core_ctl_pairs] gate_worst crossing_worst gate_pair
}
puts [format "ctl_clk: %d pads taken off for the clock-gate enables: gate pairs %.1f ps (%s), crossing flops %.1f ps, latest register %.1f ps" \
  $removed $gate_worst $gate_pair $crossing_worst [latest_register_arrival ctl_clk]]

# SRAM clock pins within the core tree's skew
# Skew within core_clk counts every sink, the SRAM clock pins too, and so
# does scan_clk's over all three trees. The lead above can put an SRAM far
# ahead of the latest register: 90 ps in this estimate on commit 72cce65
# (u_pilot at 243.4 ps, registers up to 333.6 ps).
# An SRAM more than skew_allowance ahead of the latest register gets pad
# buffers ahead of the buffer that drives its clock pin, and hold repair then
# buys back its inputs' window. The 18 ps under the 80 ps limit are left for
# the route. A small pad at the pin itself added 68 to 77 ps at once against
# the macro's clock pin load.
set skew_allowance 62.0

proc late_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

set latest [tcl::mathfunc::max {*}[lmap clock {core_clk ctl_clk rx_clk} {latest_register_arrival $clock}]]
set sram_floor [expr {$latest - $skew_allowance}]
set sram_pads 0
foreach name $srams {
  set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  set driver_input [[$driver getInst] findITerm A]
  lassign [pad_clock $pad_buffer [pin_location $driver_input] [list late_arrival $name/clk] $sram_floor \
    -load_pins [iterm_name $driver_input] -buffer_name sram_clock_floor_buffer \
    -net_name sram_clock_floor_net] count gap
  incr sram_pads $count
  puts [format "SRAM %s late arrival %.1f ps with %d floor pads, floor %.1f ps" $name \
    [late_arrival $name/clk] $count $sram_floor]
}
if {$sram_pads} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# tree figures at the slow corner
set core_budget 290.0
foreach clock {core_clk ctl_clk rx_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [sta::Pin_instance $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "tree %s mean %.1f, late arrival %.1f to %.1f ps (spread %.1f) over %d registers" $clock \
    [mean_clock_arrival $clock] $earliest $latest [expr {$latest - $earliest}] [llength $arrivals]]
}
if {[mean_clock_arrival core_clk] > $core_budget} {
  puts [format "WARNING core_clk insertion %.1f ps is over its %.0f ps budget" \
    [mean_clock_arrival core_clk] $core_budget]
}
foreach name $srams {
  set registers [port_registers [$block findInst $name]]
  puts [format "SRAM %s clock %.1f ps (late %.1f), %d port registers %.1f ps" $name \
    [clock_arrival $name/clk] [late_arrival $name/clk] [llength $registers] [mean_register_arrival $registers]]
}

write_db $results/4_1_cts.odb
