# ===========================================================================
# channel_buffers.tcl: a buffer in a row channel for each column crossing
# ===========================================================================
# The router sent the nets between strips straight over the SRAMs, where
# no track is free, rather than up or down the strips to a row channel
# (run strips-1: most of its overflow lay over the macros at capacity 0).
# So each net whose driver and loads lie in different strips gets one
# buffer in a row channel of every column that it crosses, fixed while
# the block is placed again, which draws both ends toward that channel.
# The channel is the one nearest to the net's pins that still has room.
if { $::env(FLOORPLAN_STYLE) ni {strips spine} } {
  return
}
source $::env(CFP_FLOW_DIR)/strips.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set boxes [strip_boxes]
set buffer_cell sky130_fd_sc_hd__buf_4

# ---------------------------------------------------------------------------
# Columns and their row channels
# ---------------------------------------------------------------------------
# Channel rows: the heights between the core edges and the macro rows.
# Nets per channel and column: about the horizontal tracks after the
# flow's reductions, less a fifth for the short-side pins.
set macro_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_rows [list [$box yMin] [$box yMax]]
  }
}
set macro_rows [lsort -unique -integer -index 0 $macro_rows]
lassign [lindex $macro_rows 0] row0_y0 row0_y1
lassign [lindex $macro_rows 1] row1_y0 row1_y1
set channels [list \
  [list [$core yMin] $row0_y0] \
  [list $row0_y1 $row1_y0] \
  [list $row1_y1 [$core yMax]]]
set track_density [expr {(1.0 / 0.34) * 0.8 + (1.0 / 0.68) * 0.9}]

set columns {}
for { set column 0 } { $column < 4 } { incr column } {
  set x0 [lindex [lindex $boxes $column] 2]
  set x1 [lindex [lindex $boxes [expr {$column + 1}]] 0]
  lappend columns [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
}
array set room {}
array set used {}
for { set column 0 } { $column < 4 } { incr column } {
  for { set channel 0 } { $channel < 3 } { incr channel } {
    lassign [lindex $channels $channel] y0 y1
    set room($column,$channel) [expr {int(0.8 * ($y1 - $y0) / double($dbu) * $track_density)}]
    set used($column,$channel) 0
  }
}

# Hooks are sourced inside a procedure, so the procedure reads its own copy
set ::channel_boxes $boxes
proc strip_at { x } {
  return [strip_of_x $::channel_boxes [expr {$x / 1000.0}]]
}

# ---------------------------------------------------------------------------
# Crossing nets
# ---------------------------------------------------------------------------
# Nets with a standard-cell driver: the loads in each other strip get a
# chain of their own. Macro pins count where the pin lies. Nets driven by
# a port or a macro pin stay as they are.
proc pin_x { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set crossings {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set pins [$net getITerms]
  if { [llength $pins] < 2 || [llength $pins] > 40 } {
    continue
  }
  set driver ""
  array unset group
  set y_sum 0.0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend group([strip_at [pin_x $iterm]]) $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  if { [[[$driver getInst] getMaster] isBlock] && !$::env(CFP_CHANNEL_BUFFER_MACROS) } {
    continue
  }
  set from [strip_at [pin_x $driver]]
  foreach to [array names group] {
    if { $to != $from } {
      lappend crossings [list $net $driver $group($to) $from $to [expr {$y_sum / [llength $pins]}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------
# Buffers of one channel and column are spread along it, one site row
# apart in y, from the column's middle outwards.
set inserted {}
set index 0
foreach crossing $crossings {
  lassign $crossing net driver loads from to y_mean
  set step [expr {$to > $from ? 1 : -1}]
  set order {}
  for { set channel 0 } { $channel < 3 } { incr channel } {
    lassign [lindex $channels $channel] y0 y1
    lappend order [list $channel [expr {abs(($y0 + $y1) / 2.0 - $y_mean)}]]
  }
  set order [lsort -real -index 1 $order]

  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set current_net [$net getName]
  for { set strip $from } { $strip != $to } { incr strip $step } {
    set column [expr {$step > 0 ? $strip : $strip - 1}]
    set chosen -1
    foreach entry $order {
      set channel [lindex $entry 0]
      if { $used($column,$channel) < $room($column,$channel) } {
        set chosen $channel
        break
      }
    }
    if { $chosen < 0 } {
      set chosen [lindex [lindex $order 0] 0]
    }
    set slot $used($column,$chosen)
    incr used($column,$chosen)

    lassign [lindex $columns $column] x0 x1
    lassign [lindex $channels $chosen] y0 y1
    set rows [expr {max(1, int(($y1 - $y0) / (2.72 * $dbu)) - 2)}]
    set spread [expr {($slot / $rows) * 4.6 * $dbu}]
    set middle [expr {($x0 + $x1) / 2}]
    set x [expr {$slot % 2 ? $middle + $spread : $middle - $spread}]
    set x [expr {min(max($x, $x0 + 5 * $dbu), $x1 - 5 * $dbu)}]
    set y [expr {$y0 + (1 + $slot % $rows) * 2.72 * $dbu}]

    # The buffer and its net get a number appended to the names given
    set result [insert_buffer -buffer_cell $buffer_cell -net [get_nets $current_net] \
      -load_pins $load_pins -buffer_name cross_buffer -net_name cross_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set buffer [$block findInst [get_full_name $result]]
    $buffer setPlacementStatus FIRM
    lappend inserted $buffer

    # The next buffer of the chain takes this one's loads
    set output [[$buffer findITerm X] getNet]
    set current_net [$output getName]
    set load_pins {}
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    incr index
  }
}

set text {}
for { set column 0 } { $column < 4 } { incr column } {
  lappend text "column $column: $used($column,0) south, $used($column,1) middle, $used($column,2) north"
}
puts "channel_buffers: [llength $crossings] chains, $index buffers ([join $text {; }])"
