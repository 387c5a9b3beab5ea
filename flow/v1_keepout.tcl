# V1 keep-out around the clock gates' own V1 cuts, for a detailed route
# The technology LEF gives V1 cuts 18 nm of spacing, and the kit's deck wants
# 23 nm corner to corner between cuts with an M2 end-cap (V1.S.2). Each
# ICG cut gets a V1 obstruction 6 nm larger on every side for the route, so
# that a routed cut keeps 18 + 6 nm from it. The caller destroys the
# obstructions again before it writes the database.
proc v1_keepout_add {block} {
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
  return $obstructions
}
