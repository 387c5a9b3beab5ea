# Detailed routing on M1 to M7, from the global route and its guides
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/5_1b_grt_shift.odb
set block [ord::get_db_block]

# The same layers as the global route: M1 for pin access only, and the clock
# tree on M4 and above, where its estimate was made.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)

# V1 keep-out around the clock gates' own V1 cuts
# The technology LEF gives V1 cuts 18 nm of spacing, and the kit's deck wants
# 23 nm corner to corner between cuts with an M2 end-cap (V1.S.2). In trial r14a
# the router dropped two clock-net V1 cuts onto ICGx8DC pins 18.4 and 20.6 nm
# diagonally from the gate's own V1 cuts. Each of those cuts gets a V1
# obstruction 6 nm larger on every side for the route, so that a routed cut
# keeps 18 + 6 nm from it, and the obstructions go again before the database
# is written.
set keep_out [expr {round(0.006 * [$block getDbUnitsPerMicron])}]
set v1 [[ord::get_db_tech] findLayer V1]
set obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x [$origin xMin]
  set y [$origin yMin]
  set orient [$inst getOrient]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V1"} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch $orient {
      R0 {set rect [list $x0 $y0 $x1 $y1]}
      MX {set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]}
      R180 {set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]]}
      MY {set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1]}
      default {error "[$inst getName]: orientation $orient"}
    }
    lassign $rect x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $v1 \
      [expr {$x + $x0 - $keep_out}] [expr {$y + $y0 - $keep_out}] \
      [expr {$x + $x1 + $keep_out}] [expr {$y + $y1 + $keep_out}]]
  }
}
puts "V1 keep-outs around clock-gate cuts: [llength $obstructions]"
if {[llength $obstructions] == 0} {
  error "no V1 cut found in any clock gate"
}

# detailed route
# The router keeps to the layers set above, with M1 for pin access only.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair. It stays as the check that says so.
check_antennas -report_file $reports/antenna.rpt

write_db $results/5_2_route.odb
