# ===========================================================================
# macro_place.tcl: SRAM placement and channel blockages of cfp_top
# ===========================================================================
# FLOORPLAN_STYLE selects the arrangement:
#   grid   three by three, unrotated, south centre slot left to the datapath
#   spine  two columns of turned macros on each side of a central spine
# Positions follow from the core outline, so they are recomputed whenever
# synthesis resizes the core.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_w 683.1
set sram_h 416.54

# Snap pitches: x on the placement sites, y so that the top edge of an
# unrotated macro lies 0.8 um above a global-route tile edge (6.9 um).
set site_w     0.46
set gcell      6.9
set gcell_top  0.8

# ---------------------------------------------------------------------------
# SRAM instances by role
# ---------------------------------------------------------------------------
# The role comes from the instance path: the line buffer's four, the
# prefetch FIFO's two and the write-back FIFO's two.
set roles {
  line_buffer {{.*line_buffer.*}       4}
  prefetch    {{.*(prefetch|prior).*}  2}
  write_back  {{.*(write_?back|fwr).*} 2}
}

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    lappend srams [$inst getName]
  }
}
if { [llength $srams] != 8 } {
  utl::error FLW 920 "macro_place: [llength $srams] instances of $sram_master, expected 8"
}

array set members {}
foreach {role spec} $roles {
  lassign $spec pattern count
  set members($role) [lsort -dictionary [lsearch -all -inline -regexp $srams $pattern]]
  if { [llength $members($role)] != $count } {
    utl::error FLW 921 "macro_place: $role matches [llength $members($role)] SRAMs, expected $count: $members($role)"
  }
}

# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------
proc snap_x { x } {
  global site_w
  return [expr {$site_w * round($x / $site_w)}]
}

# A turned macro's long sides at the same depth to the via sites. The
# router tries a via3 on a pin at every met4 track and midway between two
# (a 0.46 um grid), and it takes one whose met3 pad comes within the met3
# spacing of the abstract's met3 obstruction, 0.62 um inside the edge,
# without counting that spacing (a pad over the obstruction it does see).
# A via at most 0.13 um inside the edge keeps the spacing, and one over
# 0.43 um inside meets the obstruction and is not taken. The macro is
# 416.54 um wide, 0.24 um over a multiple of 0.46 um, so a west edge 0.34
# um past the grid puts the nearest site 0.12 um inside both edges and the
# next one 0.58 um inside. Run fallback-3's snap to the 0.92 um pitch left
# the first site 0.24 um inside the pin side of the R90 columns, where
# its met3 pad came 0.19 um from the obstruction (runs fallback, section
# 10; scripts/macro_pin_tracks.tcl).
proc snap_turned_x { x } {
  global sram_h
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
  lassign [$grid getGridPatternX 0] origin count step
  # all in database units
  set half   [expr {$step / 2}]
  set origin [expr {$origin % $half}]
  set rest   [expr {round($sram_h * $dbu) % $half}]
  set offset [expr {($origin + ($step - $rest) / 2) % $half}]
  set x      [expr {round($x * $dbu)}]
  set x      [expr {$origin + $offset + $half * round(($x - $origin - $offset) / double($half))}]
  return [expr {$x / double($dbu)}]
}

# Lower edge of a macro of height h whose top edge is put on the tile rule
proc snap_y { y h } {
  global gcell gcell_top
  set top [expr {$gcell * round(($y + $h - $gcell_top) / $gcell) + $gcell_top}]
  return [expr {$top - $h}]
}

set slots {}

if { $::env(FLOORPLAN_STYLE) eq "grid" } {
  # Four equal channels across and four up, the core edges included
  set channel_x [expr {($core_w - 3 * $sram_w) / 4.0}]
  set channel_y [expr {($core_h - 3 * $sram_h) / 4.0}]
  set orient R0
  set macro_w $sram_w
  set macro_h $sram_h

  foreach column {0 1 2} {
    set column_x($column) [snap_x [expr {$core_x0 + $channel_x + $column * ($sram_w + $channel_x)}]]
  }
  foreach row {0 1 2} {
    set row_y($row) [snap_y [expr {$core_y0 + $channel_y + $row * ($sram_h + $channel_y)}] $sram_h]
  }

  # Line buffer in the west column and the centre, prefetch FIFO low in
  # the east column, write-back FIFO above it and in the north centre
  set placement {
    line_buffer {{0 0} {0 1} {0 2} {1 1}}
    prefetch    {{2 0} {2 1}}
    write_back  {{2 2} {1 2}}
  }
  foreach {role cells} $placement {
    foreach inst $members($role) cell $cells {
      lassign $cell column row
      lappend slots [list $inst $column_x($column) $row_y($row) $orient]
    }
  }
} elseif { $::env(FLOORPLAN_STYLE) eq "spine" } {
  # Turned a quarter, the long pin sides (north: read, south: write, 683 um)
  # face east and west. Columns 0 and 1 lie west of the spine, 2 and 3 east
  # of it. The inner columns read into the spine, the outer ones into the
  # channel at the core edge. The write sides of a pair face each other
  # across the pair's channel, bit for bit at the same height (R90 and its
  # mirror MXR90), so that the shared write buses cross it straight.
  set macro_w $sram_h
  set macro_h $sram_w
  set edge_x    [expr {double($::env(CFP_EDGE_CHANNEL))}]
  set east_x    [expr {double($::env(CFP_EDGE_CHANNEL_EAST))}]
  set pair_x    [expr {double($::env(CFP_PAIR_CHANNEL))}]
  set east_pair [expr {double($::env(CFP_PAIR_CHANNEL_EAST))}]
  set spine_w   [expr {$core_w - 4 * $macro_w - $edge_x - $east_x - $pair_x - $east_pair}]
  # The height left by the macros is shared by the south, middle and north
  # channels in the ratios of CFP_ROW_CHANNELS.
  lassign $::env(CFP_ROW_CHANNELS) south_share middle_share north_share
  set shares    [expr {double($south_share + $middle_share + $north_share)}]
  set spare_y   [expr {$core_h - 2 * $macro_h}]
  set south_y   [expr {$spare_y * $south_share / $shares}]
  set middle_y  [expr {$spare_y * $middle_share / $shares}]
  set channel_y $middle_y

  set column_x(0) [snap_turned_x [expr {$core_x0 + $edge_x}]]
  set column_x(1) [snap_turned_x [expr {$core_x0 + $edge_x + $macro_w + $pair_x}]]
  set column_x(3) [snap_turned_x [expr {$core_x1 - $east_x - $macro_w}]]
  set column_x(2) [snap_turned_x [expr {$core_x1 - $east_x - 2 * $macro_w - $east_pair}]]

  # The ring's lower bars (vssd1 centred 2.23 um, vccd1 5.63 um above the
  # macro's edge) lie on a VGND and a VPWR met5 strap. The lattice's offset
  # (floorplan.mk) also puts the met4 pins' centres, 115.79 um and every
  # 0.68 um from the edge, on met3 tracks.
  set strap_y0 [expr {$core_y0 + $::env(CFP_MET5_OFFSET) - 2.23}]
  set strap_pitch $::env(CFP_MET5_PITCH)
  foreach row {0 1} {
    set y [expr {$core_y0 + $south_y + $row * ($macro_h + $middle_y)}]
    set row_y($row) [expr {$strap_y0 + $strap_pitch * round(($y - $strap_y0) / $strap_pitch)}]
  }
  puts [format "macro_place: spine %.2f um, channels %.2f and %.2f (edges) %.2f and %.2f (pairs) %.2f, %.2f and %.2f (south, middle, north)" \
    $spine_w $edge_x $east_x $pair_x $east_pair $south_y $middle_y [expr {$spare_y - $south_y - $middle_y}]]

  # Line buffer west (slot 0 inner, slot 1 outer), prefetch FIFO in the
  # inner east column beside the persistence unit, write-back FIFO outside
  set placement {
    line_buffer {{1 0 MXR90} {1 1 MXR90} {0 0 R90} {0 1 R90}}
    prefetch    {{2 0 R90} {2 1 R90}}
    write_back  {{3 0 MXR90} {3 1 MXR90}}
  }
  foreach {role cells} $placement {
    foreach inst $members($role) cell $cells {
      lassign $cell column row orient
      lappend slots [list $inst $column_x($column) $row_y($row) $orient]
    }
  }
} elseif { $::env(FLOORPLAN_STYLE) eq "strips" } {
  # Turned a quarter, as on the spine, but spread so that a placement strip
  # lies on both long pin sides of every column: CFP_STRIP_WIDTHS gives the
  # usable width of the five strips, west to east, and the width left by
  # the columns is shared in those ratios, halos added. Columns 0 and 1
  # hold the high and the low halves of both line-buffer slots (slot 0 in
  # the south row), column 2 the prefetch FIFO and column 3 the write-back
  # FIFO. MXR90 turns the write side west, R90 east; the short-side pins
  # of the write port stay at each macro's south end either way.
  set macro_w $sram_h
  set macro_h $sram_w
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set widths $::env(CFP_STRIP_WIDTHS)
  if { [llength $widths] != 5 } {
    utl::error FLW 923 "macro_place: CFP_STRIP_WIDTHS needs five widths, got $widths"
  }
  set usable [expr {$core_w - 4 * $macro_w - 8 * $halo_x}]
  set total  [expr [join $widths +]]
  set x [expr {$core_x0 + [lindex $widths 0] * $usable / $total + $halo_x}]
  foreach column {0 1 2 3} {
    set column_x($column) [snap_turned_x $x]
    set x [expr {$column_x($column) + $macro_w + 2 * $halo_x + [lindex $widths [expr {$column + 1}]] * $usable / $total}]
  }

  lassign $::env(CFP_ROW_CHANNELS) south_share middle_share north_share
  set shares    [expr {double($south_share + $middle_share + $north_share)}]
  set spare_y   [expr {$core_h - 2 * $macro_h}]
  set south_y   [expr {$spare_y * $south_share / $shares}]
  set middle_y  [expr {$spare_y * $middle_share / $shares}]
  set channel_y $middle_y
  # The ring's lower bars lie on a VGND and a VPWR met5 strap of the
  # 27.2 um lattice, as on the spine. The north bars can't share the
  # lattice (they lie 675.24 um up, in the other order), so they are fed
  # through the ring.
  set strap_y0 [expr {$core_y0 + $::env(CFP_MET5_OFFSET) - 2.23}]
  set strap_pitch $::env(CFP_MET5_PITCH)
  foreach row {0 1} {
    set y [expr {$core_y0 + $south_y + $row * ($macro_h + $middle_y)}]
    set row_y($row) [expr {$strap_y0 + $strap_pitch * round(($y - $strap_y0) / $strap_pitch)}]
  }
  set south_y  [expr {$row_y(0) - $core_y0}]
  set middle_y [expr {$row_y(1) - $row_y(0) - $macro_h}]
  set strip_text {}
  set edge $core_x0
  foreach column {0 1 2 3} {
    lappend strip_text [format %.2f [expr {$column_x($column) - $edge}]]
    set edge [expr {$column_x($column) + $macro_w}]
  }
  lappend strip_text [format %.2f [expr {$core_x1 - $edge}]]
  puts [format "macro_place: strips %s um between columns (halos included), row channels %.2f, %.2f and %.2f" \
    [join $strip_text " "] $south_y $middle_y [expr {$spare_y - $south_y - $middle_y}]]

  # Members are sorted by name: slot 0 before slot 1, high before low
  set high [lsearch -all -inline $members(line_buffer) *u_high*]
  set low  [lsearch -all -inline $members(line_buffer) *u_low*]
  set placement [list \
    $high                {{0 0 MXR90} {0 1 MXR90}} \
    $low                 {{1 0 R90}   {1 1 R90}} \
    $members(prefetch)   {{2 0 MXR90} {2 1 MXR90}} \
    $members(write_back) {{3 0 MXR90} {3 1 MXR90}}]
  foreach {names cells} $placement {
    foreach inst $names cell $cells {
      lassign $cell column row orient
      lappend slots [list $inst $column_x($column) $row_y($row) $orient]
    }
  }
} else {
  utl::error FLW 922 "macro_place: unknown FLOORPLAN_STYLE $::env(FLOORPLAN_STYLE)"
}

# ---------------------------------------------------------------------------
# Place and fix
# ---------------------------------------------------------------------------
# place_macro checks the core bounds with the instance's present
# orientation, so the orientation is set first.
foreach slot $slots {
  lassign $slot name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-60s %8.2f %8.2f %s" $name $x $y $orient]
}

# ---------------------------------------------------------------------------
# Soft blockages in the channels between macros
# ---------------------------------------------------------------------------
# The placer would otherwise fill these channels with logic, and global
# routing then overflows at their mouths. Only the resizer's buffers may
# enter a soft blockage. The datapath area stays open. CFP_CHANNEL_BLOCKAGE
# = 0 leaves them out.
proc channel_blockage { x0 y0 x1 y1 } {
  global dbu block
  if { $x1 - $x0 < 1.0 || $y1 - $y0 < 1.0 } {
    return
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "macro_place: soft blockage %8.2f %8.2f %8.2f %8.2f" $x0 $y0 $x1 $y1]
}

if { [info exists ::env(CFP_CHANNEL_BLOCKAGE)] && $::env(CFP_CHANNEL_BLOCKAGE) } {
  if { $::env(FLOORPLAN_STYLE) eq "grid" } {
    # Vertical channels between columns, beside the macros only
    foreach left {0 1} {
      set x0 [expr {$column_x($left) + $macro_w}]
      set x1 $column_x([expr {$left + 1}])
      channel_blockage $x0 $row_y(1) $x1 [expr {$row_y(2) + $macro_h}]
    }
    # Horizontal channels between rows, over the width of the macros
    channel_blockage $column_x(0) [expr {$row_y(1) + $macro_h}] \
      [expr {$column_x(2) + $macro_w}] $row_y(2)
  } elseif { $::env(FLOORPLAN_STYLE) eq "strips" } {
    # None: every unit's cells are held in their strip by a region
    # (strip_regions.tcl), and global placement counts each blockage into
    # every region as unusable area wherever it lies (a constant 145,099
    # um2 of dummies in each strip, GPL-0301), so the row channels are
    # left to the buffers of no group.
  } else {
    # The channel between the two rows of each column pair carries the
    # signals between the pair and the spine, and the pair's own channel
    # the write buses: both stay free of logic. The outer read sides'
    # capture flops sit in the core-edge channels.
    foreach {left right} {0 1 2 3} {
      channel_blockage $column_x($left) [expr {$row_y(0) + $macro_h}] \
        [expr {$column_x($right) + $macro_w}] $row_y(1)
      if { ![info exists ::env(CFP_PAIR_BLOCKAGE)] || $::env(CFP_PAIR_BLOCKAGE) } {
        channel_blockage [expr {$column_x($left) + $macro_w}] $row_y(0) \
          $column_x($right) [expr {$row_y(1) + $macro_h}]
      }
    }
  }
}

# The south and north core-edge channels across each column pair carry
# the nets between the spine and the outer pins around the macros. Logic
# placed there took their met1 for its own pins, so they are kept free of
# it too (CFP_EDGE_BLOCKAGE = 0 leaves them open).
if { $::env(FLOORPLAN_STYLE) eq "spine" && [info exists ::env(CFP_EDGE_BLOCKAGE)] && $::env(CFP_EDGE_BLOCKAGE) } {
  foreach {left right} {0 1 2 3} {
    set x0 $column_x($left)
    set x1 [expr {$column_x($right) + $macro_w}]
    channel_blockage $x0 $core_y0 $x1 $row_y(0)
    channel_blockage $x0 [expr {$row_y(1) + $macro_h}] $x1 $core_y1
  }
}

# The west and east core-edge channels hold the outer columns' read pins.
# Logic placed there behind the capture flops sent its nets around two
# columns to the spine, often twice, so CFP_OUTER_BLOCKAGE = 1 keeps it
# out and leaves the channels to buffers.
if { $::env(FLOORPLAN_STYLE) eq "spine" && [info exists ::env(CFP_OUTER_BLOCKAGE)] && $::env(CFP_OUTER_BLOCKAGE) } {
  channel_blockage $core_x0 $row_y(0) $column_x(0) [expr {$row_y(1) + $macro_h}]
  channel_blockage [expr {$column_x(3) + $macro_w}] $row_y(0) $core_x1 [expr {$row_y(1) + $macro_h}]
}
