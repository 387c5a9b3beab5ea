# Pins at release 1.0's positions
# A top places the block by its footprint, so every signal pin keeps the place
# that release 1.0's abstract gives it (flow/pin_positions.tsv, written by
# flow/pin_table.py). The pin placer had ordered each interface's pins by a
# first placement of the netlist, and after the RTL change of commit 5aa6ef4
# that moved 463 of 627 pins along their edges, up to 40.7 um (run r19).
set block [ord::get_db_block]
set channel [open $root/flow/pin_positions.tsv]
set placed {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name of flow/pin_positions.tsv is not a port of the block"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
close $channel

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no position in flow/pin_positions.tsv"
  }
}
puts "pins placed from flow/pin_positions.tsv: [llength $placed]"
