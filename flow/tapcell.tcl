# ===========================================================================
# tapcell.tcl: row cutting around the SRAMs and well taps
# ===========================================================================
# Rows stop a halo (MACRO_PLACE_HALO) short of every macro, which keeps the
# SRAM pins' access free of cells. Taps every 14 um in alternate rows keep
# each cell within 15 um of a tap along both wells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

tapcell \
  -distance 14 \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -tapcell_master $::env(TAP_CELL_NAME)

# Short rows
# tapcell leaves rows under 14 um without a tap, such as those of the
# core-edge channels beside the outer columns, so each gets one at its
# outer end. A tap in the middle would leave no room for a scan flop,
# which is 9.7 um wide. Longer rows that tapcell skips lie within reach of
# their neighbours' taps.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend tapped $tap_y $tap_x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] >= 14000 } {
    continue
  }
  set y [$box yMin]
  set covered 0
  if { [dict exists $tapped $y] } {
    foreach tap_x [dict get $tapped $y] {
      if { $tap_x >= [$box xMin] && $tap_x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  set x [$box xMin]
  if { [$box xMax] == [[$block getCoreArea] xMax] } {
    set x [expr { [$box xMax] - [$tap_master getWidth] }]
  }
  set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
  incr added
}
utl::info FLW 920 "tapcell.tcl: $added taps in short rows"
