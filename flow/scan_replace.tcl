# ===========================================================================
# scan_replace.tcl: flip-flops swapped for their scan twins
# ===========================================================================
set db    [ord::get_db]
set block [ord::get_db_block]

# Twin names
# Every flop of the kit has a scan twin of the same reset and drive,
# named with a leading s (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1).
# odb refuses swapMaster between masters with different pin counts, so
# each flop is rebuilt under its own name with its connections copied.
# SCD and SCE stay open until scan_stitch.tcl connects them.
set flop_pattern {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$}
set dont_use     [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp $flop_pattern [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
array unset by_master
foreach inst $flops {
  set master [$inst getMaster]
  regexp $flop_pattern [$master getName] -> prefix base
  set twin_name ${prefix}s${base}
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    utl::error FLW 950 "scan_replace: [$inst getName] ([$master getName]) has no scan twin $twin_name"
  }
  foreach pattern $dont_use {
    if { [string match $pattern $twin_name] } {
      utl::error FLW 951 "scan_replace: scan twin $twin_name of [$inst getName] is not an approved cell"
    }
  }

  set name        [$inst getName]
  set location    [$inst getLocation]
  set orient      [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  foreach {pin net} $connections {
    set iterm [$scan findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 952 "scan_replace: $twin_name has no pin $pin for $name"
    }
    $iterm connect $net
  }

  incr by_master([$master getName])
  incr swapped
}

# Summary
foreach master [lsort [array names by_master]] {
  puts [format "scan_replace: %6d %s" $by_master($master) $master]
}
puts "scan_replace: $swapped flip-flops swapped for scan twins"

# Synthesis maps the scan twins already (flow/synth.tcl), so this step
# normally swaps nothing, but no plain flop may remain and scan flops must
# exist.
set remaining 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp $flop_pattern $master_name] } {
    incr remaining
  } elseif { [regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_[0-9]+)$} $master_name] } {
    incr scan_flops
  }
}
if { $remaining > 0 || $scan_flops == 0 } {
  utl::error FLW 953 "scan_replace: $swapped swapped, $remaining flip-flops left without scan, $scan_flops scan flip-flops"
}
