# Detailed routing of the ECO: the nets that the repair sessions edited
# (flow/eco.tcl) have guides and no wires.
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/5_3_eco_shift.odb
set block [ord::get_db_block]

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)

set unrouted 0
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend signal_nets $net
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets to route: $unrouted"

# The router's incremental mode, which keeps wired nets and routes only the
# others, does not fit this block: on the r08 block with 364 nets to route it
# grew from 3.7 GB to 18 GB at 10% and 36.5 GB at 20% of its first pass, with
# glibc's allocator and with jemalloc alike. Every signal wire is therefore
# removed, the guides stay, and the block is routed again as in flow/drt.tcl,
# whose memory and time are known. With nothing to route the database passes
# through unchanged.
if {$unrouted > 0} {
  foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
} else {
  puts "no net to route, detailed routing not run"
}
write_db $results/5_4_eco.odb
