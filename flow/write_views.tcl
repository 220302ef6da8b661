# ===========================================================================
# write_views.tcl: timing model and SPEF of one corner
# ===========================================================================
# With both corners loaded, write_timing_model gives the fast model the slow
# clock-to-output, which hides hold misses in the parent. Each corner runs
# in a session of its own.
set root [file normalize [file join [file dirname [info script]] ..]]

proc views_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc views_fail { message } {
  puts "write_views: $message"
  exit 1
}

set corner      [views_setting CORNER ""]
set build       [views_setting BUILD $root/build]
set odb_file    [views_setting ODB $build/flow/results/sky130hd/cfp/base/6_final.odb]
set sdc_file    [views_setting SDC $root/constraints/cfp.sdc]
set handoff_dir [views_setting HANDOFF_DIR $build/handoff]

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch -- $corner {
  slow {
    set cell_lib  $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    set rcx_rules $rcx_rules/rules.openrcx.sky130A.max.calibre
  }
  fast {
    set cell_lib  $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    set rcx_rules $rcx_rules/rules.openrcx.sky130A.min.calibre
  }
  default {
    views_fail "CORNER must be slow or fast, not '$corner'"
  }
}
set sram_lib $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

foreach input [list $odb_file $sdc_file $cell_lib $sram_lib $rcx_rules] {
  if { ![file isfile $input] || [file size $input] == 0 } {
    views_fail "missing or empty $input"
  }
}

set lib_file  $handoff_dir/cfp_top_$corner.lib
set spef_file $handoff_dir/cfp_top_$corner.spef
file mkdir $handoff_dir
file delete -force $lib_file $spef_file

set_thread_count 4

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib
read_db $odb_file

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Parasitics come before the SDC, because the SDC measures the clock
# arrivals for its port budgets.
set parasitics [views_setting PARASITICS extract]
if { $parasitics eq "extract" } {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
  if { ![file isfile $spef_file] } {
    views_fail "nothing extracted from $odb_file (no detailed routing?)"
  }
  read_spef $spef_file
} elseif { $parasitics eq "placement" } {
  # A database without detailed routing has no wires to extract. Its SPEF
  # is estimated from placement with the flow's wire RC, for trial views.
  set layer_rc [views_setting LAYER_RC_TCL $build/flow/layer_rc.tcl]
  if { ![file isfile $layer_rc] } {
    views_fail "missing $layer_rc"
  }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set handle [open $layer_rc r]
  foreach line [split [read $handle] "\n"] {
    if { [string match "set_layer_rc -corner $corner *" $line] } {
      eval $line
    }
  }
  close $handle
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met3
  estimate_parasitics -placement -spef_file $spef_file
} else {
  views_fail "PARASITICS must be extract or placement, not '$parasitics'"
}
puts "write_views: $corner parasitics by $parasitics"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# write_timing_model adds the delay of the clock port's driving cell to
# every clock-to-output arc, so the SDC is read from a copy without
# set_driving_cell.
set handle [open $sdc_file r]
set lines [split [read $handle] "\n"]
close $handle

set runtime_handle [file tempfile runtime_sdc cfp_views.sdc]
set continued 0
set stripped 0
foreach line $lines {
  set skip [expr {$continued || [regexp {^\s*set_driving_cell\M} $line]}]
  set continued [expr {$skip && [regexp {\\$} $line]}]
  if { $skip } {
    incr stripped
    continue
  }
  puts $runtime_handle $line
}
close $runtime_handle
puts "write_views: $sdc_file read without set_driving_cell ($stripped lines)"

# Functional mode with the clock tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $runtime_sdc
file delete $runtime_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack and timing model
# ---------------------------------------------------------------------------
set scene [sta::find_scene $corner]
set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
puts [format "write_views: %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner $setup $hold]

write_timing_model -scene $corner -library_name cfp_top_$corner -cell_name cfp_top $lib_file

foreach output [list $lib_file $spef_file] {
  if { ![file isfile $output] || [file size $output] == 0 } {
    views_fail "$output was not written"
  }
}
puts "write_views: $lib_file and $spef_file from $odb_file"
