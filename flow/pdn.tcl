# ===========================================================================
# pdn.tcl: power grid of cfp_top on met1, met4 and met5
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
# Rails on met1 along the rows, straps on met4 north to south and on met5
# east to west; the met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# met4: at most two pairs in each gap between the macro columns (one in a
# gap under 60 um), at the thirds of its width, because every strap and
# its via stacks take vertical tracks from the gap's own routing. On the
# grid the platform's 27.14 um pitch.
if { $::env(FLOORPLAN_STYLE) in {strips spine} } {
  source $::env(CFP_FLOW_DIR)/strips.tcl
  set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
  foreach box [strip_boxes] {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set pairs [expr {$width < 60.0 ? 1 : 2}]
    set pitch [expr {0.01 * round(100.0 * $width / ($pairs + 1))}]
    # Pair of 1.6 um straps 1.8 um apart, centred on each third
    set offset [expr {0.01 * round(100.0 * ($x0 - $core_x0 + $pitch - 2.5))}]
    add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.8 -pitch $pitch \
      -offset $offset -number_of_straps $pairs -starts_with GROUND
  }
} else {
  add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 \
    -starts_with GROUND
}

# met5: pairs 1.8 um apart at CFP_MET5_PITCH, which leaves the chip the
# gaps between pairs. The pitch and offset are shared with macro_place.tcl
# (see floorplan.mk).
if { $::env(FLOORPLAN_STYLE) in {strips spine} } {
  add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch $::env(CFP_MET5_PITCH) \
    -offset $::env(CFP_MET5_OFFSET) -starts_with GROUND
} else {
  add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $::env(CFP_MET5_PITCH) \
    -offset $::env(CFP_MET5_OFFSET) -starts_with GROUND
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAM rings' met4 bars (vccd1, vssd1) meet the met5 straps that cross
# an unrotated macro, or lie on the lower bars of a turned one. Core met4
# straps stop 4 um short of the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {4 4 4 4} -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
