# Global placement, timing driven, with port buffers and design repair
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/2_4_pdn.odb
read_sdc $root/constraints/func.sdc

# Fanout is capped for repair only. In run r09 a placement buffer drove one
# select net to 107 pins, which reached 0.37 ns of slew once routed (62 of the
# 70 pins over the limit at SS).
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
source $platform_dir/setRC.tcl

# Synthesis buffers go, and repair_design buffers the nets again by placement.
# buffer_ports and repair_design skip a port under case analysis, so the mode
# ports are released for both. Otherwise scan_en reaches every scan flop as
# one unbuffered net.
remove_buffers
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports
buffer_ports
set_case_analysis 0 $mode_ports

# scan_clk is no clock in func.sdc, so buffer_ports gave it a BUFx2 of LVT
# ahead of the three root muxes, 12 ps at FF and more at SS, and its insertion
# in run r08 was 363 ps against 350. Sign-off wants a buffer at every port,
# so the port keeps it but as a strong SLVT buffer.
set scan_clock_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
set port_buffers {}
foreach iterm [$scan_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers $inst
  }
}
if {[llength $port_buffers] != 1} {
  error "expected one port buffer on scan_clk, found [llength $port_buffers]"
}
[lindex $port_buffers 0] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

# placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Each macro port register goes into the channel right beside the pin that it
# drives or samples, so that hold buffers on the macro inputs stay short.
# A register shared by two macros stays where the placer put it. The working
# buffers bring about six pins to a row, and the legalizer, left to spread
# registers stacked at one spot, put two read-data registers of run r24 more
# than 10 um from their pins. So the registers are packed here into the free
# sites nearest their pin, outward from the macro edge in the pin's row or a
# nearby one, and stay FIRM while detailed placement legalizes the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($::env(MACRO_HALO) + 0.3) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
set site_width [[[lindex $rows 0 0] getSite] getWidth]

# sites that tap cells hold
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach row_entry $rows {
    lassign $row_entry row x0 y0 x1 y1
    if {[$box yMin] == $y0 && [$box xMin] >= $x0 && [$box xMin] < $x1} {
      lappend taken([$row getName]) [list [$box xMin] [$box xMax]]
      break
    }
  }
}

# Returns the x of the free slot of a width nearest the edge in one row
# segment, searching away from the macro, or an empty string.
proc free_slot {name x0 x1 edge east width} {
  global taken site_width
  if {$east} {
    set x [expr {$x0 + (($edge - $x0 + $site_width - 1) / $site_width) * $site_width}]
  } else {
    set x [expr {$x0 + (($edge - $width - $x0) / $site_width) * $site_width}]
  }
  set moved 1
  while {$moved} {
    set moved 0
    if {$x < $x0 || $x + $width > $x1} {
      return ""
    }
    foreach span [expr {[info exists taken($name)] ? $taken($name) : {}}] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        if {$east} {
          set x [expr {$x0 + (($right - $x0 + $site_width - 1) / $site_width) * $site_width}]
        } else {
          set x [expr {$x0 + (($left - $width - $x0) / $site_width) * $site_width}]
        }
        set moved 1
      }
    }
  }
  return $x
}

set moved 0
set packed {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set east [expr {[$macro getOrient] eq "MY"}]
  set macro_box [$macro getBBox]
  set edge [expr {$east ? [$macro_box xMax] + $gap : [$macro_box xMin] - $gap}]
  set registers {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set flops {}
    set macros 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {$macros != 1 || [llength $flops] != 1} continue
    set box [$pin getBBox]
    lappend registers [list [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $flops 0]]
  }

  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_y flop
    set width [[$flop getMaster] getWidth]
    set best {}
    foreach row_entry $rows {
      lassign $row_entry row x0 y0 x1 y1
      set row_y [expr {($y0 + $y1) / 2}]
      if {abs($row_y - $pin_y) > 12 * $row_height} continue
      set x [free_slot [$row getName] $x0 $x1 $edge $east $width]
      if {$x eq ""} continue
      set cost [expr {abs($x + $width / 2 - $edge) + abs($row_y - $pin_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $y0]
      }
    }
    if {$best eq ""} {
      error "no free site beside [$macro getName] for [$flop getName]"
    }
    lassign $best cost row x y
    lappend taken([$row getName]) [list $x [expr {$x + $width}]]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend packed $flop [[$flop getMaster] getName]
    incr moved
  }
}
puts "placed $moved macro port registers beside their pins"

# repair
estimate_parasitics -placement
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports

# a register that repair resized may overlap its neighbour, so it is left to the legalizer
foreach {flop master} $packed {
  if {[[$flop getMaster] getName] ne $master} {
    $flop setPlacementStatus PLACED
  }
}
report_design_area

write_db $results/3_1_global_place.odb
