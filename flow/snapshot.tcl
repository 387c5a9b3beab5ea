# Layout picture of a database for the run records, in OpenROAD's offscreen GUI
read_db $::env(SNAPSHOT_DB)
set ::wires [expr {$::env(SNAPSHOT_WIRES) ? "true" : "false"}]
set ::clock_only [expr {[info exists ::env(SNAPSHOT_CLOCK)] && $::env(SNAPSHOT_CLOCK) ? "true" : "false"}]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::wires

  # clock structure: only the clock nets' wires over the placed cells
  if {$::clock_only} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.6 $::env(SNAPSHOT_PNG)
} false
