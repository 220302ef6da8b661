# ===========================================================================
# eco.tcl: timing and electrical repair on the routed block
# ===========================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(CFP_FLOW_DIR)/pre_global_route.tcl
# The ECO's global route places only the nets that lost their wires, among
# the guides of all others. Where the block's route left a spot full, the
# flow's capacity reductions make the router take such a net the long way
# round (fallback-12's second round routed a 30 um net over 739 um, which
# gave a nand2_1 169 fF and the worst setup path -0.298 ns at ss); with
# CFP_ECO_GRT_ADJUST the reductions on every layer are set to that value
# instead, so that the few changed nets take their short way and detailed
# routing fits them in.
if { $::env(CFP_ECO_GRT_ADJUST) ne "" } {
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer $::env(CFP_ECO_GRT_ADJUST)
  }
}

set block [ord::get_db_block]
# Round of the stage (make eco runs CFP_ECO_ROUNDS of them), for the
# report names
set round $::env(CFP_ECO_ROUND)

# ---------------------------------------------------------------------------
# Extracted parasitics of both corners (make eco extracts them first)
# ---------------------------------------------------------------------------
# The placement estimate comes first, so that repair has a model for the
# nets that it changes (EST-0027 otherwise), and the SPEF then replaces it
# on every routed net.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(CFP_SDC)
set_propagated_clock [all_clocks]
source $::env(CFP_FLOW_DIR)/timing_report.tcl
cfp_timing_report 5_eco_${round}_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells that the repair leaves alone are locked through legalisation, so
# that only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# The guides of the routed block stay: the global router starts from
# them, and at the end routes only the nets that lost their wires, so that
# every other net keeps guides that match its wires. -allow_congestion
# keeps the guides usable for detailed routing where the block's own
# overflow remains. (A full global route instead, tried on fallback-2,
# gave every net new guides apart from its wires, and detailed routing
# was left with 5,317 shorts.)
global_route -start_incremental -allow_congestion
# On a block that an earlier round wrote, the incremental start leaves the
# estimator's state apart from the parasitics read above, and the repair
# then stops with EST-0104 (inconsistent parasitics state; run
# fallback-12, second round). The estimate and both SPEF files are read
# again after it.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
}

# ---------------------------------------------------------------------------
# Paths along the global-route guides
# ---------------------------------------------------------------------------
# The point (um) halfway along a net's guides from one point to another.
# Guides that touch on one layer or on adjacent layers join; the path is
# the one with the fewest guides, through their centres.
proc cfp_guide_index {boxes x y} {
  set best -1
  set dist 1e30
  for { set i 0 } { $i < [llength $boxes] } { incr i } {
    lassign [lindex $boxes $i] level x0 y0 x1 y1
    set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
    set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
    if { $dx + $dy < $dist } {
      set dist [expr { $dx + $dy }]
      set best $i
    }
  }
  return $best
}

proc cfp_guide_midpoint {net xs ys xt yt} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
  if { [llength $boxes] == 0 } {
    return ""
  }
  set from [cfp_guide_index $boxes $xs $ys]
  set to   [cfp_guide_index $boxes $xt $yt]
  set back [dict create $from -1]
  set queue [list $from]
  set head 0
  while { $head < [llength $queue] } {
    set i [lindex $queue $head]
    incr head
    if { $i == $to } {
      break
    }
    lassign [lindex $boxes $i] li ax0 ay0 ax1 ay1
    for { set j 0 } { $j < [llength $boxes] } { incr j } {
      if { [dict exists $back $j] } {
        continue
      }
      lassign [lindex $boxes $j] lj bx0 by0 bx1 by1
      if { abs($li - $lj) <= 1 && $bx0 <= $ax1 && $ax0 <= $bx1 && $by0 <= $ay1 && $ay0 <= $by1 } {
        dict set back $j $i
        lappend queue $j
      }
    }
  }
  if { ![dict exists $back $to] } {
    return ""
  }
  set points [list [list $xt $yt]]
  for { set i $to } { $i >= 0 } { set i [dict get $back $i] } {
    lassign [lindex $boxes $i] level x0 y0 x1 y1
    lappend points [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
  lappend points [list $xs $ys]
  set length 0.0
  for { set k 1 } { $k < [llength $points] } { incr k } {
    lassign [lindex $points [expr { $k - 1 }]] xa ya
    lassign [lindex $points $k] xb yb
    set length [expr { $length + abs($xb - $xa) + abs($yb - $ya) }]
  }
  set half [expr { $length / 2.0 }]
  set walked 0.0
  for { set k 1 } { $k < [llength $points] } { incr k } {
    lassign [lindex $points [expr { $k - 1 }]] xa ya
    lassign [lindex $points $k] xb yb
    set step [expr { abs($xb - $xa) + abs($yb - $ya) }]
    if { $walked + $step >= $half && $step > 0 } {
      set f [expr { ($half - $walked) / $step }]
      return [list [expr { $xa + $f * ($xb - $xa) }] [expr { $ya + $f * ($yb - $ya) }] $length]
    }
    set walked [expr { $walked + $step }]
  }
  return [list $xs $ys $length]
}

proc cfp_iterm_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# ---------------------------------------------------------------------------
# Clock tree nets on the extracted block
# ---------------------------------------------------------------------------
# The tree step meets the own clock report's 150 ps at tt on the
# placement estimate, but global routing takes some short tree nets the
# long way round the full spots of the spine's south end and beside the
# SRAM pin edges: on fallback-20's routed block 16 tree nets were over
# 0.22 ns at ss, 12 of them driven by a clkbuf_8 (the SRAM clock feeds'
# repeaters) or an sdlclkp_1, the other four by a clkbuf_16 over up to
# 1,166 um of guides between pins 330 um apart. Routing them again did not
# shorten them (probe PX19r-eco). So each clock driver (clkbuf, dlclkp,
# sdlclkp) whose worst load slew at the slow corner is over
# CFP_ECO_CLOCK_SLEW (ns) takes the largest approved size of its kind, and
# a net whose driver already has it and whose worst load is over
# CFP_ECO_CLOCK_SPLIT_SLEW gets a CFP_ECO_CLOCK_BUFFER halfway along its
# guides in front of the loads over that value. On fallback-20 the slew
# at tt was 0.60 to 0.62 times that at ss on the pins over, so 0.22 and
# 0.24 ns at ss stand for about 0.135 and 0.147 ns at tt. The hold repair
# after it takes up the arrivals that change.
proc cfp_eco_clock_work { bar split } {
  set block [ord::get_db_block]
  set largest [dict create clkbuf 16 dlclkp 4 sdlclkp 4]
  set work {}
  foreach inst [$block getInsts] {
    if { ![regexp {__(clkbuf|dlclkp|sdlclkp)_([0-9]+)$} [[$inst getMaster] getName] match kind size] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set output $iterm
      }
    }
    if { $output eq "" } {
      continue
    }
    set out_pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
    if { $out_pin eq "" || ![sta::is_clock $out_pin] } {
      continue
    }
    set worst 0.0
    set over {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { ![string is double -strict $slew] } {
        continue
      }
      if { $slew > $worst } {
        set worst $slew
      }
      if { $slew > $split } {
        lappend over $iterm
      }
    }
    if { $worst <= $bar } {
      continue
    }
    if { $size < [dict get $largest $kind] } {
      lappend work [list size $inst $kind [dict get $largest $kind] $worst]
    } elseif { [llength $over] > 0 } {
      lappend work [list split $inst $output $over $worst]
    }
  }
  return $work
}

proc cfp_eco_clock_step { work what } {
  set db [ord::get_db]
  set sized 0
  set split 0
  foreach item $work {
    if { [lindex $item 0] ne $what } {
      continue
    }
    if { $what eq "size" } {
      lassign $item what inst kind size worst
      set master [$db findMaster "sky130_fd_sc_hd__${kind}_$size"]
      if { $master eq "NULL" } {
        utl::error FLW 968 "eco.tcl: no master sky130_fd_sc_hd__${kind}_$size"
      }
      utl::info FLW 969 [format "eco.tcl: clock driver %s (%s, %.3f ns at ss) takes %s" \
        [$inst getName] [[$inst getMaster] getName] $worst [$master getName]]
      $inst swapMaster $master
      incr sized
    } else {
      lassign $item what inst output over worst
      lassign [cfp_iterm_point $output] xs ys
      # The far load of those over the value sets the path
      set far ""
      set far_d -1
      foreach iterm $over {
        lassign [cfp_iterm_point $iterm] x y
        set d [expr { abs($x - $xs) + abs($y - $ys) }]
        if { $d > $far_d } {
          set far_d $d
          set far $iterm
        }
      }
      lassign [cfp_iterm_point $far] xt yt
      set point [cfp_guide_midpoint [$output getNet] $xs $ys $xt $yt]
      if { $point eq "" } {
        set point [list [expr { ($xs + $xt) / 2.0 }] [expr { ($ys + $yt) / 2.0 }] 0]
      }
      lassign $point x y length
      set pins {}
      foreach iterm $over {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      utl::info FLW 970 [format "eco.tcl: clock net %s (%.3f ns at ss, %.0f um of guides) gets a %s at %.0f %.0f for %d loads" \
        [[$output getNet] getName] $worst $length $::env(CFP_ECO_CLOCK_BUFFER) $x $y [llength $pins]]
      insert_buffer -buffer_cell $::env(CFP_ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name cfp_eco_clock -net_name cfp_eco_clock_net
      incr split
    }
  }
  return [list $sized $split]
}

# ---------------------------------------------------------------------------
# What is left for the round
# ---------------------------------------------------------------------------
# The SRAM outputs over their Liberty capacitance limit. The timer's
# violator list and count pass over them: on fallback-24's final database
# both read no capacitance pin over at ss, while its verbose report of
# u_prefetch.u_ram_high.u_macro/dout1[20] read 28.39 fF against 27.56 fF
# (VIOLATED), and so did the sign-off. Each output's net capacitance is
# therefore judged here against the smallest max_capacitance in the SRAM
# view, at both corners, with the given margin (percent).
proc cfp_sram_capacitance_limit {} {
  set limit ""
  set file [open $::env(ADDITIONAL_LIBS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line match value] } {
      if { $limit eq "" || $value < $limit } {
        set limit $value
      }
    }
  }
  close $file
  if { $limit eq "" } {
    utl::error FLW 979 "eco.tcl: no max_capacitance in $::env(ADDITIONAL_LIBS)"
  }
  return $limit
}
proc cfp_sram_outputs_over { margin } {
  set limit [expr { [cfp_sram_capacitance_limit] * (1.0 - $margin / 100.0) }]
  set over {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram_*" *] -filter "direction==output"] {
    set net [$pin net]
    if { $net eq "NULL" } {
      continue
    }
    set worst 0.0
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_net -corner $corner -digits 6 [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $net]]
      set text [sta::redirect_string_end]
      if { ![regexp {Total capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text match low high] } {
        utl::error FLW 980 "eco.tcl: no total capacitance for [get_full_name $net]"
      }
      if { $high eq "" } {
        set high $low
      }
      set worst [expr { max($worst, $high) }]
    }
    if { $worst > $limit } {
      lappend over [list [get_full_name $pin] $net $worst $pin]
    }
  }
  return $over
}

# SRAM input pins over a slew (ns), worst first. Each is measured on its
# own, since the limit is that of the own SRAM slew check (0.06 ns at ss),
# not a timer check of the sign-off.
proc cfp_sram_inputs_over { bar } {
  set over {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram_*" *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $bar } {
      lappend over [list [get_full_name $pin] $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# The slew and capacitance pins over their limits at no margin, at either
# corner, with the SRAM inputs over CFP_ECO_SRAM_SLEW
proc cfp_eco_left {} {
  set sram_inputs [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram_*" *] -filter "direction==input"] {
    dict set sram_inputs [get_full_name $pin] 1
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set left 0
  set check ""
  foreach line [split $text "\n"] {
    if { [regexp {^max slew} $line] } {
      set check slew
    } elseif { [regexp {^max capacitance} $line] } {
      set check capacitance
    }
    if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line match name limit actual slack] } {
      continue
    }
    if { $check eq "slew" && [dict exists $sram_inputs $name] } {
      continue
    }
    incr left
  }
  set sram_over [cfp_sram_inputs_over $::env(CFP_ECO_SRAM_SLEW)]
  if { [llength $sram_over] > 0 } {
    lassign [lindex $sram_over 0] name slew
    utl::info FLW 982 [format "eco.tcl: %d SRAM input pins over %.3f ns, worst %.4f ns at %s" \
      [llength $sram_over] $::env(CFP_ECO_SRAM_SLEW) $slew $name]
    incr left [llength $sram_over]
  }
  foreach item [cfp_sram_outputs_over 0.0] {
    lassign $item name net worst pin
    utl::info FLW 981 [format "eco.tcl: SRAM output %s at %.2f fF, over its limit" $name [expr { $worst * 1000.0 }]]
    incr left
  }
  return $left
}

# On the extracted block the repair needs little margin: every routed net
# has its real parasitics, and each net that the repair adds or changes is
# routed again. CFP_ECO_MARGIN (percent) replaces the flow's slew and
# capacitance margins here, so that fewer nets lose their wires.
set ::env(SLEW_MARGIN) $::env(CFP_ECO_MARGIN)
set ::env(CAP_MARGIN)  $::env(CFP_ECO_MARGIN)
proc cfp_eco_violations { } {
  return [format "%d slew, %d capacitance, setup %.3f ns, hold %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [worst_slack -max] [worst_slack -min]]
}
utl::info FLW 962 "eco.tcl: before repair [cfp_eco_violations]"
# The nets into the SRAM inputs are left out of the design repair, which
# would buffer them along their routes with cells that cannot meet the
# SRAM's 0.06 ns: on fallback-9's routed block it found 434 slew faults at
# its margin with these nets and 18 without them; with them it inserted
# 346 buffers in 448 nets, 751 nets lost their wires and detailed routing
# ended at 222 faults, many of them at SRAM pins; without them 22 buffers
# in 32 nets, 103 nets routed again and no fault left (runs fallback,
# section 13). The SRAM inputs get inverter pairs of their own beside the
# macro after the timing repair (below). The SRAM outputs' nets are repaired:
# fallback-14 kept one SRAM output over its capacitance limit (dout1[20],
# 29.45 fF against 27.56 fF) when they were left out too.
set sram_nets {}
set seen [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram_*" *] -filter "direction==input"] {
  set net [$pin net]
  if { $net ne "NULL" && ![dict exists $seen [get_full_name $net]] } {
    dict set seen [get_full_name $net] 1
    lappend sram_nets $net
  }
}
set_dont_touch $sram_nets
utl::info FLW 964 "eco.tcl: [llength $sram_nets] nets into the SRAM inputs left out of the repair"

# A round that finds nothing left (no slew or capacitance pin over its
# limit, setup and hold met at the sign-off's bar, no clock net to size or
# split) changes nothing and ends the stage: it writes CFP_ECO_DONE and
# leaves the database as it is, and make eco runs no further round.
set clock_work {}
if { $::env(CFP_ECO_CLOCK_SLEW) ne "" } {
  set clock_work [cfp_eco_clock_work $::env(CFP_ECO_CLOCK_SLEW) $::env(CFP_ECO_CLOCK_SPLIT_SLEW)]
}
set left [cfp_eco_left]
utl::info FLW 971 [format "eco.tcl: round %d finds %d slew and capacitance pins over at no margin, %d clock nets to size or split, setup %.3f ns, hold %.3f ns" \
  $round $left [llength $clock_work] [worst_slack -max] [worst_slack -min]]
# Nets that the last round's antenna rounds left over the rule keep the
# stage going: fallback-30's ECO ended with cross_net438 at a met1 side
# ratio of 629 against 400 after twelve diodes, its long met1 run in the
# south channel. Such a net loses its wires in this round and is routed
# again, and the antenna rounds below follow.
proc cfp_eco_antenna_nets { file } {
  check_antennas -report_file $file
  set nets {}
  set net ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^Net:\s+(\S+)} $line match name] } {
      set net $name
    } elseif { $net ne "" && [string match "*VIOLATED*" $line] && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}
set antenna_nets [cfp_eco_antenna_nets $::env(REPORTS_DIR)/eco_${round}_antennas_before.log]
utl::info FLW 996 "eco.tcl: [llength $antenna_nets] nets over the antenna rule before the round"
if { $left == 0 && [llength $clock_work] == 0 && [worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0
     && [llength $antenna_nets] == 0 } {
  set done [open $::env(CFP_ECO_DONE) w]
  puts $done "round $round: nothing left"
  close $done
  utl::info FLW 972 "eco.tcl: round $round leaves the routed block as it is"
  exit 0
}

# The repair sizes a driver and buffers along the pins' Steiner tree, so a
# net that global routing took the long way round keeps its slew when its
# driver is already the largest of its kind: on fallback-14 the nand4_4
# _079754_ drove 885 um of wire to pins 108 um apart at 1.43 ns after two
# rounds. A driver still over its slew or capacitance limit at the
# repair's margin gets a strong buffer (CFP_ECO_DRIVE_BUFFER) beside it,
# which takes over the net's loads and wire.
proc cfp_eco_violating_drivers { sram_nets } {
  set margin [expr { 1.0 - $::env(CFP_ECO_MARGIN) / 100.0 }]
  set skip [dict create]
  foreach net $sram_nets {
    dict set skip [get_full_name $net] 1
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line match name limit actual slack] } {
      continue
    }
    # A port's name stands for its own net (fallback-20: the output
    # hrdata[6], which the fourth round's routing took 2 mm round the
    # south band, was passed over)
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm ne "NULL" } {
      if { [$bterm getNet] eq "NULL" } {
        continue
      }
      set net [get_nets -quiet [[$bterm getNet] getName]]
    } elseif { [get_pins -quiet $name] ne "" } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      continue
    }
    if { $net eq "" || [dict exists $skip [get_full_name $net]] } {
      continue
    }
    # The driver is the net's one cell output (a port's own terminal is
    # an output pin to the timer too, so a net that drives an output port
    # has two of them there)
    set outputs {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend outputs $iterm
      }
    }
    if { [llength $outputs] != 1 } {
      continue
    }
    set iterm [lindex $outputs 0]
    set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    # The clock tree's nets are left alone (the clock step above sizes
    # and splits them). With CFP_ECO_CLOCK_NETS = cell (the flow of
    # fallback-17) a
    # clock net is told by its driver's cell, which would also pass over
    # data nets that synthesis buffers with clkbuf cells; with network, by
    # its driver's place on a clock's network. On fallback-20's rounds both
    # found the same drivers (run fallback-21): the two clkbuf_2 data nets
    # left at 1.85 and 1.79 ns of slew at ss were made by the fourth
    # round's routing, after its repair.
    if { [llength $driver] != 1 } {
      continue
    }
    if { $::env(CFP_ECO_CLOCK_NETS) eq "network" } {
      if { [sta::is_clock $driver] } {
        continue
      }
    } elseif { [regexp {clkbuf|clkdlybuf|clkinv|lclkp} [get_property [get_cells -of_objects $driver] ref_name]] } {
      continue
    }
    # The pin over the limit that the split below aims at is a load: the
    # driver's own output, listed on the same net, does not replace it
    # (fallback-29: hrdata[5] was listed, then output290/X, and the net
    # was passed over as one whose pin over the limit is an output).
    set key [get_full_name $net]
    if { [dict exists $drivers $key] && [get_ports -quiet $name] eq ""
         && [get_property [get_pins $name] direction] eq "output" } {
      continue
    }
    dict set drivers $key [list $driver $name]
  }
  foreach item [cfp_sram_outputs_over $::env(CFP_ECO_MARGIN)] {
    lassign $item name net worst pin
    if { ![dict exists $drivers [get_full_name $net]] } {
      dict set drivers [get_full_name $net] [list $pin $name]
    }
  }
  return $drivers
}
# A net whose driver is already the drive buffer is judged before the
# repair too, on the extracted parasitics, since the repair estimates each
# net that it visits again from the placement (fallback-29's output port
# hrdata[5]: a buf_8 in the spine, 968 um from its west-edge pin, 1.495
# ns at ss routed round the SRAM columns, left over in rounds 2 to 5).
proc cfp_eco_drive_buffer_nets { drivers } {
  set kept [dict create]
  dict for {net_name item} $drivers {
    lassign $item driver name
    if { [get_property [get_cells -of_objects $driver] ref_name] eq $::env(CFP_ECO_DRIVE_BUFFER) } {
      dict set kept $net_name $item
    }
  }
  return $kept
}
set extracted_drive_nets [cfp_eco_drive_buffer_nets [cfp_eco_violating_drivers $sram_nets]]
utl::info FLW 989 "eco.tcl: [dict size $extracted_drive_nets] nets driven by a $::env(CFP_ECO_DRIVE_BUFFER) over a limit on the extracted parasitics"
repair_design_helper

set drive_count 0
set block_dbu [$block getDbUnitsPerMicron]
# A driver that is itself of that cell (an output buffer, or an earlier
# round's drive buffer) gets it instead halfway along the guides to the
# pin over the limit, in front of the loads beyond that point's side of
# the net: for a two-pin net, or a port, the pin over the limit itself.
set net_splits {}
set violating [cfp_eco_violating_drivers $sram_nets]
dict for {net_name item} $extracted_drive_nets {
  if { ![dict exists $violating $net_name] && [get_nets -quiet $net_name] ne "" } {
    dict set violating $net_name $item
  }
}
dict for {net_name item} $violating {
  lassign $item driver name
  set iterm [sta::sta_to_db_pin $driver]
  lassign [cfp_iterm_point $iterm] xs ys
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set port [get_ports -quiet $name]
  if { [get_property [get_cells -of_objects $driver] ref_name] ne $::env(CFP_ECO_DRIVE_BUFFER) } {
    # The buffers go in after the timing repair: with two of them before
    # it, on nets whose guides then no longer reached every pin, it
    # stopped with GRT-0703 (probe PX20)
    lappend net_splits [list $net_name $net $port {} $name $xs $ys $xs $ys beside]
    continue
  }
  if { $port ne "" } {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set xt [expr { ([$box xMin] + [$box xMax]) / 2.0 / $block_dbu }]
    set yt [expr { ([$box yMin] + [$box yMax]) / 2.0 / $block_dbu }]
    set loads [list $port]
  } else {
    lassign [cfp_iterm_point [sta::sta_to_db_pin [get_pins $name]]] xt yt
    if { [get_property [get_pins $name] direction] eq "output" } {
      continue
    }
    set loads [list [get_pins $name]]
  }
  lappend net_splits [list $net_name $net $port $loads $name $xs $ys $xt $yt half]
}
utl::info FLW 966 "eco.tcl: [llength $net_splits] nets over a limit after the repair"

# A net into an SRAM input that an earlier round's inverter pair drives
# (below) stays out of the timing repair with the pair, which would
# otherwise put hold buffers on it or size its cells. The other nets take
# part, and every SRAM input is judged again after it.
proc cfp_sram_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return $other
    }
  }
  return ""
}

proc cfp_sram_reach { iterm driver } {
  lassign [cfp_iterm_point $iterm] x y
  lassign [cfp_iterm_point $driver] xd yd
  return [expr { abs($x - $xd) + abs($y - $yd) }]
}

# The pair's inverters in front of an SRAM input (db instances, first one
# first), or nothing where the pin has none within CFP_ECO_SRAM_REACH um
proc cfp_sram_pair_of { iterm } {
  set last [cfp_sram_driver $iterm]
  if { $last eq "" || [[[$last getInst] getMaster] getName] ne $::env(CFP_ECO_SRAM_INVERTER)
       || [cfp_sram_reach $iterm $last] > $::env(CFP_ECO_SRAM_REACH) } {
    return ""
  }
  set first [cfp_sram_driver [[$last getInst] findITerm A]]
  if { $first eq "" } {
    return ""
  }
  return [list [$first getInst] [$last getInst]]
}

set held_nets {}
set held_cells {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram_*" *] -filter "direction==input"] {
  set pair [cfp_sram_pair_of [sta::sta_to_db_pin $pin]]
  if { $pair eq "" } {
    continue
  }
  foreach inst $pair {
    set cell [get_cells [$inst getName]]
    lappend held_cells $cell
    lappend held_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
}
unset_dont_touch $sram_nets
if { [llength $held_nets] > 0 } {
  set_dont_touch $held_nets
  set_dont_touch $held_cells
}
utl::info FLW 983 "eco.tcl: [expr { [llength $held_cells] / 2 }] SRAM inputs with an inverter pair kept out of the timing repair"
# Timing is repaired only where the extracted block misses it, with the
# sign-off's own bar (no margin), so that a met block keeps its wires.
set ::env(SETUP_SLACK_MARGIN) 0.0
set ::env(HOLD_SLACK_MARGIN)  $::env(CFP_ECO_HOLD_MARGIN)
# No buffer is taken out on the routed block: with the clock nets split in
# the round before, the setup repair's first buffer removal stopped with
# GRT-0703 (probe PX20), since the merged net's guides do not reach all
# of its pins.
set ::env(SKIP_BUFFER_REMOVAL) 1
if { [worst_slack -max] < 0.0 } {
  repair_timing_helper -setup
}
if { [worst_slack -min] < $::env(CFP_ECO_HOLD_MARGIN) } {
  repair_timing_helper -hold
}
if { [llength $held_nets] > 0 } {
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells
}

# The clock drivers are sized and the nets split last, after the timing
# repair, since its estimate stops with GRT-0703 on a routed net whose
# guides no longer reach one of its pins (probe PX20: a port's net split
# before it, and two drive buffers; a sized driver's pins move too), and
# insert_buffer needs the repair's estimate of the nets that it changes
# (EST-0104 before repair_design). The arrivals that they change are judged, and the hold
# that they break is repaired, in the next round.
set clock_sized [lindex [cfp_eco_clock_step $clock_work size] 0]
set clock_split [lindex [cfp_eco_clock_step $clock_work split] 1]
utl::info FLW 973 "eco.tcl: $clock_sized clock drivers sized up, $clock_split clock nets split"
set split_count 0
foreach item $net_splits {
  lassign $item net_name net port loads name xs ys xt yt where
  if { $where eq "beside" } {
    utl::info FLW 976 "eco.tcl: $net_name gets a $::env(CFP_ECO_DRIVE_BUFFER) beside its driver"
    insert_buffer -buffer_cell $::env(CFP_ECO_DRIVE_BUFFER) -net [get_nets $net_name] \
      -location [list $xs $ys] -buffer_name cfp_eco_drive -net_name cfp_eco_drive_net
    incr drive_count
    continue
  }
  set point [cfp_guide_midpoint $net $xs $ys $xt $yt]
  if { $point eq "" } {
    continue
  }
  lassign $point x y length
  utl::info FLW 974 [format "eco.tcl: %s (%.0f um of guides) gets a %s at %.0f %.0f in front of %s" \
    $net_name $length $::env(CFP_ECO_DRIVE_BUFFER) $x $y $name]
  if { $port ne "" } {
    insert_buffer -buffer_cell $::env(CFP_ECO_DRIVE_BUFFER) -net [get_nets $net_name] \
      -location [list $x $y] -buffer_name cfp_eco_split -net_name cfp_eco_split_net
  } else {
    insert_buffer -buffer_cell $::env(CFP_ECO_DRIVE_BUFFER) -load_pins $loads \
      -location [list $x $y] -buffer_name cfp_eco_split -net_name cfp_eco_split_net
  }
  incr split_count
}
utl::info FLW 975 "eco.tcl: $split_count nets got a $::env(CFP_ECO_DRIVE_BUFFER) halfway along, $drive_count drive buffers in all"

# ---------------------------------------------------------------------------
# SRAM inputs
# ---------------------------------------------------------------------------
# The timer reads an SRAM input's slew in the view's 10 to 90% measure,
# 4/3 of the driving cell's 20 to 80% figure, so that no approved buffer
# meets 0.06 ns at ss even into the bare 6.9 fF pin (buf_8 0.060 ns). A
# clkinv_8 meets it with up to about 11 fF of pin and wire when its own
# input transition is within 0.1 ns, which a bufinv_8 beside it gives
# whatever its input (or a clkinv_8 on a clock pin, fed by the tree's
# buffer at the macro). Each SRAM input over CFP_ECO_SRAM_SLEW less
# CFP_ECO_SRAM_MARGIN (percent) therefore gets such an inverter pair on
# the macro's edge beside the pin, which legalisation moves to the nearest
# free sites outside the halo, unless it has one already. The pins are
# judged after the timing repair, so that its buffers and sizes are seen.
proc cfp_sram_edge_point { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [cfp_iterm_point $iterm] x y
  set x0 [expr { [$box xMin] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set x1 [expr { [$box xMax] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  set sides [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
    [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

proc cfp_sram_pair { iterm first_cell name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [cfp_sram_edge_point $iterm] x y
  set insts {}
  foreach cell [list $first_cell $::env(CFP_ECO_SRAM_INVERTER)] suffix {a b} {
    set master [[ord::get_db] findMaster $cell]
    if { $master eq "NULL" } {
      utl::error FLW 987 "eco.tcl: no master $cell"
    }
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  lassign $insts first last
  set net [$iterm getNet]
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
  return $last
}

set sram_pairs {}
set sram_kept 0
if { $::env(CFP_ECO_SRAM_INVERTER) ne "" } {
  set bar [expr { $::env(CFP_ECO_SRAM_SLEW) * (1.0 - $::env(CFP_ECO_SRAM_MARGIN) / 100.0) }]
  set sram_over [cfp_sram_inputs_over $bar]
  utl::info FLW 984 [format "eco.tcl: %d SRAM input pins over %.4f ns after the timing repair" [llength $sram_over] $bar]
  set index 0
  foreach item $sram_over {
    lassign $item name slew pin
    set iterm [sta::sta_to_db_pin $pin]
    if { [cfp_sram_pair_of $iterm] ne "" } {
      utl::info FLW 985 [format "eco.tcl: SRAM input %s at %.4f ns keeps its inverter pair %.1f um away" \
        $name $slew [cfp_sram_reach $iterm [cfp_sram_driver $iterm]]]
      incr sram_kept
      continue
    }
    while { [$block findInst cfp_eco_sram${round}_${index}_a] ne "NULL" } {
      incr index
    }
    set first_cell $::env(CFP_ECO_SRAM_FIRST)
    if { [sta::is_clock $pin] } {
      set first_cell $::env(CFP_ECO_SRAM_CLOCK_FIRST)
    }
    set last [cfp_sram_pair $iterm $first_cell cfp_eco_sram${round}_$index]
    lappend sram_pairs [list $last $iterm]
  }
}
utl::info FLW 986 "eco.tcl: SRAM inputs: [llength $sram_pairs] inverter pairs inserted, $sram_kept pins over left with a pair of their own"
utl::info FLW 963 "eco.tcl: after repair [cfp_eco_violations]"

# Tie cells stay movable. The legaliser does not keep a locked tie cell's
# padding free, and fallback-32's first round stopped with DPL-0011 at
# cfp_sram_pair111_tie. A tie cell that moves has its net routed again.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
       && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]
       && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Where legalisation put the pairs' last inverters
set farthest ""
foreach item $sram_pairs {
  lassign $item inst iterm
  set output ""
  foreach other [$inst getITerms] {
    if { [$other isOutputSignal] } {
      set output $other
    }
  }
  set reach [cfp_sram_reach $iterm $output]
  if { $farthest eq "" || $reach > [lindex $farthest 0] } {
    set farthest [list $reach [$inst getName]]
  }
}
if { $farthest ne "" } {
  utl::info FLW 988 [format "eco.tcl: %d SRAM inverter pairs placed, the farthest %s %.1f um from its pin" \
    [llength $sram_pairs] [lindex $farthest 1] [lindex $farthest 0]]
}

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $antenna_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 960 "eco.tcl: [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

# ---------------------------------------------------------------------------
# Detailed routing, antennas and fill
# ---------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${round}_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# On the routed block the router can stop with DRT-1231 (a pin without an
# access point) on a net that kept its wires: fallback-2's ECO stopped so
# in its second round at an SRAM's web0. The database is written back only
# at the end, so the nets that it names lose their wires and the router
# runs again, at most CFP_ECO_ROUTE_RETRIES more times.
proc cfp_eco_route { route_args } {
  set block [ord::get_db_block]
  for { set attempt 0 } { $attempt <= $::env(CFP_ECO_ROUTE_RETRIES) } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { [llength $pins] == 0 } {
      error "eco.tcl: detailed_route stopped: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "eco.tcl: DRT-1231 names $pin, which is no connected pin"
      }
      set net [$iterm getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 961 "eco.tcl: [$net getName] at $pin loses its wires, routing again"
    }
  }
  error "eco.tcl: detailed_route stopped with DRT-1231 after $::env(CFP_ECO_ROUTE_RETRIES) retries"
}

# A round that changed nothing leaves the wires as they are.
if { [dict size $touched] > 0 } {
  cfp_eco_route $route_args
}
# Rerouted nets can break the antenna rule again: repair and route again,
# at most CFP_ECO_ANTENNA_ROUNDS times.
# The antenna repair places its diodes without the conb_1 padding, and
# fallback-30's first round ended with DPL-0011 at the final placement
# check (a tie cell's padding taken by a diode, u_core_reset.stage[0]
# $_DFF_PN0__33). The new diodes are legalised with every other cell
# locked before they are routed.
proc cfp_eco_place_diodes { known } {
  set locked {}
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { ![dict exists $known [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
      incr diodes
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 995 "eco.tcl: $diodes new antenna cells legalised"
}
for { set round 0 } { $round < $::env(CFP_ECO_ANTENNA_ROUNDS) && [check_antennas] } { incr round } {
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  repair_antennas -allow_congestion
  cfp_eco_place_diodes $known
  cfp_eco_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${round}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
