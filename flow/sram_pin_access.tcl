# ===========================================================================
# sram_pin_access.tcl: routing obstructions that steer the router onto the
# SRAMs' met4 pins along their centre lines
# ===========================================================================
# Every SRAM signal pin on a long side is a met4 rectangle 1.06 um deep and
# 0.38 um wide at the macro edge. The abstract's met3 obstruction runs
# along the whole side 0.62 um inside the edge and its met4 obstructions
# lie between the pins from the same depth, so a via3 lands on a pin only
# within 0.13 um of the edge and a met4 wire reaches it only from outside
# along its centre line. Left alone, the router reaches most pins from a via3 at or just
# inside the edge and a met4 wire along the edge, half off the pin, which
# leaves met4 minimum-area, met4 spacing and met3 spacing faults at the
# pins (runs fallback, section 8). A met4 obstruction per long side closes
# that way and leaves the stub or a via3 on the pin's edge: it runs from
# CFP_PIN_KEEPOUT_OUT outside the edge to the depth of the abstract's
# obstructions inside it (CFP_PIN_KEEPOUT_IN), with a gap at every
# connected signal or clock pin (clk1 lies on the read side) of
# CFP_PIN_KEEPOUT_GAP beyond the pin's sides (the met4
# spacing of 0.30 um and more, so that a 0.3 um stub or a 0.33 um via pad
# on the pin's centre line keeps clear of it). The macros' x positions
# (flow/macro_place.tcl) keep the router's via sites on the pins clear of
# the met3 obstruction. With the gaps and no macro shift a via3 obstruction
# was tried as well (CFP_PIN_KEEPOUT_VIA3=1): the router's pin access does
# not see it and put vias through it. The obstructions hold only for
# routing: they are not written to the GDS and the kit's DRC and LVS decks
# do not see them.
set cfp_pka_block [ord::get_db_block]
# A stage that runs again on a routed block (flow/eco.tcl) finds them there
set cfp_pka_done 0
foreach obs [$cfp_pka_block getObstructions] {
  set layer [[$obs getBBox] getTechLayer]
  if { $layer ne "NULL" && [$layer getName] eq "met4" } {
    set cfp_pka_done 1
    break
  }
}
if { $cfp_pka_done } {
  utl::info FLW 941 "sram_pin_access.tcl: the block holds met4 obstructions already, none added"
  return
}
set cfp_pka_tech  [ord::get_db_tech]
set cfp_pka_dbu   [$cfp_pka_tech getDbUnitsPerMicron]
set cfp_pka_m4    [$cfp_pka_tech findLayer met4]
set cfp_pka_v3    [$cfp_pka_tech findLayer via3]
proc cfp_pka_um {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set cfp_pka_out   [expr {round([cfp_pka_um CFP_PIN_KEEPOUT_OUT 0.20] * $cfp_pka_dbu)}]
set cfp_pka_in    [expr {round([cfp_pka_um CFP_PIN_KEEPOUT_IN 0.62] * $cfp_pka_dbu)}]
set cfp_pka_gap   [expr {round([cfp_pka_um CFP_PIN_KEEPOUT_GAP 0.35] * $cfp_pka_dbu)}]

set cfp_pka_m4_count 0
set cfp_pka_v3_count 0
set cfp_pka_pins 0
set cfp_pka_macros 0
foreach inst [$cfp_pka_block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  incr cfp_pka_macros
  set ib [$inst getBBox]
  set edges [dict create W {} E {}]
  foreach it [$inst getITerms] {
    set mt [$it getMTerm]
    if { [$mt getSigType] ni {SIGNAL CLOCK} } { continue }
    set net [$it getNet]
    if { $net eq "NULL" } { continue }
    foreach mp [$mt getMPins] {
      foreach g [$mp getGeometry] {
        if { [[$g getTechLayer] getName] ne "met4" } { continue }
        # the pin's box in the block, from the ITerm's box on this pin
        set b [$it getBBox]
        if { [$b xMin] == [$ib xMin] } {
          dict lappend edges W [list [$b yMin] [$b yMax]]
          incr cfp_pka_pins
        } elseif { [$b xMax] == [$ib xMax] } {
          dict lappend edges E [list [$b yMin] [$b yMax]]
          incr cfp_pka_pins
        }
      }
    }
  }
  foreach side {W E} {
    if { $side eq "W" } {
      set x0 [expr {[$ib xMin] - $cfp_pka_out}]
      set x1 [expr {[$ib xMin] + $cfp_pka_in}]
    } else {
      set x0 [expr {[$ib xMax] - $cfp_pka_in}]
      set x1 [expr {[$ib xMax] + $cfp_pka_out}]
    }
    set spans [lsort -integer -index 0 [lsort -unique [dict get $edges $side]]]
    if { [llength $spans] == 0 } { continue }
    if { [info exists ::env(CFP_PIN_KEEPOUT_VIA3)] && $::env(CFP_PIN_KEEPOUT_VIA3) } {
      odb::dbObstruction_create $cfp_pka_block $cfp_pka_v3 $x0 [$ib yMin] $x1 [$ib yMax]
      incr cfp_pka_v3_count
    }
    set y [$ib yMin]
    foreach s $spans {
      lassign $s a b
      set top [expr {$a - $cfp_pka_gap}]
      if { $top > $y } {
        odb::dbObstruction_create $cfp_pka_block $cfp_pka_m4 $x0 $y $x1 $top
        incr cfp_pka_m4_count
      }
      set y [expr {max($y, $b + $cfp_pka_gap)}]
    }
    if { [$ib yMax] > $y } {
      odb::dbObstruction_create $cfp_pka_block $cfp_pka_m4 $x0 $y $x1 [$ib yMax]
      incr cfp_pka_m4_count
    }
  }
}
utl::info FLW 940 "sram_pin_access.tcl: $cfp_pka_m4_count met4 and $cfp_pka_v3_count via3 obstructions at the long sides of $cfp_pka_macros macros, gaps at $cfp_pka_pins connected met4 pins"
