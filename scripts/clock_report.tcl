# ===========================================================================
# clock_report.tcl: clock skew and clock-pin slew per corner and mode
# ===========================================================================
set root [file normalize [file join [file dirname [info script]] ..]]

proc stop {text} {
  puts "clock_report: $text"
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
set sdc_file  $root/constraints/cfp.sdc
set clocks    {clk hclk}

if {![file exists $odb_file]} {
  stop "no database $odb_file"
}
set spef_file [setting SPEF ""]
if {$spef_file ne "" && ![file exists $spef_file]} {
  stop "no parasitics $spef_file"
}

set skew_limit [setting SKEW_LIMIT_NS 1.0]
if {![string is double -strict $skew_limit]} {
  stop "SKEW_LIMIT_NS '$skew_limit' is not a number"
}

# ---------------------------------------------------------------------------
# Slew limit
# ---------------------------------------------------------------------------
# Only a max_transition that names clocks or the clock path counts. The
# design-wide figure of the SDC is left to the electrical sign-off.
proc clock_slew_limit {sdc_file} {
  if {[catch {open $sdc_file} handle]} {
    stop "cannot read $sdc_file"
  }
  set limit ""
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} {
      continue
    }
    if {![regexp {\-clock_path|get_clocks|all_clocks} $arguments]} {
      continue
    }
    set value ""
    foreach word $arguments {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    if {$value eq ""} {
      stop "cannot read the value of '$line' in $sdc_file"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  close $handle
  return $limit
}

if {[setting SLEW_LIMIT_NS ""] ne ""} {
  set slew_limit [setting SLEW_LIMIT_NS ""]
  set slew_source "SLEW_LIMIT_NS"
} else {
  set slew_limit [clock_slew_limit $sdc_file]
  if {$slew_limit ne ""} {
    set slew_source "max_transition on clocks in [file tail $sdc_file]"
  } else {
    set slew_limit 1.5
    set slew_source "default, [file tail $sdc_file] sets no max_transition on clocks"
  }
}
if {![string is double -strict $slew_limit]} {
  stop "slew limit '$slew_limit' is not a number"
}

# ---------------------------------------------------------------------------
# All corners and modes, one session each
# ---------------------------------------------------------------------------
# Each corner and mode gets its own openroad run. With two corners in one
# session the latencies of both are mixed, and a second read_sdc would add
# to the first mode's exceptions.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set failed 0
  set lines 0
  foreach corner [setting CORNERS "slow fast"] {
    foreach mode [setting MODES "func shift"] {
      set ::env(CLOCK_REPORT_CORNER) $corner
      set ::env(CLOCK_REPORT_MODE)   $mode
      set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
      set session_lines 0
      foreach line [split $output \n] {
        if {[regexp {^clock_(report|detail|parasitics|limit)\M|^clock_report: } $line]} {
          puts $line
        }
        if {[regexp {^clock_report \S+ \S+ \S+ skew_ns \S+ slew_ns \S+ (PASS|FAIL)$} $line -> verdict]} {
          incr session_lines
          if {$verdict eq "FAIL"} {
            set failed 1
          }
        }
      }
      if {$status != 0 || $session_lines != [llength $clocks]} {
        puts "clock_report: the $corner $mode session failed ($session_lines of [llength $clocks] clocks reported)"
        foreach line [lrange [split $output \n] end-5 end] {
          puts "  $line"
        }
        set failed 1
      }
      incr lines $session_lines
    }
  }
  unset ::env(CLOCK_REPORT_CORNER) ::env(CLOCK_REPORT_MODE)
  if {$failed || $lines == 0} {
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: PASS, $lines clocks"
  exit 0
}

# ---------------------------------------------------------------------------
# One corner and mode
# ---------------------------------------------------------------------------
set corner $::env(CLOCK_REPORT_CORNER)
set mode   $::env(CLOCK_REPORT_MODE)

foreach name {PDK_ROOT FLOW_HOME} {
  if {[setting $name ""] eq ""} {
    stop "$name is not set"
  }
}

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib  [setting BUILD $root/build]/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
switch -- $corner {
  slow    { set libs [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib] }
  fast    { set libs [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib] }
  default { stop "unknown corner $corner" }
}
foreach lib $libs {
  if {![file exists $lib]} {
    stop "no Liberty $lib"
  }
}

define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $odb_file

# Wire RC of this corner, as flow/session.tcl sets it for both
set layer_rc_file $flow_work/layer_rc.tcl
if {![file exists $layer_rc_file]} {
  stop "no $layer_rc_file: run make lib"
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set handle [open $layer_rc_file]
foreach line [split [read $handle] \n] {
  if {[regexp "^set_layer_rc -corner $corner " $line]} {
    eval $line
  }
}
close $handle
set_wire_rc -corner $corner -signal -layer met2
set_wire_rc -corner $corner -clock -layer met3

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted with this corner's rules, so that the
# final layout is judged on its own wires.
set routed_wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed_wires 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
  set parasitics "SPEF $spef_file"
} elseif {$routed_wires} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set rules [expr {$corner eq "slow" ? "$rules_dir/rules.openrcx.sky130A.max.calibre" : "$rules_dir/rules.openrcx.sky130A.min.calibre"}]
  if {![file exists $rules]} {
    stop "no extraction rules $rules"
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  set extracted [file tempfile extracted_spef clock_report.spef]
  close $extracted
  write_spef $extracted_spef
  read_spef -corner $corner $extracted_spef
  file delete $extracted_spef
  set parasitics "extracted from the routed database ($rules)"
} elseif {![catch {grt::have_routes} routed] && $routed} {
  estimate_parasitics -global_routing
  set parasitics "estimate from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimate from placement, no SPEF and no global routing in this session"
}
puts "clock_parasitics $corner $mode $parasitics"
puts "clock_limit $corner $mode slew_ns $slew_limit ($slew_source) skew_ns $skew_limit"

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
set macro_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_insts [$inst getName] 1
  }
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# report_clock_skew -clocks is broken in this OpenSTA, so every clock is
# reported and the figure picked per clock.
sta::redirect_string_begin
report_clock_skew -digits 4
set skew_text [sta::redirect_string_end]
set sta_skew [dict create]
set name ""
foreach line [split $skew_text \n] {
  if {[regexp {^Clock (\S+)\s*$} $line -> name]} {
    continue
  }
  if {$name ne "" && [regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
    dict set sta_skew $name $value
  }
}

set gate_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name=~*lclkp*" *] {
  lappend gate_pins {*}[get_pins -of_objects $cell -filter "direction==input && lib_pin_name==CLK"]
}

foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    stop "no clock $clock in $mode mode"
  }

  # Register latency spread, late rising arrivals
  set latest ""
  set earliest ""
  set sinks 0
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $macro_insts [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr unclocked
      continue
    }
    incr sinks
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  if {$sinks == 0} {
    stop "no register clock pin of $clock has an arrival in $mode mode"
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # Worst slew at registers, clock gates and SRAM clocks
  set worst ""
  set slew_pins 0
  foreach pin [concat [all_registers -clock $clock -clock_pins] $gate_pins] {
    if {$clock ni [clock_names $pin]} {
      continue
    }
    incr slew_pins
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no slew at [get_full_name $pin]"
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }

  if {![dict exists $sta_skew $clock]} {
    stop "report_clock_skew gave no figure for $clock"
  }
  puts [format "clock_detail %s %s %s sinks %d without_arrival %d slew_pins %d latency_min_ns %.3f %s latency_max_ns %.3f %s sta_setup_skew_ns %s worst_slew_pin %s" \
    $corner $mode $clock $sinks $unclocked $slew_pins [lindex $earliest 0] [lindex $earliest 1] \
    [lindex $latest 0] [lindex $latest 1] [dict get $sta_skew $clock] [lindex $worst 1]]

  set verdict PASS
  # A register that the clock reaches without an arrival means a broken tree.
  if {$skew > $skew_limit || [lindex $worst 0] >= $slew_limit || $unclocked > 0} {
    set verdict FAIL
  }
  puts [format "clock_report %s %s %s skew_ns %.3f slew_ns %.3f %s" \
    $corner $mode $clock $skew [lindex $worst 0] $verdict]
}
