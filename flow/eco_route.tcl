# Detailed routing of the ECO: the nets that the repair sessions edited
# (flow/eco.tcl) have guides and no wires. The router keeps every net that
# still has its wires in its first three passes and routes only the others,
# then mends the markers that remain. It runs in a session of its own, with
# no timing data loaded, so that its memory stays that of the router alone.
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/5_3_eco_shift.odb

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets to route: $unrouted"

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
write_db $results/5_4_eco.odb
