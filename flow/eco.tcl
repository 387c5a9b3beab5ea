# ECO repair on extracted wires after detailed routing, one mode a session
# at SS, TT and FF: slew in both modes, setup in func, hold in both modes.
# The edited nets lose their wires and keep global-route guides; one detailed
# route in a session of its own (flow/eco_route.tcl) then wires them all.
source $::env(CHE_ROOT)/flow/setup.tcl
source $root/flow/corners.tcl

# Func goes first, so that setup and func hold are repaired on a fully
# extracted block. The shift session then sees the nets that func edited
# without wires, and so without parasitics; shift has over 0.8 ns of setup
# slack, and its hold paths run from scan-flop outputs into SI pins, which
# func repair does not edit. Each mode is a session of its own, because the
# port budgets of both SDCs are measured on one set of clocks.
set mode $::env(CHE_MODE)
set stages {func {5_2_route 5_3_eco_func} shift {5_3_eco_func 5_3_eco_shift}}
lassign [dict get $stages $mode] input output
read_db $results/$input.odb
set block [ord::get_db_block]

# extraction
# ASAP7 ships one extraction rule set, so this one SPEF serves every corner.
# It is read into each corner, since a SPEF read once annotates only the first.
define_corner_scenes {ss tt ff}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$input.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $results/$input.spef
}

# Wire resistance and capacitance for the nets that repair adds or changes,
# which have no extracted values yet.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
# Hold is repaired here to 10 ps inside the block and 22 ps at the port
# registers (10 ps plus the port margin of 12 ps).
# Inside the block the chip needs 6 ps: the sign-off tool's notes on closing
# (asap7, at 20,000 cells and more) record hold 4 to 6 ps worse in a top timed
# flat than in the block alone. The other 4 ps cover the detailed route that
# follows any repair, which routes every signal net again from its guides.
# The repair before routing cannot give this margin: on run r15 the 50 worst
# hold endpoints at FF lost 16.0 ps on average (20.5 ps at most) from their
# global-route estimate to extraction, mostly as clock skew on the long trunk
# nets, whose sinks the estimate times within 4 ps of their extracted
# arrivals, in either direction, while 50 endpoints at random lost 0.7 ps.
# The port registers keep what release 1.1 measured (19.2 ps) with 2.8 ps to
# spare.
set ::che_port_hold_margin 12
read_sdc $root/constraints/$mode.sdc
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so scan_en is left free in shift, as in the repair before routing.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Shift repairs hold only on the scan paths: SI pins, lockup latches and scan
# outputs. The functional D pins and the SRAM pins are repaired in func, where
# setup is timed. In run r16 the shift session put a hold buffer (HB4xp67) on
# input s_est_ready, whose func path had 50.9 ps of setup at SS, and left it
# at -38.4 ps. These exceptions stay in this session and are not handed over.
if {$mode eq "shift"} {
  set functional_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend functional_pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]] {
    if {[get_property $pin direction] eq "input"} {
      lappend functional_pins $pin
    }
  }
  if {[llength $functional_pins] == 0} {
    error "no functional D or SRAM input pin found"
  }
  set_false_path -hold -to $functional_pins
  puts "hold repair in shift leaves out [llength $functional_pins] functional pins"
}

report_worst_slack -max
report_worst_slack -min
report_tns

# repair
# Only new cells move in the legalization that follows. Every other cell is
# locked for it, so routed wires stay where they are.
set placed {}
set old [dict create]
foreach inst [$block getInsts] {
  dict set old [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental

# SRAM clocks within the skew limit, mode func only
# Skew within a clock counts the SRAM clock pins, and the tree stage keeps
# them within 62 ps of the latest register by its own estimate. On extracted
# wires of run r18 u_bank0's clock, hung near the root and carried about
# 180 um to a repeater at the macro, came 43.6 ps earlier than that estimate,
# and the window over every sink of core_clk was 81.0 ps at SS. An SRAM clock
# more than 70 ps ahead of the latest register of any tree gets pad buffers,
# measured on these wires, and the hold repair below then covers its inputs.
# The other 10 ps are left for the detailed route that follows.
# The pads go ahead of the buffer that drives the long wire to the repeater
# at the macro, so that wire keeps its extracted parasitics. Put ahead of the
# repeater in run r25, three pads read 8.5 ps here on u_bank3, since the
# split wire lost its extraction, and 125 ps at SS in sign-off, where hold
# into the macro missed by 61 ps.
if {$mode eq "func"} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [sta::Pin_instance $pin] ref_name]]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set sram_floor [expr {$latest - 70.0}]
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set count 0
    while {[get_property [get_pins $name/clk] arrival_max_rise] < $sram_floor && $count < 3} {
      set repeater [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      set driver [[[[$repeater findITerm A] getNet] getFirstOutput] getInst]
      set wire_loads 0
      foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
        incr wire_loads [$iterm isInputSignal]
      }
      if {![string match BUF* [[$driver getMaster] getName]] || $wire_loads != 1} {
        error "the clock wire to $name's repeater comes from [$driver getName], not a buffer of its own"
      }
      set driver_input [$driver findITerm A]
      set box [$driver_input getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins "[$driver getName]/A" \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name sram_clock_eco_buffer -net_name sram_clock_eco_net
      [[$driver findITerm A] getNet] setSigType CLOCK
      incr count
    }
    puts [format "SRAM %s clock %.1f ps with %d pads, floor %.1f ps (latest register %.1f ps)" $name \
      [get_property [get_pins $name/clk] arrival_max_rise] $count $sram_floor $latest]
  }
}

# Slew
# The sign-off of run r08 found 192 pins over the kit's 0.32 ns at SS on
# extracted wires: the scan_mode net (its AND gates at the scan outputs and
# the clock-mux selects, up to 0.47 ns), a few scan_en pins, and the long
# outputs of the SRAM read registers (up to 0.37 ns). Repair before routing
# saw scan_mode only as a constant, so in shift it is freed for this repair
# and held again for the rest. A 10% margin covers the rerouted nets.
# The repair runs only where a pin is over its limit, since any repair costs
# a second detailed route; it then keeps the 10% margin for the new wires.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}
# Fanout is not counted: its limit of 40 is the flow's own, and the count
# crashed OpenROAD (sta::CheckFanouts::check) on the routed block of run r11.
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "$drv_count slew and capacitance violations on extracted wires"
if {$drv_count > 0} {
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
}

# Setup, mode func only. In run r08 one clock-gate enable missed by 11.5 ps
# at SS on extracted wires, through a net that reaches the gate's copies.
# Only new buffers and new sizes are allowed: a swapped pin, a removed
# buffer or a cloned gate would leave routed wire on pins that changed nets.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
}

# The wires are extracted with the rules that sign-off reads (run r09: hold
# -1.41 ps at FF here and in sign-off), so the margin above is what sign-off
# finds, less what the second detailed route changes.
set hold_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# A cell given a new size may be wider, so it is not locked either.
set placed [lmap inst $placed {
  if {[dict get $old [$inst getName]] ne [[$inst getMaster] getName]} continue
  set inst
}]
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that gained or lost a pin keep a routed wire to the old pin, so their
# wires go and the router makes them again. Only the nets of new cells and
# of cells given another size are touched, since a new size moves the pins.
# In run r06 the old set held only the PLACED cells, so every net of the
# SRAMs and other fixed cells lost its wire as well (1,993 nets for 13 hold
# buffers), and the incremental route grew past 1.28 million markers.
# The incremental global route already drops the wires of nets that the
# repair edits, so the count of removed wires does not tell whether anything
# changed; the count of new and resized cells does.
set touched 0
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $old [$inst getName]] && [dict get $old [$inst getName]] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "$changed cells added or resized, wires removed from $touched nets"
# The count goes to the ECO route (flow/eco_route.tcl), which passes the
# routed database through unchanged when neither session changed a cell.
set channel [open $results/$output.changes w]
puts $channel $changed
close $channel
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$mode.rpt

# No detailed route here: in run r08 the router, started in this session with
# the extraction and three timing corners still loaded, grew to 49 GB at 20%
# of its first pass and was killed. The wires are made in a fresh session.
report_worst_slack -max
report_worst_slack -min
write_db $results/$output.odb
