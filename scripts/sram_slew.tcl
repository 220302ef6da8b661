# ===========================================================================
# sram_slew.tcl: slew at every SRAM input pin at ss
# ===========================================================================
set root [file normalize [file join [file dirname [info script]] ..]]

proc stop {text} {
  puts "sram_slew: $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set flow_work [setting FLOW_WORK $root/build/flow]
set odb_file  [setting ODB $flow_work/results/sky130hd/cfp/base/6_final.odb]
set sdc_file  [setting SDC $root/constraints/cfp.sdc]
set limit     [setting LIMIT_NS 0.060]
set shown     [setting WORST 12]
if {![string is double -strict $limit] || $limit <= 0} {
  stop "LIMIT_NS '$limit' is not a positive number"
}
if {![string is integer -strict $shown] || $shown < 0} {
  stop "WORST '$shown' is not a count"
}

if {![file exists $odb_file]} {
  stop "no database $odb_file"
}
set spef_file [setting SPEF ""]
if {$spef_file ne "" && ![file exists $spef_file]} {
  stop "no parasitics $spef_file"
}

# ---------------------------------------------------------------------------
# Both modes, one session each
# ---------------------------------------------------------------------------
# A second read_sdc in one session would add to the first mode's
# exceptions, so each mode gets its own openroad run. The first one
# extracts the routed database and hands its SPEF to the next.
if {![info exists ::env(SRAM_SLEW_MODE)]} {
  set failed 0
  set reported 0
  set scratch [file join [setting TMPDIR /tmp] sram_slew.[pid]]
  file mkdir $scratch
  set mode_spef $spef_file
  foreach mode [setting MODES "func shift"] {
    set ::env(SRAM_SLEW_MODE)     $mode
    set ::env(SRAM_SLEW_SPEF)     $mode_spef
    set ::env(SRAM_SLEW_SPEF_OUT) $scratch/slow.spef
    set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
    if {$mode_spef eq "" && [file exists $scratch/slow.spef]} {
      set mode_spef $scratch/slow.spef
    }
    set verdicts 0
    set other {}
    foreach line [split $output \n] {
      if {[regexp {^sram_(slew|pin|group|parasitics)\M|^sram_slew: } $line]} {
        puts $line
      } else {
        lappend other $line
      }
      if {[regexp {^sram_slew \S+ \S+ pins \d+ over \d+ .* (PASS|FAIL)$} $line -> verdict]} {
        incr verdicts
        if {$verdict eq "FAIL"} {
          set failed 1
        }
      }
    }
    if {$status != 0 || $verdicts != 1} {
      puts "sram_slew: the $mode session failed"
      foreach line [lrange $other end-5 end] {
        puts "  $line"
      }
      set failed 1
    }
    incr reported $verdicts
  }
  file delete -force $scratch
  if {$failed || $reported == 0} {
    puts "sram_slew: FAIL"
    exit 1
  }
  puts "sram_slew: PASS, $reported modes"
  exit 0
}

# ---------------------------------------------------------------------------
# One mode at the slow corner
# ---------------------------------------------------------------------------
set mode $::env(SRAM_SLEW_MODE)
if {[setting PDK_ROOT ""] eq ""} {
  stop "PDK_ROOT is not set"
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  [setting BUILD [file dirname $flow_work]]/views/$sram_master.lib]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
foreach file [concat $libs [list $rules $sdc_file]] {
  if {![file exists $file]} {
    stop "no $file"
  }
}

define_corners slow
foreach lib $libs {
  read_liberty -corner slow $lib
}
read_db $odb_file

# Macros and their input pins, each on a routed net
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [string match *u_macro [$inst getName]]} {
    lappend macros $inst
  }
}
set expected [setting MACROS 8]
if {[llength $macros] != $expected} {
  stop "found [llength $macros] of $expected SRAM macros (*u_macro of $sram_master) in $odb_file"
}

set inputs {}
set unrouted {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$inst getName]/[$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "$name is not connected"
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
    lappend inputs $name
  }
}
if {[llength $inputs] == 0} {
  stop "no input pin on the SRAM macros"
}
if {[llength $unrouted] > 0} {
  stop "[llength $unrouted] of [llength $inputs] SRAM input pins lie on nets without routed wires (first: [lindex $unrouted 0])"
}

# Parasitics extracted from the routed database, or a given SPEF of it
set spef [setting SRAM_SLEW_SPEF ""]
if {$spef ne ""} {
  read_spef -corner slow $spef
  puts "sram_parasitics slow $mode SPEF $spef"
} else {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $rules
  set extracted [setting SRAM_SLEW_SPEF_OUT [file join [setting TMPDIR /tmp] sram_slew.[pid].spef]]
  write_spef $extracted
  read_spef -corner slow $extracted
  puts "sram_parasitics slow $mode extracted with [file tail $rules]"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slew of every pin
# ---------------------------------------------------------------------------
set measured {}
set groups [dict create]
foreach name $inputs {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "the timer has no pin $name"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at $name"
  }
  set net [get_nets -of_objects $pin]
  set driver "none"
  foreach other [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set driver "[get_full_name $other] [get_property [get_cells -of_objects $other] ref_name]"
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    set driver "port [get_full_name $port]"
  }
  lappend measured [list $slew $name $driver]

  regsub {\[[0-9]+\]$} [lindex [split $name /] end] "" group
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 0.0]
  }
  lassign [dict get $groups $group] count over worst
  incr count
  if {$slew > $limit} {
    incr over
  }
  dict set groups $group [list $count $over [expr {max($worst, $slew)}]]
}

set measured [lsort -real -decreasing -index 0 $measured]
set over 0
foreach item $measured {
  if {[lindex $item 0] > $limit} {
    incr over
  }
}
foreach item [lrange $measured 0 [expr {$shown - 1}]] {
  lassign $item slew name driver
  puts [format "sram_pin slow %s %.4f %s driver %s" $mode $slew $name $driver]
}
dict for {group entry} $groups {
  lassign $entry count group_over worst
  puts [format "sram_group slow %s %s pins %d over %d worst_ns %.4f" $mode $group $count $group_over $worst]
}

set verdict PASS
if {$over > 0} {
  set verdict FAIL
}
lassign [lindex $measured 0] worst worst_pin
puts [format "sram_slew slow %s pins %d over %d worst_ns %.4f at %s limit %.3f %s" \
  $mode [llength $measured] $over $worst $worst_pin $limit $verdict]
