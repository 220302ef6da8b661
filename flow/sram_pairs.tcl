# ===========================================================================
# sram_pairs.tcl: a driver of its own in front of every SRAM input pin
# ===========================================================================
# The own SRAM slew check holds every SRAM input to 0.06 ns at ss, read in
# the view's 10 to 90% measure, which the timer takes as 4/3 of the
# driving cell's 20 to 80% figure. No approved buffer meets it even into
# the bare 6.9 fF pin (buf_8 0.060 ns, clkbuf_16 0.073 ns at 9.5 fF from
# the ss Liberty table); a clkinv_8 meets it with up to about 11 fF of pin
# and wire when its own input edge is under 0.1 ns, which a bufinv_8
# beside it gives whatever edge the bufinv_8 itself gets. On fallback-27's
# final layout 439 of the 472 SRAM inputs were over, driven by hold delay
# cells (clkdlybuf4s25_1), buf_1 wire repeaters, the SRAM clock buffers
# (clkbuf_8, 0.075 to 0.079 ns) and shared tie cells up to 269 um away
# (wmask0, 0.083 ns).
#
# Here each SRAM input gets, before the clock tree is balanced and before
# global routing, so that the block's own detailed route reaches them:
#   - on a net from a tie cell: a conb_1 of its own in front of the pin;
#   - otherwise: CFP_SRAM_PAIR_FIRST (CFP_SRAM_PAIR_CLOCK_FIRST on a clock
#     pin) driving CFP_SRAM_PAIR_LAST, which drives the pin alone, the
#     last one placed against the macro's halo in front of the pin and the
#     first one behind it.
# The ECO's own pair insertion on the routed block (probe SE1) took the
# pins over from 436 to 10, but its incremental detailed route ended with
# shorts between the new pin wires and the macros' obstructions at the
# pins (674, 413 and about 207 violations in three rounds), which the
# block's full detailed route had reached clean.
# The pairs' nets are kept out of every later repair (cfp_sram_pairs_hold):
# a repair buffer on them would undo the edge.

proc cfp_sram_pair_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sky130_sram_* [[$inst getMaster] getName]] } {
      lappend macros $inst
    }
  }
  return $macros
}

# A point (um) outside the macro in front of the pin, at the given
# distance from the macro's edge, and the side: W, E, S or N.
proc cfp_sram_pair_point { iterm distance } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set x1 [expr { [$box xMax] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  set sides [list \
    [list [expr { $x - $x0 }] W [expr { $x0 - $distance }] $y] \
    [list [expr { $x1 - $x }] E [expr { $x1 + $distance }] $y] \
    [list [expr { $y - $y0 }] S $x [expr { $y0 - $distance }]] \
    [list [expr { $y1 - $y }] N $x [expr { $y1 + $distance }]]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 3]
}

# Places a new cell with its centre at a point (um)
proc cfp_sram_pair_cell { master name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set xl [expr { round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu) }]
  set yl [expr { round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu) }]
  $inst setLocation $xl $yl
  $inst setPlacementStatus PLACED
  return $inst
}

proc cfp_sram_pair_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 990 "sram_pairs.tcl: no master $name"
  }
  return $master
}

proc cfp_sram_pairs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(CFP_MACRO_HALO) halo_x halo_y
  set halo [expr { max($halo_x, $halo_y) }]
  set first_master [cfp_sram_pair_master $::env(CFP_SRAM_PAIR_FIRST)]
  set clock_first_master [cfp_sram_pair_master $::env(CFP_SRAM_PAIR_CLOCK_FIRST)]
  set last_master [cfp_sram_pair_master $::env(CFP_SRAM_PAIR_LAST)]
  set tie_master [cfp_sram_pair_master sky130_fd_sc_hd__conb_1]
  set pairs 0
  set ties 0
  set index 0
  foreach macro [cfp_sram_pair_macros] {
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        utl::error FLW 991 "sram_pairs.tcl: [$macro getName]/[$mterm getName] has no driving cell"
      }
      set name cfp_sram_pair$index
      incr index
      set driver_master [[$driver getInst] getMaster]
      if { [$driver_master getName] eq [$tie_master getName] } {
        # A tie cell of its own, against the halo
        set width [expr { [$tie_master getWidth] / double($dbu) }]
        lassign [cfp_sram_pair_point $iterm [expr { $halo + 1.0 + $width / 2.0 }]] side x y
        set tie [cfp_sram_pair_cell $tie_master ${name}_tie $x $y]
        set output [odb::dbNet_create $block ${name}_net_b]
        $output setSigType [$net getSigType]
        $iterm disconnect
        [$tie findITerm [[$driver getMTerm] getName]] connect $output
        $iterm connect $output
        incr ties
        continue
      }
      # The SRAM view's LEF marks no pin USE CLOCK.
      set clock [expr { [$mterm getSigType] eq "CLOCK" || [regexp {^clk[0-9]*$} [$mterm getName]] }]
      set first_cell [expr { $clock ? $clock_first_master : $first_master }]
      set last_width [expr { [$last_master getWidth] / double($dbu) }]
      set first_width [expr { [$first_cell getWidth] / double($dbu) }]
      lassign [cfp_sram_pair_point $iterm [expr { $halo + 0.5 + $last_width / 2.0 }]] side x y
      set last [cfp_sram_pair_cell $last_master ${name}_b $x $y]
      # The first one behind the last, away from the macro
      set step [expr { ($last_width + $first_width) / 2.0 }]
      switch $side {
        W { set fx [expr { $x - $step }]; set fy $y }
        E { set fx [expr { $x + $step }]; set fy $y }
        S { set fx $x; set fy [expr { $y - 2.72 }] }
        N { set fx $x; set fy [expr { $y + 2.72 }] }
      }
      set first [cfp_sram_pair_cell $first_cell ${name}_a $fx $fy]
      set middle [odb::dbNet_create $block ${name}_net_a]
      set output [odb::dbNet_create $block ${name}_net_b]
      $middle setSigType [$net getSigType]
      $output setSigType [$net getSigType]
      $iterm disconnect
      [$first findITerm A] connect $net
      [$first findITerm Y] connect $middle
      [$last findITerm A] connect $middle
      [$last findITerm Y] connect $output
      $iterm connect $output
      incr pairs
    }
  }
  utl::info FLW 992 "sram_pairs.tcl: $pairs SRAM inputs with an inverter pair, $ties with a tie cell of their own"
  cfp_sram_pairs_hold
  return $pairs
}

# The nets from the pairs' cells and the ties out of every repair, which
# would otherwise buffer them or move their loads. The cells themselves
# stay free, so that the tree's balancing can put its delay cells in
# front of a clock pin's pair (it never puts them on these nets: a chain
# with one SRAM pin below takes its delay at its topmost node).
proc cfp_sram_pairs_hold {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [regexp {^cfp_sram_pair[0-9]+_net_(a|b)$} [$net getName]] } {
      lappend nets [get_nets [$net getName]]
    }
  }
  if { [llength $nets] > 0 } {
    set_dont_touch $nets
  }
  utl::info FLW 993 "sram_pairs.tcl: [llength $nets] nets in front of the SRAM inputs kept out of repair"
  return [llength $nets]
}

# Antenna repair connects diodes to these nets, which a dont_touch net
# refuses (ODB-0373), so they are released before it.
proc cfp_sram_pairs_release {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [regexp {^cfp_sram_pair[0-9]+_net_(a|b)$} [$net getName]] } {
      lappend nets [get_nets [$net getName]]
    }
  }
  if { [llength $nets] > 0 } {
    unset_dont_touch $nets
  }
}

# The farthest driver of an SRAM input from its pin (um), after
# legalisation, and how many lie further than a reach
proc cfp_sram_pairs_report { reach } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set worst_name ""
  set far 0
  set count 0
  foreach macro [cfp_sram_pair_macros] {
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set a [$iterm getBBox]
      set b [[$driver getInst] getBBox]
      set distance [expr { (abs(([$a xMin] + [$a xMax]) / 2.0 - ([$b xMin] + [$b xMax]) / 2.0)
                            + abs(([$a yMin] + [$a yMax]) / 2.0 - ([$b yMin] + [$b yMax]) / 2.0)) / $dbu }]
      incr count
      if { $distance > $reach } {
        incr far
      }
      if { $distance > $worst } {
        set worst $distance
        set worst_name "[$macro getName]/[$mterm getName]"
      }
    }
  }
  utl::info FLW 994 [format "sram_pairs.tcl: %d SRAM inputs, %d with their driver over %.0f um away, the farthest %.1f um at %s" \
    $count $far $reach $worst $worst_name]
}
