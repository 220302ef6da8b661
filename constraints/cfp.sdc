# ===========================================================================
# cfp.sdc: clocks, port budgets and crossings of cfp_top
# ===========================================================================
# Sign-off names its mode (func or shift) in SIGNOFF_MODE. The flow names
# none and gets the func clocks with scan_en and test_mode left free, so that
# the shift paths are repaired with the functional ones.
set held_test_controls 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
  set held_test_controls 0
}
if {$mode ni {func shift}} {
  error "cfp.sdc: unknown SIGNOFF_MODE '$mode'"
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  # One 20 MHz tester clock drives both clock ports in phase.
  create_clock -name clk  -period 50.0 [get_ports clk]
  create_clock -name hclk -period 50.0 [get_ports hclk]
} else {
  create_clock -name clk  -period 12.5 [get_ports clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
}

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
if {$held_test_controls && $mode eq "func"} {
  # Functional operation holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation holds test_mode low, so the reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$held_test_controls && $mode eq "shift"} {
  # The shift mode holds the scan enable high on every scan flop.
  set_case_analysis 1 [get_ports scan_en]
  # The shift mode bypasses the reset synchronizers and opens every clock gate.
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Derates, drivers and loads
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so its delays and setup checks get
# twice the margin. Its hold checks are not derated: the view's hold times
# are negative (-0.056 ns), so an early derate above 1 would loosen them,
# and the sign-off refuses one below 1, which reads it as helping.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram
set_timing_derate -late  -cell_check 1.10 $sram

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_max_transition 1.0 [current_design]
set_max_fanout     20  [current_design]

# SRAM inputs are held to 0.06 ns, which the run-time copy of the SRAM view
# sets on every input pin, because an SDC limit cannot name a macro pin.
# The view is characterized at tt, 1.8 V, 25 C for input transitions of
# 0.00125 to 0.04 ns only, and it has no slow or fast table. The driving
# cells are 1.6 to 1.9 times faster at tt than at ss, 1.60 V, 100 C, so
# 0.06 ns at ss keeps each pin within 0.04 ns at the view's own corner.
# The view measures transitions from 10 to 90% and the cells from 20 to
# 80%, and the timer reads a pin's transition in the view's measure, 4/3
# of the driving cell's. Into the bare 6.9 fF pin it then reads 0.060 ns
# behind a buf_8, 0.068 ns behind a clkbuf_16 and 0.047 ns behind a
# clkinv_8 whose own input transition is 0.1 ns. No approved buffer
# therefore meets a limit inside the index at the slow corner, where
# repair refuses a limit below the best buffer's slew (RSZ-0090). A
# clkinv_8 meets 0.06 ns with up to about 11 fF of pin and wire, so it
# must sit at the macro, with a strong stage beside it driving it.

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
proc cfp_ports {direction patterns} {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}

set stream_in     [cfp_ports input  {s_corr_* s_bmode_* m_color_*}]
set stream_out    [cfp_ports output {s_corr_* s_bmode_* m_color_*}]
set frame_in      [cfp_ports input  {s_frd_* m_fwr_*}]
set frame_out     [cfp_ports output {s_frd_* m_fwr_*}]
set ahb_in        [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_out       [get_ports {hrdata* hreadyout hresp}]
set scan_in       [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_in_bus   [get_ports {scan_in[0]}]
set scan_out      [get_ports scan_out*]
set test_controls [get_ports {scan_en test_mode}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  set stream_ns 10.0
  set frame_ns  10.0
  set scan_ns   10.0
} else {
  set stream_ns 5.0
  set frame_ns  6.25
  set scan_ns   5.0
}

set_input_delay  {*}$core -max $stream_ns $stream_in
set_input_delay  {*}$core -min 0.0        $stream_in
set_output_delay {*}$core -max $stream_ns $stream_out
set_output_delay {*}$core -min 0.0        $stream_out

set_input_delay  {*}$core -max $frame_ns $frame_in
set_input_delay  {*}$core -min 0.0       $frame_in
set_output_delay {*}$core -max $frame_ns $frame_out
set_output_delay {*}$core -min 0.0       $frame_out

# Chains 1 to 5 start on clk flops, and every chain ends on them.
set_input_delay  {*}$core -max $scan_ns $scan_in
set_input_delay  {*}$core -min 0.0      $scan_in
set_output_delay {*}$core -max $scan_ns $scan_out
set_output_delay {*}$core -min 0.0      $scan_out

if {$mode eq "shift"} {
  set_input_delay {*}$core -max $scan_ns $test_controls
  set_input_delay {*}$core -min 0.0      $test_controls
}

if {!$held_test_controls} {
  # The flow leaves scan_en and test_mode free. Both are static within a
  # mode, so their trees are bounded to one core period instead of a budget.
  set_max_delay 12.5 -ignore_clock_latency -from $test_controls
  # Static test controls have no hold check in the flow.
  set_false_path -hold -from $test_controls
}

# ---------------------------------------------------------------------------
# hclk interface
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  set ahb_ns 10.0
} else {
  set ahb_ns 9.0
}

set_input_delay  {*}$bus -max $ahb_ns $ahb_in
set_input_delay  {*}$bus -min 0.0     $ahb_in
set_output_delay {*}$bus -max $ahb_ns $ahb_out
set_output_delay {*}$bus -min 0.0     $ahb_out

# hresetn is released on an hclk edge, so its recovery is timed on hclk.
set_input_delay {*}$bus -max $ahb_ns [get_ports hresetn]
set_input_delay {*}$bus -min 0.0     [get_ports hresetn]

# Chain 0 starts on the hclk flops, so its input is timed on hclk.
set_input_delay {*}$bus -max $scan_ns $scan_in_bus
set_input_delay {*}$bus -min 0.0      $scan_in_bus

# ---------------------------------------------------------------------------
# Asynchronous core reset
# ---------------------------------------------------------------------------
# rst_n has no clock, so its assertion is bounded to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is resynchronized to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# clk and hclk crossings
# ---------------------------------------------------------------------------
set first_stages [get_pins {*_sync?meta*/D}]
set committed    [get_pins {*commit_data*/CLK}]
set snapshot     [get_pins {*status_data*/CLK *status_fresh*/CLK}]

# The first stage of each two-flop synchronizer (cfp_sync) samples the
# other clock, or rst_n for the status snapshot. Its wire is bounded to one
# core period, less than the two cycles that the synchronizer takes.
set_max_delay 12.5 -ignore_clock_latency -to $first_stages
# The first stages sample an unrelated clock, so they have no hold check.
set_false_path -hold -to $first_stages

# The committed set (hclk) is held while the core copies it on a load that
# follows the synchronized request, and the status snapshot (clk) is held
# while the register file reads it after the synchronized acknowledge. Both
# are bounded like the synchronizers.
set_max_delay 12.5 -ignore_clock_latency -from $committed -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from $snapshot -to [get_clocks hclk]
# The held words are stable whenever the other clock reads them, so those
# paths have no hold check.
set_false_path -hold -from $committed -to [get_clocks clk]
set_false_path -hold -from $snapshot -to [get_clocks hclk]

# Chain 0 passes from the hclk flops to the clk flops through the lockup
# latch, which the layout flow adds. Outside the shift mode the two clocks
# are unrelated, so the latch's path is bounded like a synchronizer.
set lockup [get_pins -quiet scan_lockup_hclk/Q]
if {$mode ne "shift" && [llength $lockup] > 0} {
  set_max_delay 12.5 -ignore_clock_latency -through $lockup
  # The path serves only the shift mode, where the latch opens half a cycle
  # after the clk flop samples, so it has no hold check outside it.
  set_false_path -hold -through $lockup
}
