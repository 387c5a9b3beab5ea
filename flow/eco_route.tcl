# Detailed routing of the ECO: the nets that the repair sessions edited
# (flow/eco.tcl) have guides and no wires.
source $::env(CHE_ROOT)/flow/setup.tcl

# With no cell added or resized in either repair session, the routed
# database passes through as the router wrote it. The sessions' own
# databases cannot stand in for it: their extraction drops the router's
# patches, and in run r13 the block so written broke the technology LEF's
# corner-spacing and end-of-line rules on M2 to M6 at thousands of places.
set changes 0
foreach session {5_3_eco_func 5_3_eco_shift} {
  set channel [open $results/$session.changes]
  set count [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $count]} {
    error "unreadable change count '$count' in $results/$session.changes"
  }
  puts "$session: $count cells added or resized"
  incr changes $count
}
if {$changes == 0} {
  puts "no cell changed after routing: 5_2_route.odb passes through, detailed routing not run"
  file copy -force $results/5_2_route.odb $results/5_4_eco.odb
  # The copy keeps the routed database's date, which is older than this
  # stage's stamp, so make would run the stage again on every call.
  file mtime $results/5_4_eco.odb [clock seconds]
  exit
}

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
# whose memory and time are known.
if {$unrouted == 0} {
  error "$changes cells changed after routing, but no net is left to route"
}
foreach net $signal_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The keep-out of flow/drt.tcl. Run r16's ECO route, made without it, left
# one V1.S.2 marker beside a clock gate (u_fft_engine.u_datapath_gate.u_icg_copy_18).
source $root/flow/v1_keepout.tcl
set obstructions [v1_keepout_add $block]
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $reports/eco_antenna.rpt
write_db $results/5_4_eco.odb
