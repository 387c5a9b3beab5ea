# Fill, final database, netlist and parasitics
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/5_4_eco.odb
set final $::env(CHE_BUILD)/final
file mkdir $final

# fill
# Plain fillers only, since decaps placed after routing can break spacing to
# the signal wires. Rows next to SLVT cells need the SLVT fillers.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/che_node.odb
write_def $final/che_node.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final/che_node.v

# parasitics
# ASAP7 ships one extraction rule set, so this one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/che_node.spef
