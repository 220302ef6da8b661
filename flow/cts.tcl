# ===========================================================================
# cts.tcl: clock tree hook, port buffers and latency balancing
# ===========================================================================
source $::env(CFP_FLOW_DIR)/padding.tcl
source $::env(CFP_FLOW_DIR)/sram_pairs.tcl

# ---------------------------------------------------------------------------
# Clock tree nodes
# ---------------------------------------------------------------------------
# Buffers, inverters and clock gates pass the clock on. Every other pin
# that a clock reaches is a sink: a register or an SRAM clock.
proc cfp_clock_input {instance} {
  set cell [get_property $instance ref_name]
  if { [string match *lclkp* $cell] } {
    return [get_pins -of_objects $instance -filter "lib_pin_name==CLK"]
  }
  if { [regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)_[0-9]+$} $cell] } {
    return [get_pins -of_objects $instance -filter "direction==input"]
  }
  return ""
}

proc cfp_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# ---------------------------------------------------------------------------
# Root buffer at each clock port
# ---------------------------------------------------------------------------
# The clock ports sit on the west edge and the tree's root buffer at the
# centre of its sinks, so the port's own driver would charge a wire of
# a millimetre with a 2 ns edge. A strong buffer at the port drives it.
proc cfp_port_buffer {clock cell} {
  set block [ord::get_db_block]
  set port  [$block findBTerm [get_name [get_property [get_clocks $clock] sources]]]
  set core  [$block getCoreArea]
  set box   [$port getBBox]
  set dbu   [$block getDbUnitsPerMicron]
  set x [expr { max([$core xMin], min([$core xMax], [$box xCenter])) / double($dbu) }]
  set y [expr { max([$core yMin], min([$core yMax], [$box yCenter])) / double($dbu) }]
  insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] -location [list $x $y] \
    -buffer_name cfp_port_buffer_$clock -net_name ${clock}_port
}

# ---------------------------------------------------------------------------
# Latency balancing
# ---------------------------------------------------------------------------
# The tree builder balances its gated and free branches by average
# latency before legalisation, which left 2 ns between the branches at
# the slow corner. Here every group of sinks on one net is brought to the
# latest group's mean arrival, with delay cells placed as high in the
# tree as the groups below allow, so that few cells are needed.
proc cfp_delay_chain {delay} {
  set chain {}
  while { $delay > 0.12 } {
    set cell ""
    foreach {name estimate} $::cfp_delay_cells {
      if { $name ne "sky130_fd_sc_hd__clkbuf_8" && $estimate <= $delay + 0.05 } {
        set cell $name
        break
      }
    }
    if { $cell eq "" } {
      break
    }
    lappend chain $cell
    set delay [expr { $delay - [dict get $::cfp_delay_cells $cell] }]
  }
  return $chain
}

proc cfp_insert_delay {load_pins delay group} {
  set chain {}
  if { $group } {
    lappend chain sky130_fd_sc_hd__clkbuf_8
    set delay [expr { $delay - [dict get $::cfp_delay_cells sky130_fd_sc_hd__clkbuf_8] }]
  }
  lappend chain {*}[cfp_delay_chain $delay]

  # At the first load pin: for an SRAM the instance's corner lies up to
  # 700 um from its clock pin.
  set box [[sta::sta_to_db_pin [lindex $load_pins 0]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
                     [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  foreach cell $chain {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
      -buffer_name cfp_delay -net_name cfp_delay_net]
    set load_pins [get_pins -of_objects $buffer -filter "direction==input"]
  }
  return [llength $chain]
}

proc cfp_by_depth {depth a b} {
  return [expr { [dict get $depth $a] - [dict get $depth $b] }]
}

proc cfp_balance {clock tolerance} {
  estimate_parasitics -placement

  # Sink groups and their mean arrival
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set target 0.0
  set mean [dict create]
  dict for {net pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    dict set mean $net [expr { $sum / [llength $pins] }]
    set target [expr { max($target, [dict get $mean $net]) }]
  }

  # SRAM clock pins are no registers to all_registers. Each is brought up
  # to the registers' target, and one that arrives later sets none.
  set port [get_name [get_property [get_clocks $clock] sources]]
  if { [info exists ::cfp_sram_clock_port] && $port eq $::cfp_sram_clock_port } {
    set srams [get_cells -quiet -filter "ref_name=~sky130_sram_*" *]
    foreach pin [get_pins -quiet -of_objects $srams -filter "lib_pin_name=~clk*"] {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend groups $net $pin
      dict set mean $net [get_property $pin arrival_max_rise]
    }
  }

  # Each node needs the least delay of the groups below it.
  set need   [dict create]
  set parent [dict create]
  set input_pin [dict create]
  dict for {net pins} $groups {
    set demand [expr { max(0.0, $target - [dict get $mean $net]) }]
    dict set need $net $demand
    set child $net
    set driver [cfp_driver [lindex $pins 0]]
    while { $driver ne "" } {
      set input [cfp_clock_input [get_cells -of_objects $driver]]
      if { $input eq "" } {
        break
      }
      set node [get_full_name $input]
      dict set input_pin $node $input
      dict set parent $child $node
      if { ![dict exists $need $node] || [dict get $need $node] > $demand } {
        dict set need $node $demand
      }
      set demand [dict get $need $node]
      set child $node
      set driver [cfp_driver $input]
    }
  }

  # Delay in front of each node and group, top down: its need less its
  # parent's. A step within the tolerance is left out, so that small
  # differences cost no cells at the leaves.
  set depth [dict create]
  dict for {name demand} $need {
    set level 0
    for { set up $name } { [dict exists $parent $up] } { set up [dict get $parent $up] } {
      incr level
    }
    dict set depth $name $level
  }
  set cells 0
  foreach name [lsort -command [list cfp_by_depth $depth] [dict keys $need]] {
    set above 0.0
    if { [dict exists $parent $name] } {
      set above [dict get $need [dict get $parent $name]]
    }
    set delay [expr { [dict get $need $name] - $above }]
    if { $delay <= $tolerance } {
      continue
    }
    if { [dict exists $input_pin $name] } {
      incr cells [cfp_insert_delay [dict get $input_pin $name] $delay 0]
    } else {
      incr cells [cfp_insert_delay [dict get $groups $name] $delay 1]
    }
  }
  puts [format "cfp_balance %s target %.3f ns, %d delay cells" $clock $target $cells]
  return $cells
}

# ---------------------------------------------------------------------------
# After the tree
# ---------------------------------------------------------------------------
# Delay of each cell at the slow corner in front of a tree buffer (ns),
# longest first. Balancing works at the slow corner, where skew is largest.
# clkbuf_4 replaced clkbuf_2 after run fallback-2, whose worst tree pin
# slew at the typical corner (0.59 ns) was at a delay cell driven by one
# of the 76 clkbuf_2; its figure is clkbuf_2's, not measured, and each
# balancing pass measures the arrivals again.
set ::cfp_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.46
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.34
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.30
  sky130_fd_sc_hd__clkbuf_8        0.20
  sky130_fd_sc_hd__clkbuf_4        0.17
}

proc cfp_after_tree {} {
  set_propagated_clock [all_clocks]
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  # Tree buffers next to the packed spine or a narrow channel may have to
  # move further than the default 500 sites to find a free site.
  detailed_placement -max_displacement {1000 400}

  if { ![info exists ::env(CFP_CTS_TREE_SLEW)] || $::env(CFP_CTS_TREE_SLEW) eq "" } {
    foreach clock {clk hclk} {
      if { $::env(CFP_CTS_PORT_BUFFER) ne "" } {
        cfp_port_buffer $clock $::env(CFP_CTS_PORT_BUFFER)
      }
      cfp_balance_passes $clock
    }
  } else {
    # The port buffers' nets join the upper tree before it is mended, and
    # the balancing comes after both.
    if { $::env(CFP_CTS_PORT_BUFFER) ne "" } {
      foreach clock {clk hclk} {
        cfp_port_buffer $clock $::env(CFP_CTS_PORT_BUFFER)
      }
    }
    if { ![info exists ::env(CFP_CTS_TREE_RECENTRE)] || $::env(CFP_CTS_TREE_RECENTRE) ne "0" } {
      cfp_recentre_tree $::env(CFP_CTS_TREE_SPAN)
    }
    set detour [expr { [info exists ::env(CFP_CTS_DETOUR_STEP)] && $::env(CFP_CTS_DETOUR_STEP) ne "" }]
    if { $detour } {
      cfp_detour_repeaters $::env(CFP_CTS_DETOUR_STEP) $::env(CFP_CTS_TREE_BUFFER)
    }
    cfp_fix_tree_slew $::env(CFP_CTS_TREE_SLEW) $::env(CFP_CTS_TREE_SPAN) \
      $::env(CFP_CTS_TREE_BUFFER) $::env(CFP_CTS_TREE_PASSES)
    if { $detour } {
      # The mended buffers stand at their loads' centre, which may lie on
      # a macro: legalised first, so that the paths start where they stay.
      detailed_placement -max_displacement {1000 400}
      cfp_detour_repeaters $::env(CFP_CTS_DETOUR_STEP) $::env(CFP_CTS_TREE_BUFFER)
    }
    detailed_placement -max_displacement {1000 400}
    foreach clock {clk hclk} {
      cfp_balance_passes $clock
    }
  }
  estimate_parasitics -placement
}

proc cfp_balance_passes {clock} {
  for { set pass 0 } { $pass < $::env(CFP_CTS_BALANCE_PASSES) } { incr pass } {
    if { [cfp_balance $clock $::env(CFP_CTS_BALANCE_TOLERANCE)] == 0 } {
      break
    }
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder puts the 16 SRAM clock pins on a macro tree of their
# own and balances it against the registers with chains of delay buffers,
# which ended on one buffer for several SRAMs up to a column apart (13.6 ns
# of slew at a clk1 pin, run strips-5). The pins are taken off the clock
# before the tree is built, and each then gets a buffer of its own at the
# pin, fed from the input net of the nearest ungated tree buffer below the
# root. The balancing below then delays it to the registers' arrival.
proc cfp_detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      lappend detached $iterm [$net getName]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "cts.tcl: [expr { [llength $detached] / 2 }] SRAM clock pins taken off the clock"
  return $detached
}

proc cfp_ungated {inst port_net} {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [string match *lclkp* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
    if { [$net getName] eq $port_net } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [$inst findITerm A] eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc cfp_attach_sram_clocks {detached cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Tree buffers below the root, leaves included
  set leaves {}
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_(leaf_|[1-9])} [$inst getName]] } {
      lappend leaves $inst
    }
  }

  set count 0
  foreach {iterm port_net} $detached {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    # The nearest ungated tree buffer; for a feed that needs repeaters,
    # the nearest of the upper levels (CFP_SRAM_FEED_LEVEL and above), so
    # that the repeaters stand for the levels below it: fed from a leaf
    # net, the west pair's upper clk1 arrived 0.8 ns after the latest
    # register group at the slow corner and set the balancing's target.
    set best ""
    set best_distance 0
    foreach upper {0 1} {
      foreach leaf $leaves {
        if { $upper && !([regexp {^clkbuf_([0-9]+)_} [$leaf getName] match level]
                         && $level <= $::env(CFP_SRAM_FEED_LEVEL)) } {
          continue
        }
        if { ![cfp_ungated $leaf $port_net] } {
          continue
        }
        set leaf_box [$leaf getBBox]
        set distance [expr { abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x)
                             + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
      if { $upper || $::env(CFP_SRAM_FEED_STEP) eq "" || $best eq ""
           || $best_distance <= $::env(CFP_SRAM_FEED_STEP) * $dbu } {
        break
      }
      set best ""
    }
    if { $best eq "" } {
      utl::error FLW 941 "cts.tcl: no ungated tree buffer of $port_net for [[$iterm getInst] getName]"
    }
    $iterm connect [[$best findITerm A] getNet]
    set ::cfp_sram_clock_port $port_net

    set inst_name [[$iterm getInst] getName]
    # The database keeps the netlist's escaped brackets in the name.
    set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name cfp_sram_clock -net_name cfp_sram_clock_net]
    incr count
    set leaf_box [$best getBBox]
    set repeaters [cfp_sram_feed_repeaters $buffer \
      [expr { ([$leaf_box xMin] + [$leaf_box xMax]) / 2.0 / $dbu }] \
      [expr { ([$leaf_box yMin] + [$leaf_box yMax]) / 2.0 / $dbu }] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
      [expr { $::env(CFP_SRAM_FEED_REPEATER) ne "" ? $::env(CFP_SRAM_FEED_REPEATER) : $cell }]]
    utl::info FLW 942 [format "cts.tcl: %s/%s from the net of %s, %.0f um away, %d repeaters" \
      $inst_name [[$iterm getMTerm] getName] [$best getName] [expr { $best_distance / double($dbu) }] \
      $repeaters]
  }
  return $count
}

# ---------------------------------------------------------------------------
# Repeaters on the SRAM clock feeds
# ---------------------------------------------------------------------------
# The SRAM clock buffers of the outer columns lie up to 1.6 mm from the
# tree buffer whose input net feeds them (run fallback-9: 1,605 um for the
# west pair's upper clk1), and six of them hung on one clkbuf_16 net, whose
# pins reached 1.04 ns of slew at the slow corner. Each feed longer than
# CFP_SRAM_FEED_STEP gets repeaters of the SRAM clock buffer's cell at that
# spacing along the shortest path around the macros, found on a grid of
# CFP_SRAM_FEED_GRID um over the core less the macros and their halo.
proc cfp_feed_grid {} {
  set block [ord::get_db_block]
  set dbu  [$block getDbUnitsPerMicron]
  set step $::env(CFP_SRAM_FEED_GRID)
  set core [$block getCoreArea]
  set x0 [expr { [$core xMin] / double($dbu) }]
  set y0 [expr { [$core yMin] / double($dbu) }]
  set nx [expr { int(([$core xMax] - [$core xMin]) / double($dbu) / $step) }]
  set ny [expr { int(([$core yMax] - [$core yMin]) / double($dbu) / $step) }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] / double($dbu) - $step }] [expr { [$box yMin] / double($dbu) - $step }] \
                          [expr { [$box xMax] / double($dbu) + $step }] [expr { [$box yMax] / double($dbu) + $step }]]
    }
  }
  set ::cfp_feed_free [dict create]
  for { set i 0 } { $i < $nx } { incr i } {
    set x [expr { $x0 + ($i + 0.5) * $step }]
    for { set j 0 } { $j < $ny } { incr j } {
      set y [expr { $y0 + ($j + 0.5) * $step }]
      set free 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set free 0
          break
        }
      }
      if { $free } {
        dict set ::cfp_feed_free "$i,$j" 1
      }
    }
  }
  set ::cfp_feed_origin [list $x0 $y0 $nx $ny]
}

# The free grid cell nearest to a point (um). A tree buffer moved to the
# centre of its loads can lie over a macro's middle, over 200 um from the
# nearest free cell, so the search may span the whole grid.
proc cfp_feed_cell {x y} {
  lassign $::cfp_feed_origin x0 y0 nx ny
  set step $::env(CFP_SRAM_FEED_GRID)
  set ci [expr { int(($x - $x0) / $step) }]
  set cj [expr { int(($y - $y0) / $step) }]
  for { set r 0 } { $r < max($nx, $ny) } { incr r } {
    for { set i [expr { $ci - $r }] } { $i <= $ci + $r } { incr i } {
      for { set j [expr { $cj - $r }] } { $j <= $cj + $r } { incr j } {
        if { [dict exists $::cfp_feed_free "$i,$j"] } {
          return [list $i $j]
        }
      }
    }
  }
  utl::error FLW 944 "cts.tcl: no free grid cell near $x $y"
}

# Shortest grid path between two points (um), breadth first
proc cfp_feed_path {xs ys xt yt} {
  lassign $::cfp_feed_origin x0 y0 nx ny
  set step $::env(CFP_SRAM_FEED_GRID)
  lassign [cfp_feed_cell $xs $ys] si sj
  lassign [cfp_feed_cell $xt $yt] ti tj
  set from [dict create "$si,$sj" ""]
  set queue [list [list $si $sj]]
  set head 0
  set found 0
  while { $head < [llength $queue] } {
    lassign [lindex $queue $head] i j
    incr head
    if { $i == $ti && $j == $tj } {
      set found 1
      break
    }
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set key "[expr { $i + $di }],[expr { $j + $dj }]"
      if { [dict exists $::cfp_feed_free $key] && ![dict exists $from $key] } {
        dict set from $key "$i,$j"
        lappend queue [list [expr { $i + $di }] [expr { $j + $dj }]]
      }
    }
  }
  if { !$found } {
    utl::error FLW 945 "cts.tcl: no path around the macros from $xs $ys to $xt $yt"
  }
  set path {}
  for { set key "$ti,$tj" } { $key ne "" } { set key [dict get $from $key] } {
    lassign [split $key ,] i j
    set path [linsert $path 0 [list [expr { $x0 + ($i + 0.5) * $step }] [expr { $y0 + ($j + 0.5) * $step }]]]
  }
  return $path
}

# Repeaters in front of one SRAM clock buffer, fed from a point (um)
proc cfp_sram_feed_repeaters {buffer xs ys xt yt cell} {
  set spacing $::env(CFP_SRAM_FEED_STEP)
  if { $spacing eq "" || abs($xt - $xs) + abs($yt - $ys) <= $spacing } {
    return 0
  }
  if { ![info exists ::cfp_feed_free] } {
    cfp_feed_grid
  }
  set path [cfp_feed_path $xs $ys $xt $yt]
  set step $::env(CFP_SRAM_FEED_GRID)
  set length [expr { ([llength $path] - 1) * $step }]
  set count [expr { int(ceil($length / double($spacing))) - 1 }]
  # Repeaters at equal spacing from the feed, and one at the feed itself,
  # so that the tree's net carries one input pin and no long branch (fed
  # straight from the upper levels, the six long feeds of the west pair
  # moved the median register arrival 0.25 ns later at the slow corner).
  # They are inserted from the SRAM end back, each in front of the one
  # after it.
  set load [get_pins -of_objects $buffer -filter "direction==input"]
  for { set k $count } { $k >= 0 } { incr k -1 } {
    set index [expr { int(round($k * $length / ($count + 1) / $step)) }]
    lassign [lindex $path $index] x y
    set repeater [insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] \
      -buffer_name cfp_sram_feed -net_name cfp_sram_feed_net]
    set load [get_pins -of_objects $repeater -filter "direction==input"]
  }
  return [expr { $count + 1 }]
}

# ---------------------------------------------------------------------------
# Far sinks of the leaf nets
# ---------------------------------------------------------------------------
# The tree builder clusters the sinks behind a clock gate by the leaf
# buffer's load, not by distance, so a leaf can reach sinks 400 um and
# more away (run fallback-2: 282 sinks over 150 um from their leaf buffer,
# up to 2 mm; its 58 clock pins over 150 ps of slew at the typical corner
# lay on nine such nets). Each group of sinks that lie further than
# CFP_CTS_LEAF_REACH from their leaf buffer gets a buffer of the same cell
# at the group's centre, fed from the leaf buffer's own input net, so that
# it is a sibling at the same depth of the tree. The balancing after it
# evens out what is left. The tree builder names its leaf nets two ways,
# clknet_N_N__leaf_ and clknet_leaf_N_; until run fallback-9 only the first
# was split, and the three clock pins over 150 ps at the typical corner
# lay on one of the second kind (clknet_leaf_44_u_lateral.stage1_clock,
# 3 of its 4 sinks up to 486 um from the leaf buffer).
proc cfp_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# An upper tree net whose loads are all sinks is a leaf too: on
# fallback-27 clknet_3_0_0_u_lateral.stage3_clock, a level-3 net behind a
# clock gate, drove seven u_lateral registers over 462 um of guides from
# one clkbuf_16, and its six far pins were the sign-off's worst clock pins
# (167.39 ps at tt against 150). Such a net also holds a dummy load of
# the tree builder, which counts as no load here.
proc cfp_sinks_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    if { [string match *lclkp* $cell] || [regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)_[0-9]+$} $cell] } {
      # The tree builder's dummy loads (clkload*) are inverters whose
      # output drives nothing: they pass no clock on.
      set output [[$iterm getInst] getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        return 0
      }
      continue
    }
    incr loads
  }
  return [expr { $loads > 0 }]
}

proc cfp_split_far_sinks {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { round($reach * $dbu) }]
  # Sinks of one group lie within this distance of its first sink
  set span [expr { round(0.5 * $reach * $dbu) }]
  set added 0
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if { [regexp {^clknet_([0-9]+_[0-9]+__)?leaf_} [$net getName]] } {
      lappend nets $net
    } elseif { [regexp {^clknet_} [$net getName]] && [cfp_sinks_only $net] } {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      continue
    }
    lassign [cfp_centre $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [cfp_centre $iterm] x y
      if { abs($x - $dx) + abs($y - $dy) > $limit } {
        lappend far $iterm
      }
    }
    # Groups by nearness to their first sink
    set groups {}
    foreach iterm $far {
      lassign [cfp_centre $iterm] x y
      set placed 0
      for { set i 0 } { $i < [llength $groups] } { incr i } {
        lassign [lindex $groups $i] gx gy members
        if { abs($x - $gx) + abs($y - $gy) <= $span } {
          lset groups $i [list $gx $gy [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set sx 0
      set sy 0
      set pins {}
      foreach iterm $members {
        lassign [cfp_centre $iterm] x y
        incr sx $x
        incr sy $y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [expr { $sx / double([llength $members]) / $dbu }]
      set y [expr { $sy / double([llength $members]) / $dbu }]
      set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins \
        -location [list $x $y] -buffer_name cfp_leaf -net_name cfp_leaf_net]
      # The new buffer is fed from the leaf buffer's input net.
      set new_input [[$block findInst [get_full_name $buffer]] findITerm A]
      $new_input disconnect
      $new_input connect [$input getNet]
      incr added
      incr moved [llength $members]
    }
  }
  utl::info FLW 943 "cts.tcl: $moved sinks over $reach um from their leaf buffer moved to $added new leaf buffers"
  return $added
}

# ---------------------------------------------------------------------------
# Slew on the upper tree
# ---------------------------------------------------------------------------
# The tree builder puts each upper-tree buffer on its H-tree point, which
# can lie far from the sinks that its region holds where SRAM columns
# take the space (run fallback-16: clkbuf_3_0_0_clk_regs drove eleven
# leaf buffers 400 to 1,175 um away, 0.458 ns of slew at the typical
# corner at their inputs), and the port buffer drives the root 1.8 mm
# away. Every tree net that drives another tree node and whose worst
# load slew at the slow corner is over CFP_CTS_TREE_SLEW is mended in
# passes, with buffers of CFP_CTS_TREE_BUFFER:
#   - its loads are grouped by nearness (within CFP_CTS_TREE_SPAN um of a
#     group's first load);
#   - a group further than CFP_CTS_TREE_SPAN from the driver gets a buffer
#     of its own, at its centre, or halfway to it for a single load;
#   - a net whose groups all lie near its driver is split in two halves,
#     each with a buffer at its centre.
# Each pass measures again; the balancing after it evens out the depth.
proc cfp_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc cfp_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cfp_centroid {members} {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    lassign [lindex $member 1] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $members]
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}

proc cfp_halves {members} {
  # Two seeds far apart, then three rounds of nearest-seed assignment
  set centre [cfp_centroid $members]
  set first ""
  set best -1
  foreach member $members {
    lassign [lindex $member 1] x y
    set d [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
    if { $d > $best } {
      set best $d
      set first [lindex $member 1]
    }
  }
  set second ""
  set best -1
  foreach member $members {
    lassign [lindex $member 1] x y
    set d [expr { abs($x - [lindex $first 0]) + abs($y - [lindex $first 1]) }]
    if { $d > $best } {
      set best $d
      set second [lindex $member 1]
    }
  }
  set seeds [list $first $second]
  for { set round 0 } { $round < 3 } { incr round } {
    set parts [list {} {}]
    foreach member $members {
      lassign [lindex $member 1] x y
      set d0 [expr { abs($x - [lindex $seeds 0 0]) + abs($y - [lindex $seeds 0 1]) }]
      set d1 [expr { abs($x - [lindex $seeds 1 0]) + abs($y - [lindex $seeds 1 1]) }]
      set side [expr { $d1 < $d0 }]
      lset parts $side [concat [lindex $parts $side] [list $member]]
    }
    if { [llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0 } {
      set half [expr { [llength $members] / 2 }]
      return [list [lrange $members 0 [expr { $half - 1 }]] [lrange $members $half end]]
    }
    set seeds [list [cfp_centroid [lindex $parts 0]] [cfp_centroid [lindex $parts 1]]]
  }
  return $parts
}

proc cfp_tree_buffer {members location cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach member $members {
    lappend pins [cfp_sta_pin [lindex $member 0]]
  }
  lassign $location x y
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name cfp_tree -net_name cfp_tree_net
}

# The tree builder's upper buffers stand on their H-tree points. Each one
# whose loads' centre lies further than CFP_CTS_TREE_SPAN from it moves to
# that centre (or the nearest point towards it outside the macros), the
# deepest first, so that the long wires gather on the upper nets, which
# have few loads, and no stage is added.
proc cfp_tree_master {name} {
  return [regexp {__(clkbuf|clkdlybuf4s[0-9]+|dlclkp|sdlclkp|clkinv)_} $name]
}

proc cfp_recentre_tree {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $span * $dbu }]
  # Movable upper buffers: the tree builder's clkbuf_<level>_ cells whose
  # output drives another tree node
  set depth [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^clkbuf_[0-9]+_} [$inst getName]] } {
      continue
    }
    set level 0
    set up $inst
    while { $level < 64 } {
      set input [$up findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set up [$driver getInst]
      incr level
    }
    dict set depth [$inst getName] $level
  }
  set moved 0
  foreach name [lsort -command [list cfp_by_depth $depth] -decreasing [dict keys $depth]] {
    set inst [$block findInst $name]
    set output [$inst findITerm X]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set upper 0
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [cfp_tree_master [[[$iterm getInst] getMaster] getName]] } {
        set upper 1
      }
      lappend loads [list $iterm [cfp_point $iterm]]
    }
    if { !$upper || [llength $loads] == 0 } {
      continue
    }
    lassign [cfp_centroid $loads] cx cy
    lassign [cfp_point $output] dx dy
    if { abs($cx - $dx) + abs($cy - $dy) <= $reach } {
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr { round($cx - [$box getDX] / 2.0) }] [expr { round($cy - [$box getDY] / 2.0) }]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 947 "cts.tcl: $moved upper tree buffers moved to the centre of their loads"
  return $moved
}

# Tree nets that cross an SRAM
# ---------------------------------------------------------------------------
# The placement estimate takes each clock net straight across the SRAMs,
# which block met1 to met4, so the router goes round them. On the routed
# fallback-18 the net from cfp_tree5186 in the channel between the east
# columns (x 1811 um) to cfp_tree5086 west of them (x 1372 um) had read
# 0.161 ns of slew at the slow corner at the tree step and read 0.394 ns
# routed, and every register behind it arrived 0.5 ns later than the tree
# step had shown, which broke the port skew. Each load of a tree net that
# neither L-shaped route reaches without crossing a macro gets repeaters
# along the shortest path around the macros (the SRAM feeds' grid), one
# every CFP_CTS_DETOUR_STEP um and at least one, so that the estimate
# follows the route that the router can take.
proc cfp_macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
                          [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  return $boxes
}

proc cfp_segment_blocked {boxes x0 y0 x1 y1} {
  set xa [expr { min($x0, $x1) }]
  set xb [expr { max($x0, $x1) }]
  set ya [expr { min($y0, $y1) }]
  set yb [expr { max($y0, $y1) }]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $xb > $bx0 && $xa < $bx1 && $yb > $by0 && $ya < $by1 } {
      return 1
    }
  }
  return 0
}

proc cfp_l_route_free {boxes xs ys xt yt} {
  if { ![cfp_segment_blocked $boxes $xs $ys $xt $ys] && ![cfp_segment_blocked $boxes $xt $ys $xt $yt] } {
    return 1
  }
  if { ![cfp_segment_blocked $boxes $xs $ys $xs $yt] && ![cfp_segment_blocked $boxes $xs $yt $xt $yt] } {
    return 1
  }
  return 0
}

proc cfp_detour_repeaters {step cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { ![info exists ::cfp_feed_free] } {
    cfp_feed_grid
  }
  set boxes [cfp_macro_boxes]
  set grid $::env(CFP_SRAM_FEED_GRID)
  # Loads to mend: {load iterm, path}
  set work {}
  foreach inst [$block getInsts] {
    if { ![cfp_tree_master [[$inst getMaster] getName]] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set output $iterm
      }
    }
    if { $output eq "" || ![sta::is_clock [cfp_sta_pin $output]] } {
      continue
    }
    lassign [cfp_point $output] xs ys
    set xs [expr { $xs / double($dbu) }]
    set ys [expr { $ys / double($dbu) }]
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      lassign [cfp_point $iterm] xt yt
      set xt [expr { $xt / double($dbu) }]
      set yt [expr { $yt / double($dbu) }]
      if { [cfp_l_route_free $boxes $xs $ys $xt $yt] } {
        continue
      }
      lappend work [list $iterm [cfp_feed_path $xs $ys $xt $yt]]
    }
  }
  set added 0
  foreach item $work {
    lassign $item iterm path
    set length [expr { ([llength $path] - 1) * $grid }]
    set count [expr { max(1, int(ceil($length / double($step))) - 1) }]
    set load [cfp_sta_pin $iterm]
    for { set k $count } { $k >= 1 } { incr k -1 } {
      set index [expr { int(round($k * $length / ($count + 1) / $grid)) }]
      lassign [lindex $path $index] x y
      set repeater [insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] \
        -buffer_name cfp_detour -net_name cfp_detour_net]
      set load [get_pins -of_objects $repeater -filter "direction==input"]
      incr added
    }
  }
  utl::info FLW 948 "cts.tcl: [llength $work] tree loads behind a macro, $added repeaters on their paths"
  return $added
}

proc cfp_fix_tree_slew {limit span cell passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $span * $dbu }]
  set_propagated_clock [all_clocks]
  set total 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    estimate_parasitics -placement
    # Tree nets that drive another tree node, with their worst load slew
    set work {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![regexp {__(clkbuf|clkdlybuf4s[0-9]+|dlclkp|sdlclkp|clkinv)_} $master] } {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set output $iterm
        }
      }
      if { $output eq "" || ![sta::is_clock [cfp_sta_pin $output]] } {
        continue
      }
      set net [$output getNet]
      set upper 0
      set worst 0.0
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load_master [[[$iterm getInst] getMaster] getName]
        if { [regexp {__(clkbuf|clkdlybuf4s[0-9]+|dlclkp|sdlclkp|clkinv)_} $load_master] } {
          set upper 1
        }
        set slew [get_property [cfp_sta_pin $iterm] slew_max]
        if { [string is double -strict $slew] && $slew > $worst } {
          set worst $slew
        }
        lappend loads [list $iterm [cfp_point $iterm]]
      }
      if { $upper && $worst > $limit } {
        lappend work [list $output $loads $worst]
      }
    }
    if { [llength $work] == 0 } {
      break
    }
    set added 0
    foreach item $work {
      lassign $item output loads worst
      lassign [cfp_point $output] dx dy
      # Groups by nearness to their first load
      set groups {}
      foreach load $loads {
        lassign [lindex $load 1] x y
        set placed 0
        for { set i 0 } { $i < [llength $groups] } { incr i } {
          lassign [lindex $groups $i 0] gx gy
          if { abs($x - $gx) + abs($y - $gy) <= $reach } {
            lset groups $i 1 [concat [lindex $groups $i 1] [list $load]]
            set placed 1
            break
          }
        }
        if { !$placed } {
          lappend groups [list [list $x $y] [list $load]]
        }
      }
      set far 0
      foreach group $groups {
        set members [lindex $group 1]
        lassign [cfp_centroid $members] cx cy
        if { abs($cx - $dx) + abs($cy - $dy) <= $reach } {
          continue
        }
        if { [llength $members] == 1 } {
          set location [list [expr { ($cx + $dx) / 2.0 }] [expr { ($cy + $dy) / 2.0 }]]
        } else {
          set location [list $cx $cy]
        }
        cfp_tree_buffer $members $location $cell
        incr far
        incr added
      }
      if { $far == 0 && [llength $loads] >= 2 } {
        foreach half [cfp_halves $loads] {
          if { [llength $half] >= 2 } {
            cfp_tree_buffer $half [cfp_centroid $half] $cell
            incr added
          }
        }
      }
    }
    utl::info FLW 946 [format "cts.tcl: tree slew pass %d, %d nets over %.3f ns at the slow corner, %d buffers" \
      [expr { $pass + 1 }] [llength $work] $limit $added]
    incr total $added
    if { $added == 0 } {
      break
    }
  }
  return $total
}

# Clock gates of one size. Synthesis maps the gates to sdlclkp_1 and
# dlclkp_1, and on fallback-20's routed block the output of one of them
# was over the own clock report's 150 ps at tt on a 41 um net
# (u_config.u_bus_gate, 0.163 ns), its load being a clkbuf_16. With
# CFP_CTS_GATE_SIZE every gate takes that approved size before the tree
# builder, which then balances the tree with it.
proc cfp_size_clock_gates {size} {
  set db [ord::get_db]
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^sky130_fd_sc_hd__(s?dlclkp)_([0-9]+)$} [[$inst getMaster] getName] match kind old] } {
      continue
    }
    if { $old == $size } {
      continue
    }
    set master [$db findMaster "sky130_fd_sc_hd__${kind}_$size"]
    if { $master eq "NULL" } {
      utl::error FLW 949 "cts.tcl: no master sky130_fd_sc_hd__${kind}_$size"
    }
    $inst swapMaster $master
    incr sized
  }
  utl::info FLW 950 "cts.tcl: $sized clock gates sized to $size"
  return $sized
}

# ORFS calls clock_tree_synthesis right after this hook and legalises
# next, so the steps that need the built tree run in a wrapper around it.
if { [info commands cfp_tree_builder] eq "" } {
  rename clock_tree_synthesis cfp_tree_builder
  proc clock_tree_synthesis { args } {
    if { $::env(CFP_CTS_GATE_SIZE) ne "" } {
      cfp_size_clock_gates $::env(CFP_CTS_GATE_SIZE)
    }
    set detached [cfp_detach_sram_clocks]
    cfp_tree_builder {*}$args
    cfp_attach_sram_clocks $detached $::env(CFP_SRAM_CLOCK_BUFFER)
    if { $::env(CFP_SRAM_PAIR_LAST) ne "" } {
      cfp_sram_pairs
    }
    if { $::env(CFP_CTS_LEAF_REACH) ne "" } {
      cfp_split_far_sinks $::env(CFP_CTS_LEAF_REACH)
    }
    # The resizer's own wire limit (3,381 um) stands: at 600 um it
    # buffered the tree's trunks too, and the registers' latency at the
    # slow corner rose from 5.6 to 6.8 ns (probe on fallback-2's
    # placement), which the port budgets pay.
    repair_clock_nets
    cfp_after_tree
  }
}
