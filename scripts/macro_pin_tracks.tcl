# ===========================================================================
# macro_pin_tracks.tcl: SRAM signal pins against the routing tracks
# ===========================================================================
# cfp_macro_pin_misses returns one text per SRAM signal pin that the router
# cannot reach on its track grid without an off-track patch or a fault,
# and the count of pins checked. The SRAMs' signal pins are 0.38 um by
# 1.06 um rectangles on met3 and met4. A pin is reached cleanly when:
#   - a met4 pin lying across (turned macro, long side east to west) has a
#     met3 track through its centre, where a via3 lands, and every via
#     site on it (each met4 track and each point midway between two, the
#     places where the router tries a via3 on a macro pin) either keeps the
#     via's met3 pad the met3 spacing away from the abstract's met3
#     obstruction inside the edge or meets that obstruction, and one site
#     keeps the spacing. The router takes a site whose pad comes within
#     the spacing without meeting the obstruction (run fallback-3: 0.19
#     um, 0.24 um inside the pin side of the R90 columns) and leaves a met3
#     spacing fault there;
#   - a met4 pin lying upright (unturned macro) has a met4 track through
#     its centre;
#   - a met3 pin has a met3 track on it whose 0.3 um wire lies wholly on
#     it (across its long side) or through its centre (along it).
# Run fallback-2 had every turned SRAM's met4 pins centred between two met3
# tracks: the via3 pads met the pin by 15 nm, and the router and the kit's
# deck counted about 500 met4 width, area and spacing faults at the pins.

proc cfp_track_positions { block layer_name axis } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    return {}
  }
  if { $axis eq "x" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# True if some track t of the sorted list lies in [low, high]
proc cfp_track_within { tracks low high } {
  foreach t $tracks {
    if { $t >= $low && $t <= $high } {
      return 1
    }
    if { $t > $high } {
      return 0
    }
  }
  return 0
}

# Half extents of the via3's met3 pad (x, y) from the tech's M3M4_PR
proc cfp_via3_met3_pad { } {
  set via [[ord::get_db_tech] findVia M3M4_PR]
  if { $via eq "NULL" } {
    return {}
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq "met3" } {
      return [list [expr { ([$box xMax] - [$box xMin]) / 2 }] [expr { ([$box yMax] - [$box yMin]) / 2 }]]
    }
  }
  return {}
}

# Depth of the abstract's met3 obstruction from the master edge that the
# pin shape touches, within the band that a via pad of half width lat on
# the pin's centre line and the met3 spacing sp reach; -1 if the pin
# touches no edge or no obstruction lies in the band.
proc cfp_pin_obstruction_depth { master shape lat sp } {
  set w [$master getWidth]
  set h [$master getHeight]
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  if { $y0 == 0 || $y1 == $h } {
    set c [expr { ($x0 + $x1) / 2 }]
  } elseif { $x0 == 0 || $x1 == $w } {
    set c [expr { ($y0 + $y1) / 2 }]
  } else {
    return -1
  }
  set lo [expr { $c - $lat - $sp }]
  set hi [expr { $c + $lat + $sp }]
  set depth -1
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getName] ne "met3" } {
      continue
    }
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if { $y0 == 0 } {
      set d [expr { $bx1 > $lo && $bx0 < $hi ? $by0 : -1 }]
    } elseif { $y1 == $h } {
      set d [expr { $bx1 > $lo && $bx0 < $hi ? $h - $by1 : -1 }]
    } elseif { $x0 == 0 } {
      set d [expr { $by1 > $lo && $by0 < $hi ? $bx0 : -1 }]
    } else {
      set d [expr { $by1 > $lo && $by0 < $hi ? $w - $bx1 : -1 }]
    }
    if { $d >= 0 && ($depth < 0 || $d < $depth) } {
      set depth $d
    }
  }
  return $depth
}

proc cfp_macro_pin_misses { block } {
  set met3_y [cfp_track_positions $block met3 y]
  set met4_x [cfp_track_positions $block met4 x]
  set misses {}
  if { [llength $met3_y] == 0 || [llength $met4_x] == 0 } {
    lappend misses "no met3 or met4 track grid in the database"
    return [list $misses 0]
  }
  set dbu [$block getDbUnitsPerMicron]
  # Half of a met3 wire, the via3's met3 pad and the met3 spacing, in
  # database units (the kit's met3 rule 0.30 um for wires under 3 um)
  set wire [expr { round(0.15 * $dbu) }]
  set pad3 [cfp_via3_met3_pad]
  if { [llength $pad3] != 2 } {
    lappend misses "no via M3M4_PR with a met3 pad in the technology"
    return [list $misses 0]
  }
  lassign $pad3 pad_x pad_y
  set spacing [expr { round(0.30 * $dbu) }]
  set checked 0
  foreach inst [$block getInsts] {
    if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      set layer [lindex $layers 0]
      if { $layer ni {met3 met4} } {
        continue
      }
      # The pin's box in the design is its shape's, when it has one shape.
      if { [llength $layers] != 1 } {
        lappend misses "[$inst getName]/[$mterm getName]: [llength $layers] shapes, not judged"
        continue
      }
      set box [$iterm getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set xc [expr { ($x0 + $x1) / 2 }]
      set yc [expr { ($y0 + $y1) / 2 }]
      set across [expr { $x1 - $x0 > $y1 - $y0 }]
      set name "[$inst getName]/[$mterm getName] ($layer at [format %.3f [expr { $x0 / double($dbu) }]], [format %.3f [expr { $y0 / double($dbu) }]])"
      incr checked
      if { $layer eq "met4" && $across } {
        if { [lsearch -exact -integer -sorted $met3_y $yc] < 0 } {
          lappend misses "$name: no met3 track through its centre"
          continue
        }
        set ibox [$inst getBBox]
        if { $x0 == [$ibox xMin] } {
          set edge $x0
          set sign 1
        } elseif { $x1 == [$ibox xMax] } {
          set edge $x1
          set sign -1
        } else {
          lappend misses "$name: not at a long side of the macro, not judged"
          continue
        }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set depth [cfp_pin_obstruction_depth [$inst getMaster] $shape $pad_y $spacing]
        if { $depth < 0 } {
          lappend misses "$name: no met3 obstruction found inside the edge, not judged"
          continue
        }
        set legal 0
        set traps {}
        set first [expr { max(0, [lsearch -bisect -integer -sorted $met4_x $x0] - 1) }]
        for { set i $first } { $i + 1 < [llength $met4_x] && [lindex $met4_x $i] <= $x1 } { incr i } {
          set t [lindex $met4_x $i]
          set u [lindex $met4_x [expr { $i + 1 }]]
          foreach site [list $t [expr { ($t + $u) / 2 }]] {
            if { $site < $x0 || $site > $x1 } {
              continue
            }
            set d [expr { $sign * ($site - $edge) }]
            set reach [expr { $d + $pad_x }]
            if { $reach + $spacing <= $depth } {
              incr legal
            } elseif { $reach < $depth } {
              lappend traps [format %.3f [expr { $d / double($dbu) }]]
            }
          }
        }
        if { [llength $traps] > 0 } {
          lappend misses "$name: via site [join $traps {, }] um inside the edge with its met3 pad within [format %.2f [expr { $spacing / double($dbu) }]] um of the obstruction [format %.2f [expr { $depth / double($dbu) }]] um inside"
        } elseif { $legal == 0 } {
          lappend misses "$name: no via site whose met3 pad keeps the spacing to the obstruction [format %.2f [expr { $depth / double($dbu) }]] um inside"
        }
      } elseif { $layer eq "met4" } {
        if { [lsearch -exact -integer -sorted $met4_x $xc] < 0 } {
          lappend misses "$name: no met4 track through its centre"
        }
      } elseif { $across } {
        if { [lsearch -exact -integer -sorted $met3_y $yc] < 0 } {
          lappend misses "$name: no met3 track through its centre"
        }
      } elseif { ![cfp_track_within $met3_y [expr { $y0 + $wire }] [expr { $y1 - $wire }]] } {
        lappend misses "$name: no met3 track with its wire on the pin"
      }
    }
  }
  return [list $misses $checked]
}
