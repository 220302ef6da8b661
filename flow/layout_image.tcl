# ===========================================================================
# layout_image.tcl: placement and congestion pictures of the block
# ===========================================================================
# The GUI runs offscreen (QT_QPA_PLATFORM=offscreen) and only for the
# picture. The global route hook calls it while the router's congestion
# data is at hand.
proc cfp_layout_image { path view } {
  gui::show [list cfp_layout_view $path $view] false
}

proc cfp_layout_view { path view } {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 900.0}]

  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  if { $view eq "congestion" } {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
  save_image -resolution $resolution $path
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

if { [info exists ::env(CFP_IMAGE_ODB)] } {
  read_db $::env(CFP_IMAGE_ODB)
  cfp_layout_image $::env(CFP_IMAGE) placement
}
