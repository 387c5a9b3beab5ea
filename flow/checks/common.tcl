# Common loading for the project's checks, one openroad session per mode and corner

set check_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner_names {SS TT FF}
set mode_names {func shift}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

# Re-run the calling script in a fresh session for each scene, at most
# CHECK_JOBS at a time, and collect the lines it prints that start with ROW.
proc run_scenes {script modes corners} {
  set jobs [setting CHECK_JOBS 3]
  set scenes {}
  foreach mode $modes {
    foreach corner $corners {
      lappend scenes [list $mode $corner]
    }
  }

  set pending $scenes
  set running {}
  while {[llength $pending] || [llength $running]} {
    while {[llength $pending] && [llength $running] < $jobs} {
      set pending [lassign $pending scene]
      lassign $scene mode corner
      set log [file join [setting CHECK_WORK .] "[file rootname [file tail $script]]_${mode}_$corner.log"]
      file delete -force $log $log.status
      exec env CHECK_MODE=$mode CHECK_CORNER=$corner sh -c \
        "openroad -no_init -no_splash -exit -threads 4 '$script' > '$log' 2>&1; echo \$? > '$log.status'" &
      lappend running $log
    }
    after 5000
    set still {}
    foreach log $running {
      if {![file exists $log.status]} {
        lappend still $log
      }
    }
    set running $still
  }

  set rows {}
  foreach scene $scenes {
    lassign $scene mode corner
    set log [file join [setting CHECK_WORK .] "[file rootname [file tail $script]]_${mode}_$corner.log"]
    set channel [open $log.status]
    set status [string trim [read $channel]]
    close $channel
    set channel [open $log]
    set output [read $channel]
    close $channel
    if {$status ne "0" || [string first "SCENE DONE" $output] < 0} {
      check_fail "$mode $corner session failed, see $log"
    }
    foreach line [split $output "\n"] {
      if {[string match "ROW *" $line]} {
        lappend rows [lrange $line 1 end]
      }
    }
  }
  return $rows
}

# One mode and one corner, as sign-off times them: flat, with every cell
# from that corner's Liberty and the macros from their typical view.
proc load_scene {mode corner} {
  global check_root platform_dir
  set odb [setting CHECK_ODB $check_root/build/che_node/final/che_node.odb]
  if {![file exists $odb]} {
    check_fail "no database $odb"
  }
  read_db $odb
  set block [ord::get_db_block]

  set vts {}
  set macros {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
      lappend vts [dict get {L LVT SL SLVT R RVT} $vt]
    } elseif {[string match fakeram* $master]} {
      lappend macros $master
    }
  }
  foreach vt [lsort -unique $vts] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        check_fail "no $group $vt $corner Liberty"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }

  set sdc [setting CHECK_SDC_DIR $check_root/constraints]/$mode.sdc
  if {![file exists $sdc]} {
    check_fail "no constraints $sdc"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # A routed database is extracted once, and later sessions read the SPEF.
  set spef [setting CHECK_SPEF ""]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef eq "" && $routed} {
    set spef [file join [setting CHECK_WORK .] [file rootname [file tail $odb]].spef]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    }
  }
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from placement"
  }
}

# The functional tree a pin hangs on, named by the clock mux at its root.
proc clock_tree_of {iterm} {
  global tree_of_net
  set net [$iterm getNet]
  set visited {}
  set tree none
  while {$net ne "NULL"} {
    if {[info exists tree_of_net($net)]} {
      set tree $tree_of_net($net)
      break
    }
    lappend visited $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set tree port
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {(core|ctl|rx)_clk_mux} [$inst getName] -> root]} {
      set tree $root
      break
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      set tree "unknown"
      break
    }
  }
  foreach seen $visited {
    set tree_of_net($seen) $tree
  }
  return $tree
}

# Standard cells that carry logic: macros, taps, fillers and decaps aside.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
