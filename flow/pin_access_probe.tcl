# ===========================================================================
# pin_access_probe.tcl: detailed routing of the SRAM nets alone
# ===========================================================================
# A diagnostic, not a stage: it reads a database with global-route guides,
# keeps only the signal nets on SRAM pins (every other signal and clock
# net is deleted, the cells stay as obstacles), optionally moves every
# SRAM in x and adds the pin obstructions of flow/sram_pin_access.tcl, and
# runs a few rounds of detailed routing. The router's report then holds
# only the faults of the SRAM nets, in about two minutes at four threads.
#   openroad -threads 4 -exit flow/pin_access_probe.tcl
# with
#   CFP_PROBE_DB      database with guides (a run's 5_1_grt.odb)
#   CFP_PROBE_OUT     folder for drc.rpt and probe.odb
#   CFP_PROBE_SHIFT   x move of every SRAM in um (default 0)
#   CFP_PROBE_KEEPOUT 1 to add the pin obstructions (default 0)
#   CFP_PROBE_ROUNDS  last detailed-route round (default 4)
# Moving the macros after the global route leaves them up to 0.58 um off
# the supply straps and the cells beside them; the probe counts those
# faults with the rest.
proc cfp_probe_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set shift   [cfp_probe_env CFP_PROBE_SHIFT 0]
set keepout [cfp_probe_env CFP_PROBE_KEEPOUT 0]
set rounds  [cfp_probe_env CFP_PROBE_ROUNDS 4]
set out     $::env(CFP_PROBE_OUT)
file mkdir $out

read_db $::env(CFP_PROBE_DB)
set block [ord::get_db_block]
set keep [dict create]
set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set keep [$net getName] 1
    }
  }
  if { $shift != 0 } {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + round($shift * [$block getDbUnitsPerMicron]) }] $y
    $inst setPlacementStatus $status
    incr moved
  }
}
set deleted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]] } {
    continue
  }
  odb::dbNet_destroy $net
  incr deleted
}
utl::info FLW 950 "pin_access_probe: [dict size $keep] SRAM nets kept, $deleted nets deleted, $moved macros moved by $shift um"
if { $keepout } {
  source [file join [file dirname [file normalize [info script]]] sram_pin_access.tcl]
}
detailed_route -output_drc $out/drc.rpt -or_seed 1 -droute_end_iter $rounds -verbose 1
write_db $out/probe.odb
