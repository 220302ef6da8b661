# ===========================================================================
# regs_place.tcl: register block fixed at the spine's south-west corner
# ===========================================================================
# The AHB-Lite pins lie on the west edge beside column 0. Left free, the
# placer put the hrdata flops by the pins and the registers in the spine,
# so the read path crossed the 890 um under the west columns twice. The
# registers of u_regs are set in an even grid in the corner of the spine
# at the pins' height and fixed for global placement, so each AHB signal
# crosses once. padding.tcl releases them before legalisation.
#
# A region does not serve: global placement counts the fixed area around
# it into the region and diverges (GPL-0305). The grid is set after the
# taps, since the macro placer stops on any fixed standard cell (MPL-0050)
# and the row cutting leaves every row that holds one whole.
if { $::env(FLOORPLAN_STYLE) ne "spine" || ![info exists ::env(CFP_REGS_BOX)] ||
     [llength $::env(CFP_REGS_BOX)] != 2 } {
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
lassign $::env(CFP_REGS_BOX) regs_w regs_h
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Spine's west edge: the east side of the inner west column, plus its halo
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_x0 [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMax] < $middle } {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  }
}
set x0 [expr {$spine_x0 / double($dbu) + $halo_x}]
set y0 [expr {[$core yMin] / double($dbu)}]

set registers {}
foreach inst [$block getInsts] {
  if { [string match u_regs.* [$inst getName]] } {
    lappend registers [list [$inst getName] $inst]
  }
}

# One register's bits share a column of the grid
set row_h   2.72
set site_w  0.46
# Every other row only, so that the register block's logic and its nets
# have room between the flops (the solid columns of run spine-19 were the
# worst congestion at the spine's south end).
set row_step 2
set rows    [expr {int($regs_h / ($row_step * $row_h))}]
set columns [expr {int(ceil([llength $registers] / double($rows)))}]
set pitch_x [expr {$regs_w / $columns}]
# Each cell takes the orientation of its row, so its rails meet the grid
array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

set index 0
foreach entry [lsort -dictionary -index 0 $registers] {
  set inst [lindex $entry 1]
  set x [expr {round($site_w * round(($x0 + ($index / $rows) * $pitch_x) / $site_w) * $dbu)}]
  set y [expr {[$core yMin] + round(($index % $rows) * $row_step * $row_h * $dbu)}]
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "regs_place: %d registers of u_regs fixed in %.2f %.2f %.2f %.2f" \
  $index $x0 $y0 [expr {$x0 + $regs_w}] [expr {$y0 + $regs_h}]]
