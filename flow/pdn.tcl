# Power grid: rails, M5 and M6 straps, macro connections and a mesh to M9
source $::env(CHE_ROOT)/flow/setup.tcl
read_db $results/2_3_tapcell.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the M9 straps as the block's supply pins
set pitch $::env(PDN_CORE_PITCH)
set mesh $::env(PDN_MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the pitch of M6. In run r08 the drop gathered on the M2 rails
# between M5 straps (11.7 mV at a pair of clock buffers at a row end), while
# global routing used only 7.5% of M5.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch [expr {$mesh / 2}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.48 -pitch $mesh -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.48 -pitch $mesh -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the V6 and V8 spacing rules, so these two
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across the M4 supply pins, joined to the core M6 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $results/2_4_pdn.odb
