# Hand-off constraints of one mode, resolved on the routed block
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl
set mode $::env(CHE_MODE)
set corners {ss tt ff}

# Loaded as the report stage loads the block, so that the port budgets take
# the same reference registers as the sign-off timing.
read_routed_block $mode $corners

set sdc $::env(CHE_BUILD)/views/che_node_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc gives values in the session's units without saying so. The units
# line makes a session with other library units warn.
set channel [open $sdc]
set text [read $channel]
close $channel
set channel [open $sdc w]
puts $channel "# che_node, mode $mode, written by make views from the routed block (ps, fF)"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
