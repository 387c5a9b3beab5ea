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
# Detailed placement legalizes them there. A register shared by two macros
# stays where the placer put it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($::env(MACRO_HALO) + 0.3) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pins_east [expr {[$macro getOrient] eq "MY"}]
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
    set flop [lindex $flops 0]
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$flop getMaster] getHeight] / 2}]
    if {$pins_east} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - [[$flop getMaster] getWidth]}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "placed $moved macro port registers beside their pins"

# repair
estimate_parasitics -placement
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
report_design_area

write_db $results/3_1_global_place.odb
