# Port timing and layout facts of the routed block, as the view check compares them

source [file join [file dirname [info script]] common.tcl]
set odb [setting CHECK_ODB $check_root/build/che_node/final/che_node.odb]
set spef [setting CHECK_SPEF $check_root/build/che_node/final/che_node.spef]
set sdc [setting CHECK_SDC_DIR $check_root/constraints]/func.sdc
set corner [setting CHECK_CORNER SS]
foreach path [list $odb $spef $sdc] {
  if {![file exists $path]} {
    check_fail "no file $path"
  }
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# layout: outline, pins and the layers that carry shapes
if {[setting CHECK_LAYOUT 0]} {
  set die [$block getDieArea]
  puts "SIZE [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts [format "PIN %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
          [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }

  # Supply straps on the top routing layer, with the vias that land on them,
  # are the supply pins, and every other layer with a shape is an obstruction.
  set top_layer ""
  set top_level 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          set top_level [[$box getTechLayer] getRoutingLevel]
          set top_layer [[$box getTechLayer] getName]
        }
      }
    }
  }
  set occupied {}
  set wire_layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
            if {!$supply || [$layer getName] ne $top_layer} {
              dict set occupied [$layer getName] 1
            }
          }
          continue
        }
        set name [[$box getTechLayer] getName]
        if {$supply && $name eq $top_layer} {
          puts [format "SUPPLY %s %s %.3f %.3f %.3f %.3f" [$net getName] $name \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        } else {
          dict set occupied $name 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        dict set wire_layers [$decoder getLayer] 1
      }
    }
  }
  foreach layer [dict keys $wire_layers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set occupied [$layer getName] 1
    }
  }
  foreach name [dict keys $occupied] {
    puts "OCCUPIED $name"
  }
}

# timing: one corner's Liberty, the SPEF and the func SDC
set tag [string toupper $corner]
source $platform_dir/liberty_suppressions.tcl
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
read_spef $spef

# The SDC is read without the driving cell and the port budgets, and the
# derates are removed, as the timing model is made. Each port is then timed
# from or to a zero delay on each clock of its registers, and only paths
# launched and captured by that clock are kept.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command saved_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename saved_$command $command
}
unset_timing_derate

set clocks [all_clocks]
set clock_names [lmap clock $clocks {get_name $clock}]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_names} {
    lappend inputs $port
  }
}
set_load 4 [all_outputs]

# clocks of the registers at the other end of a port
proc port_clocks {port direction} {
  if {$direction eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set names {}
  foreach end $ends {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "is_register_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
    }
  }
  return [lsort -unique $names]
}

# launching clock of a data path, from its tag ("12 default ^max core_clk ^ clk_src ...")
proc launch_clock {path} {
  if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } [$path tag] -> clock]} {
    return $clock
  }
  return ""
}

proc report_ends {port direction clock} {
  global tag
  set worst {}
  foreach rf {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
      if {[get_name [$end target_clk]] ne $clock || [launch_clock [$end path]] ne $clock} {
        continue
      }
      if {$direction eq "output"} {
        set kind clock_to_output
        set value [$end data_arrival_time]
      } elseif {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } else {
        set kind hold
        set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
      }
      set key [list $kind $clock $rf]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
  dict for {key value} $worst {
    lassign $key kind clock rf
    puts [format "ARC %s %s %s %s %s %.3f" $tag [get_full_name $port] $kind $clock $rf [expr {$value * 1e12}]]
  }
}

# One clock at a time, so that every kept path starts and ends on it
foreach clock $clocks {
  set name [get_name $clock]
  set from {}
  foreach port $inputs {
    if {$name in [port_clocks $port input]} {
      lappend from $port
    }
  }
  set to {}
  foreach port [all_outputs] {
    if {$name in [port_clocks $port output]} {
      lappend to $port
    }
  }
  if {[llength $from]} {
    set_input_delay 0 -clock $clock $from
  }
  if {[llength $to]} {
    set_output_delay 0 -clock $clock $to
  }
  foreach port $from {
    report_ends $port input $name
  }
  foreach port $to {
    report_ends $port output $name
  }
  if {[llength $from]} {
    unset_input_delay -clock $clock $from
  }
  if {[llength $to]} {
    unset_output_delay -clock $clock $to
  }
}
puts "SCENE DONE"
