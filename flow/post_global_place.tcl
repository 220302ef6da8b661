# ===========================================================================
# post_global_place.tcl: channel buffers, strip report, scan stitching
# ===========================================================================
# Strips and spine alike: the gaps between the macro columns are the
# strips of strips.tcl, and a net between two of them gets a buffer in a
# row channel of each column that it crosses.
if { $::env(FLOORPLAN_STYLE) in {strips spine} } {
  source $::env(CFP_FLOW_DIR)/strips.tcl
  puts "strips: nets across columns 0 to 3 after the first placement: [column_crossings]"

  # Placed again with the channel buffers fixed, from the first positions
  if { $::env(CFP_CHANNEL_BUFFERS) } {
    if { $::env(FLOORPLAN_STYLE) eq "strips" } {
      set density $::env(PLACE_DENSITY)
    } else {
      set density [place_density_with_lb_addon]
    }
    source $::env(CFP_FLOW_DIR)/channel_buffers.tcl
    # The stock step coefficient diverged here too (GPL-0323, back to a
    # snapshot at 22.9% overflow); the flow's coefficients converge.
    global_placement -skip_initial_place -density $density \
      -min_phi_coef $::env(MIN_PLACE_STEP_COEF) \
      -max_phi_coef $::env(MAX_PLACE_STEP_COEF) \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
    foreach buffer $inserted {
      $buffer setPlacementStatus PLACED
    }
    puts "strips: nets across columns 0 to 3 after the second placement: [column_crossings]"
  }
}
source $::env(CFP_FLOW_DIR)/scan_stitch.tcl
