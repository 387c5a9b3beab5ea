# Each register's clock tree and clock gate on a database, for the hold study
# (flow/analysis/README.rst): name, master, tree (core, ctl, rx) and the clock
# gate whose output reaches the register's clock pin through buffers, or "-".
source [file join [file dirname [file normalize [info script]]] .. checks common.tcl]
read_db $::env(STUDY_ODB)
set block [ord::get_db_block]
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set queue [list [[$inst findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$sink getMaster] getName]]} {
        foreach output [$sink getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend queue [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set gate_of [$sink getName] [$inst getName]
      }
    }
  }
}
set out [open $::env(STUDY_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm clk] }
  if {$clock eq "NULL"} continue
  set gate [expr {[dict exists $gate_of [$inst getName]] ? [dict get $gate_of [$inst getName]] : "-"}]
  puts $out [join [list [string map {\\ {}} [$inst getName]] $master [clock_tree_of $clock] [string map {\\ {}} $gate]] \t]
  incr count
}
close $out
if {$count == 0} { check_fail "no register found" }
puts "STUDY DONE $count registers, [dict size $gate_of] behind clock gates"
