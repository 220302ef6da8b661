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
# The nets into the SRAM inputs are left as they are. The flow's earlier
# stages hold the SRAM inputs to the run-time view's 0.06 ns, which no
# approved driver meets at the slow corner over a routed wire (see the
# SDC), and the sign-off holds them to the design's 1.0 ns. On
# fallback-9's routed block the repair found 434 slew faults at its margin
# with these nets and 18 without them; with them it inserted 346 buffers
# in 448 nets, 751 nets lost their wires and detailed routing ended at 222
# faults, many of them at SRAM pins; without them 22 buffers in 32 nets,
# 103 nets routed again and no fault left (runs fallback, section 13).
# Those figures left out the SRAM outputs' nets too; fallback-14 then
# kept one SRAM output over its capacitance limit (dout1[20], 29.45 fF
# against 27.56 fF), so the outputs' nets are repaired.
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
repair_design_helper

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
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [dict exists $skip [get_full_name $net]] } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    # Port nets and the clock tree's nets are left alone. With
    # CFP_ECO_CLOCK_NETS = cell (the default, the flow of fallback-17) a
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
    dict set drivers [get_full_name $net] $driver
  }
  return $drivers
}
set drive_count 0
set block_dbu [$block getDbUnitsPerMicron]
dict for {net_name driver} [cfp_eco_violating_drivers $sram_nets] {
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $block_dbu }] \
                     [expr { ([$box yMin] + [$box yMax]) / 2.0 / $block_dbu }]]
  insert_buffer -buffer_cell $::env(CFP_ECO_DRIVE_BUFFER) -net [get_nets $net_name] \
    -location $location -buffer_name cfp_eco_drive -net_name cfp_eco_drive_net
  incr drive_count
}
utl::info FLW 966 "eco.tcl: $drive_count drivers over a limit after the repair got a $::env(CFP_ECO_DRIVE_BUFFER)"
unset_dont_touch $sram_nets
# Timing is repaired only where the extracted block misses it, with the
# sign-off's own bar (no margin), so that a met block keeps its wires.
set ::env(SETUP_SLACK_MARGIN) 0.0
set ::env(HOLD_SLACK_MARGIN)  $::env(CFP_ECO_HOLD_MARGIN)
if { [worst_slack -max] < 0.0 } {
  repair_timing_helper -setup
}
if { [worst_slack -min] < $::env(CFP_ECO_HOLD_MARGIN) } {
  repair_timing_helper -hold
}
utl::info FLW 963 "eco.tcl: after repair [cfp_eco_violations]"

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
       && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName] } {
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
for { set round 0 } { $round < $::env(CFP_ECO_ANTENNA_ROUNDS) && [check_antennas] } { incr round } {
  repair_antennas -allow_congestion
  cfp_eco_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${round}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
