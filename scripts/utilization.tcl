# ===========================================================================
# utilization.tcl: specification and layout utilization of the block
# ===========================================================================
proc stop {text} {
  puts "utilization: $text"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_work $root/build/flow
if {[info exists ::env(FLOW_WORK)] && $::env(FLOW_WORK) ne ""} {
  set flow_work $::env(FLOW_WORK)
}
set results $flow_work/results/sky130hd/cfp/base

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb_file $::env(ODB)
} else {
  set odb_file ""
  foreach stage {6_final 5_route 4_cts 3_place 2_floorplan} {
    if {[file exists $results/$stage.odb]} {
      set odb_file $results/$stage.odb
      break
    }
  }
  if {$odb_file eq ""} {
    stop "no stage database in $results"
  }
}
if {![file exists $odb_file]} {
  stop "no database $odb_file"
}

set stat_file $flow_work/reports/sky130hd/cfp/base/synth_stat.txt
if {[info exists ::env(SYNTH_STAT)] && $::env(SYNTH_STAT) ne ""} {
  set stat_file $::env(SYNTH_STAT)
}
if {![file exists $stat_file]} {
  stop "no synthesis statistics $stat_file"
}

# Target
if {[info exists ::env(CFP_UTILIZATION)] && $::env(CFP_UTILIZATION) ne ""} {
  set target $::env(CFP_UTILIZATION)
  set target_source "CFP_UTILIZATION"
} else {
  set settings $root/flow/floorplan.mk
  if {[catch {open $settings} handle]} {
    stop "CFP_UTILIZATION is not set and $settings cannot be read"
  }
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*export\s+CFP_UTILIZATION\s*\??=\s*(\S+)} $text -> target]} {
    stop "CFP_UTILIZATION is not set and not found in $settings"
  }
  set target_source "CFP_UTILIZATION of flow/floorplan.mk"
}
set tolerance 0.5
if {[info exists ::env(UTILIZATION_TOLERANCE)] && $::env(UTILIZATION_TOLERANCE) ne ""} {
  set tolerance $::env(UTILIZATION_TOLERANCE)
}
if {![string is double -strict $target] || ![string is double -strict $tolerance]} {
  stop "target '$target' or tolerance '$tolerance' is not a number"
}

read_db $odb_file
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  stop "$odb_file has no core area"
}

# ---------------------------------------------------------------------------
# Database: cells, macros, and the excluded taps, fillers and decaps
# ---------------------------------------------------------------------------
set cell_area   0.0
set cell_count  0
set macro_area  0.0
set macro_count 0
set skipped     [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    dict incr skipped $type
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_count == 0} {
  stop "$odb_file holds no standard cells"
}

# ---------------------------------------------------------------------------
# Synthesis: chip area less the macros
# ---------------------------------------------------------------------------
set handle [open $stat_file]
set stat [read $handle]
close $handle

if {![regexp {Chip area for (?:top )?module '\\?cfp_top': ([0-9.eE+]+)} $stat -> chip_area]} {
  stop "no chip area of cfp_top in $stat_file"
}

# The statistics print cell areas to three digits, so each macro's area
# comes from its master in the database instead.
set synth_macro_area 0.0
set synth_macros 0
foreach {line count name} [regexp -all -inline -line {^\s*(\d+)\s+[0-9.]+(?:[eE][-+]?\d+)?\s+(\S+)\s*$} $stat] {
  if {$name eq "cells" || [string match sky130_fd_sc_hd__* $name]} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    stop "cell $name of $stat_file is neither a standard cell nor a macro of the database"
  }
  incr synth_macros $count
  set synth_macro_area [expr {$synth_macro_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$synth_macros != $macro_count} {
  stop "$synth_macros macros at synthesis, $macro_count in $odb_file"
}
set synth_cell_area [expr {$chip_area - $synth_macro_area}]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Halos count as free area, as in the specification's outline derivation.
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  stop "the macros cover the whole core of $odb_file"
}
set spec_pct   [expr {100.0 * $synth_cell_area / $free_area}]
set layout_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set excluded {}
dict for {type count} $skipped {
  lappend excluded "$count $type"
}
if {![llength $excluded]} {
  set excluded none
}

puts "utilization: database $odb_file, synthesis $stat_file"
puts [format "utilization_spec_pct    %6.2f  standard cells at synthesis %.0f um2 over core less %d macros %.0f um2" \
  $spec_pct $synth_cell_area $macro_count $free_area]
puts [format "utilization_layout_pct  %6.2f  %d standard cells %.0f um2 and macros %.0f um2 over core %.0f um2" \
  $layout_pct $cell_count $cell_area $macro_area $core_area]
puts "utilization: taps, fillers and decaps left out of the layout figure: [join $excluded {, }]"

if {abs($spec_pct - $target) > $tolerance} {
  puts [format "utilization FAIL: utilization_spec_pct %.2f is more than %.2f points from %s %.2f" \
    $spec_pct $tolerance $target_source $target]
  exit 1
}
puts [format "utilization PASS: utilization_spec_pct %.2f within %.2f points of %s %.2f" \
  $spec_pct $tolerance $target_source $target]
