# Floorplan: outline, macros and pins
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set halo $::env(MACRO_HALO)

# measured areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core outline at the target utilization, 3:2 and long west to east. Taps are
# estimated from the outline itself, so the size is found in a few rounds.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set tap_area [expr {0.108 * $row_height}]
set tap_estimate 0.0
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
    set rows [expr {$core_height / $row_height}]
    set tap_estimate [expr {$rows * ($core_width / $::env(TAP_DISTANCE) + 2) * $tap_area}]
  }
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {2 * round($core_height / (2 * $row_height)) * $row_height}]
}
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macro origins sit on the site grid in x and on the M4 track grid in y, so
# that the macros' M4 pins land on tracks (pin centres are 0.060 above a
# multiple of 0.048 in the macro's own frame).
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $pitch}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

foreach {master count} {fakeram_256x64 1 fakeram7_64x256 2 fakeram_256x128 4} {
  if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
    utl::error FLW 2 "expected $count instances of $master"
  }
  set names [lsort [lmap inst [dict get $macros $master] {$inst getName}]]
  dict set macros $master [lmap name $names {$block findInst $name}]
}
lassign [dict get $macros fakeram_256x64] pilot
lassign [dict get $macros fakeram7_64x256] work0 work1
lassign [dict get $macros fakeram_256x128] bank0 bank1 bank2 bank3

proc width {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
proc height {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Tap banks on the south edge, two pairs. Each pair faces across its own
# channel, which opens north to the engine.
set bank_width [width $bank0]
set bank_y [snap $core_bottom 0 0.048 up]
set channel $::env(BANK_CHANNEL)
set bank0_x $core_left
set bank1_x [snap [expr {$bank0_x + $bank_width + $channel}] $core_left $site_width up]
set bank3_x [snap [expr {$core_right - $bank_width}] $core_left $site_width down]
set bank2_x [snap [expr {$bank3_x - $channel - $bank_width}] $core_left $site_width down]
place $bank0 $bank0_x $bank_y MY
place $bank1 $bank1_x $bank_y R0
place $bank2 $bank2_x $bank_y MY
place $bank3 $bank3_x $bank_y R0

# Working buffers on the north edge at the middle, pins facing each other
# across the engine.
set work_width [width $work0]
set work_y [snap [expr {$core_top - [height $work0]}] 0 0.048 down]
set middle [expr {($core_left + $core_right) / 2.0}]
set work0_x [snap [expr {$middle - $::env(WORK_CHANNEL) / 2.0 - $work_width}] $core_left $site_width down]
set work1_x [snap [expr {$middle + $::env(WORK_CHANNEL) / 2.0}] $core_left $site_width up]
place $work0 $work0_x $work_y MY
place $work1 $work1_x $work_y R0

# Pilot table on the north edge halfway between the west edge and u_work0,
# pins east toward ingress.
set pilot_width [width $pilot]
set pilot_y [snap [expr {$core_top - [height $pilot]}] 0 0.048 down]
set pilot_x [snap [expr {($core_left + $work0_x - $pilot_width) / 2.0}] $core_left $site_width down]
place $pilot $pilot_x $pilot_y MY

# Every gap beside a macro must keep rows wide enough for taps.
set gaps [list \
  "west of u_pilot" [expr {$pilot_x - $core_left}] \
  "u_pilot to u_work0" [expr {$work0_x - $pilot_x - $pilot_width}] \
  "west bank channel" [expr {$bank1_x - $bank0_x - $bank_width}] \
  "east bank channel" [expr {$bank3_x - $bank2_x - $bank_width}] \
  "engine channel" [expr {$work1_x - $work0_x - $work_width}] \
  "east of u_work1" [expr {$core_right - $work1_x - $work_width}]]
foreach {gap size} $gaps {
  if {$size - 2 * $halo < $::env(MIN_ROW_WIDTH)} {
    utl::error FLW 3 "rows $gap are [format %.2f [expr {$size - 2 * $halo}]] um wide, under $::env(MIN_ROW_WIDTH) um"
  }
}

# pins at release 1.0's positions
source $root/flow/pins.tcl

# report
set report [open $reports/floorplan.rpt w]
set core_area [expr {$core_width * $core_height}]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
  $die_width $die_height $core_width $core_height $core_area]
puts $report [format "cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / $core_area}]]
foreach inst [concat $pilot $work0 $work1 $bank0 $bank1 $bank2 $bank3] {
  set box [$inst getBBox]
  puts $report [format "%-20s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $results/2_2_floorplan.odb
