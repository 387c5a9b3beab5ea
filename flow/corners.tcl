# Corners for stages that time several at once

# Liberty of one corner, LVT and SLVT, with the macros' only (typical) views.
# The SDC's 10% derate on the macros covers the missing corners.
proc corner_libraries {corner} {
  global platform_dir
  set tag [string toupper $corner]
  set libraries {}
  foreach vt {LVT SLVT} {
    lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_2*]]
  }
  return [concat $libraries $::env(ADDITIONAL_LIBS)]
}

# One scene a corner, defined before the SDC is read so that its port budgets
# find their reference registers at every corner. flow/setup.tcl has already
# read the SS files, and the other corners are added here.
proc define_corner_scenes {corners} {
  foreach corner $corners {
    if {$corner ne "ss"} {
      foreach library [lrange [corner_libraries $corner] 0 end-[llength $::env(ADDITIONAL_LIBS)]] {
        read_liberty $library
      }
    }
  }
  foreach corner $corners {
    define_scene $corner -mode default -liberty [corner_libraries $corner]
  }
}

# The routed block with its SPEF in every corner and one mode's constraints.
# The SPEF is read into each corner. Read once, it annotated only the first,
# and the fast corner's hold was timed without wires.
proc read_routed_block {mode corners} {
  global root
  read_db $::env(CHE_BUILD)/final/che_node.odb
  define_corner_scenes $corners
  foreach corner $corners {
    read_spef -corner $corner $::env(CHE_BUILD)/final/che_node.spef
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc
}
