# Abstract LEF of the routed block
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $::env(CHE_BUILD)/final/che_node.odb
set lef $::env(CHE_BUILD)/views/che_node.lef
write_abstract_lef -bloat_occupied_layers $lef

# The tool covers every occupied layer with the outline, M9 and the implant
# layers included. M9 holds nothing but the supply straps, which are already
# the VDD and VSS pins, and an obstruction over them would short the top
# grid that lands on them. Only routing layers below M9 keep an obstruction.
set tech [ord::get_db_tech]
set channel [open $lef]
set text [read $channel]
close $channel
foreach {block name} [regexp -all -inline {\n    LAYER (\w+) ;\n     RECT [^\n]*;} $text] {
  set layer [$tech findLayer $name]
  if {[$layer getType] ne "ROUTING" || $name eq "M9"} {
    set text [string map [list $block ""] $text]
  }
}
set channel [open $lef w]
puts -nonewline $channel "# che_node abstract, written by make views from the routed block\n$text"
close $channel
