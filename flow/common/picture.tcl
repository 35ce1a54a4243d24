# Layout picture of the loaded design, for the run records

source $::env(COMMON_FLOW)/setup.tcl

# Standard cells are coloured by the first level of hierarchy that the
# PICTURE_GROUPS patterns name, in order, one highlight colour each
proc draw_layout {png pixels} {
  gui::clear_highlights -1
  gui::clear_selections
  set patterns [expr {[info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : {}}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set group 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] [expr {$group % 8}]
        break
      }
      incr group
    }
  }
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M5" visible false
  gui::set_display_controls "Layers/M6" visible false
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [dbu [[[ord::get_db_block] getDieArea] dy]]
  save_image -resolution [expr {$height / $pixels}] $png
}

# The picture is drawn by a hidden GUI, which returns when it is done
proc save_layout_picture {png pixels} {
  gui::show "draw_layout $png $pixels" false
}
