# Detailed routing on M1 to M7, from the global route and its guides
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/5_1b_grt_shift.odb
set block [ord::get_db_block]

# The same layers as the global route: M1 for pin access only, and the clock
# tree on M4 and above, where its estimate was made.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)

# V1 keep-out around the clock gates' own V1 cuts
# In trial r14a the router dropped two clock-net V1 cuts onto ICGx8DC pins
# 18.4 and 20.6 nm diagonally from the gate's own V1 cuts, where the deck wants
# 23 nm (V1.S.2).
source $::env(CHE_ROOT)/flow/v1_keepout.tcl
set obstructions [v1_keepout_add $block]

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
