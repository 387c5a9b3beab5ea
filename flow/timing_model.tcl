# Liberty view of the routed block at one corner, functional mode
set root $::env(CHE_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set final $::env(CHE_BUILD)/final
set corner $::env(CHE_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Only this corner's Liberty is read, so flow/setup.tcl and its SS files stay
# out. With SS loaded as well, the view's header took the SS voltage.
read_db $final/che_node.odb
source $platform_dir/liberty_suppressions.tcl
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_2*]] {
    read_liberty $library
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $platform_dir/lib/NLDM/[$master getName].lib
    }
  }
}
read_spef $final/che_node.spef

# The model is written without the ports' driving cell and load. With the
# driving cell, every arc carried the driver's delay (about 25 ps), and the
# top read hold into the block that much better than flat timing did. The
# output load stayed in the clock-to-output delays under the model's own load
# table, which then counted it twice (a median 10.3 ps too slow at 4 fF and SS).
foreach command {set_driving_cell set_load} {
  rename $command {}
  proc $command {args} {}
}

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set lib $::env(CHE_BUILD)/views/che_node_$corner.lib
write_timing_model -library_name che_node_$corner -cell_name che_node $lib

# The model leaves out the SDC's derates and clock uncertainty, which the top
# applies to it as to any cell.
set channel [open $lib]
set text [read $channel]
close $channel

# The writer leaves the semicolon off the area and gives the supplies as
# signal inputs. They become power pins at the corner's voltage, as in the LEF.
if {![regsub -line {^(\s*area : [0-9.]+) *$} $text {\1 ;} text]} {
  error "no area line in $lib"
}
regexp {nom_voltage\s*: ([0-9.]+);} $text -> voltage
regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if {[string first $pin $text] < 0} {
    error "no $net pin in $lib"
  }
  set text [string map [list $pin "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"] $text]
}
set channel [open $lib w]
puts $channel "/* che_node at $tag, mode func, written by make views from the routed block */"
puts -nonewline $channel $text
close $channel
