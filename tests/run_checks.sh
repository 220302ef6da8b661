#!/usr/bin/env bash
# ===========================================================================
# run_checks.sh: tests of the cell, view, reset and layout checks
# ===========================================================================
set -u
cd "$(dirname "$0")/.."

scratch=build/tests/checks
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

# Approved list
python3 scripts/approved_cells.py "$scratch/lib" > "$scratch/approved.log" 2>&1
status=$?
approved="$scratch/lib/approved_cells.txt"
removed="$scratch/lib/removed_cells.txt"
[ $status -eq 0 ] && [ -s "$approved" ] && [ -s "$removed" ] && [ -s "$scratch/lib/dont_use.txt" ]
result $? "approved_cells.py writes its three lists"

# Options of the hand-off script, run where a stray output folder shows
hand_off=$PWD/scripts/approved_cells.py
mkdir -p "$scratch/options"
(cd "$scratch/options" && python3 "$hand_off" --help) \
  > "$scratch/help.log" 2> "$scratch/help.err"
status=$?
[ $status -eq 0 ] && grep -q "^usage: approved_cells.py OUTDIR" "$scratch/help.log" &&
  [ -z "$(ls -A "$scratch/options")" ]
result $? "approved_cells.py answers --help with its usage and writes nothing"

(cd "$scratch/options" && python3 "$hand_off" -h) > "$scratch/help_short.log" 2>&1
status=$?
[ $status -eq 0 ] && grep -q "^usage: approved_cells.py OUTDIR" "$scratch/help_short.log" &&
  [ -z "$(ls -A "$scratch/options")" ]
result $? "approved_cells.py answers -h with its usage and writes nothing"

(cd "$scratch/options" && python3 "$hand_off" --out) \
  > "$scratch/option.log" 2> "$scratch/option.err"
status=$?
[ $status -ne 0 ] && grep -q "unknown option --out" "$scratch/option.err" && [ -z "$(ls -A "$scratch/options")" ]
result $? "approved_cells.py refuses the option --out and writes nothing"

for cell in mux4_1 buf_12 buf_16 inv_16 clkinv_16 a2111oi_0 o2111a_1 a311o_1 o311ai_0 a32oi_1 o32a_4 \
            dfbbn_1 sdfbbp_1 lpflow_bleeder_1 clkinvlp_4 probe_p_8 probec_p_8; do
  grep -q "^sky130_fd_sc_hd__${cell} " "$removed" && ! grep -qx "sky130_fd_sc_hd__${cell}" "$approved"
  result $? "$cell is removed"
done

for cell in clkbuf_16 clkbuf_1 decap_12 buf_8 mux2_8 a31o_1 a21oi_1 dfrtp_1 dfstp_1 sdfrtp_1 sdlclkp_1 \
            conb_1 fill_1 tapvpwrvgnd_1; do
  grep -qx "sky130_fd_sc_hd__${cell}" "$approved"
  result $? "$cell is approved"
done

# Netlist check
python3 scripts/check_cells.py "$approved" tests/cases/check_cells_good.v > "$scratch/good.log" 2>&1
result $? "check_cells.py accepts approved cells and an SRAM"

python3 scripts/check_cells.py "$approved" tests/cases/check_cells_bad.v > "$scratch/bad.log" 2>&1
status=$?
[ $status -eq 1 ] &&
  grep -q "sky130_fd_sc_hd__mux4_1 (not approved): 1 instance" "$scratch/bad.log" &&
  grep -q "sky130_fd_sc_hd__buf_16 (not approved): 2 instances" "$scratch/bad.log"
result $? "check_cells.py rejects tests/cases/check_cells_bad.v and names its cells"

printf 'module empty (input wire a, output wire y);\n  assign y = a;\nendmodule\n' > "$scratch/empty.v"
python3 scripts/check_cells.py "$approved" "$scratch/empty.v" > "$scratch/empty.log" 2>&1
[ $? -eq 1 ]
result $? "check_cells.py rejects a netlist without instances"

printf 'module broken (input wire a);\n  always @(a) begin end\nendmodule\n' > "$scratch/broken.v"
python3 scripts/check_cells.py "$approved" "$scratch/broken.v" > "$scratch/broken.log" 2>&1
[ $? -eq 1 ]
result $? "check_cells.py rejects a netlist that it cannot read"

python3 scripts/check_cells.py "$approved" "$scratch/missing.v" > "$scratch/missing.log" 2>&1
[ $? -eq 1 ]
result $? "check_cells.py rejects a missing netlist"

# SRAM views
python3 scripts/sram_views.py "$scratch/views" > "$scratch/views.log" 2>&1
status=$?
lef="$scratch/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib="$scratch/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
[ $status -eq 0 ] && [ -s "$lef" ] && [ -s "$lib" ]
result $? "sram_views.py writes the LEF and Liberty copies"

inputs=$(grep -c "DIRECTION INPUT" "$lef")
antennas=$(grep -c "ANTENNAGATEAREA 0.06 ;" "$lef")
[ "$inputs" -gt 0 ] && [ "$inputs" -eq "$antennas" ]
result $? "every SRAM input pin has a gate area ($antennas of $inputs)"

limited=$(grep -c "^ *max_transition : 0.06 ;$" "$lib")
[ "$limited" -eq 9 ] && ! grep -q "max_transition *: *0.04" "$lib"
result $? "every SRAM input of the Liberty copy is held to 0.06 ns ($limited of 9 pins and buses)"

grep -q "SRAM inputs are held to 0.06 ns" constraints/cfp.sdc &&
  grep -q "own limit is 0.06 ns at ss" signoff/cfp.toml
result $? "the SDC and the sign-off configuration give the same SRAM input limit"

# The kit's view with the address limit of port 1 taken out
sram_kit="$scratch/kit/sky130A/libs.ref/sky130_sram_macros"
mkdir -p "$sram_kit/lef" "$sram_kit/lib"
cp "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" "$sram_kit/lef/"
awk '/bus\(addr1\)/ { bus = 1 } bus && /max_transition/ { bus = 0; next } { print }' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
  > "$sram_kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
PDK_ROOT="$scratch/kit" python3 scripts/sram_views.py "$scratch/views_bad" > "$scratch/views_bad.log" 2>&1
status=$?
[ $status -eq 1 ] && grep -q "expected a max_transition on addr0, addr1, wmask0" "$scratch/views_bad.log"
result $? "sram_views.py rejects a view without the address limit of port 1"

# Four-state reset check
synth=build/flow/results/sky130hd/cfp/base/1_synth.v
if [ -s "$synth" ]; then
  bash tests/four_state/run.sh "$synth" "$scratch/four_state" > "$scratch/four_state.log" 2>&1
  result $? "every control output of $synth is known after reset"
else
  result 1 "four-state check not run: $synth is missing"
fi

if [ -s "$synth" ]; then
  bash tests/four_state/bad_netlist.sh "$synth" > "$scratch/four_state_bad.log" 2>&1
  status=$?
  [ $status -eq 1 ] && grep -q "^four_state: m_color_tvalid is unknown" "$scratch/four_state_bad.log"
  result $? "four-state check reports m_color_tvalid when its flop has no reset"
else
  result 1 "four-state check of a cut reset not run: $synth is missing"
fi

# Reset-skew bench on RTL with either repair taken out
changed=$scratch/reset_skew_rtl
mkdir -p "$changed/inverted"
sed 's/assign check_failed = retake || reset_began;/assign check_failed = 1'"'"'b0;/' \
  rtl/cfp_config_sync.sv > "$changed/cfp_config_sync.sv"
! cmp -s rtl/cfp_config_sync.sv "$changed/cfp_config_sync.sv" &&
  bash tests/reset_skew/run.sh "$scratch/reset_skew_snapshot" "$changed/cfp_config_sync.sv" \
    > "$scratch/reset_skew_snapshot.log" 2>&1
status=$?
[ $status -eq 1 ] && grep -q "ERROR reads 00000001 after the core reset" "$scratch/reset_skew_snapshot.log"
result $? "reset-skew bench fails when a snapshot is never captured again"

# The sign-off's mutant that inverts u_config.u_reset_sync.q, which no
# zero-delay run at the ports can tell apart
sed 's/assign reset_began  = running_last \&\& !running;/assign reset_began  = !running_last \&\& running;/' \
  rtl/cfp_config_sync.sv > "$changed/inverted/cfp_config_sync.sv"
! cmp -s rtl/cfp_config_sync.sv "$changed/inverted/cfp_config_sync.sv" &&
  bash tests/reset_skew/run.sh "$scratch/reset_skew_inverted" "$changed/inverted/cfp_config_sync.sv" \
    > "$scratch/reset_skew_inverted.log" 2>&1
status=$?
[ $status -eq 1 ] && grep -q "ERROR reads 00000001 after the core reset" "$scratch/reset_skew_inverted.log"
result $? "reset-skew bench fails when the synchronized rst_n is taken inverted"

sed 's/^\( *\)load_staging   = 1'"'"'b1;/&\n\1request_next   = 1'"'"'b1;/' \
  rtl/cfp_ahb_regs.sv > "$changed/cfp_ahb_regs.sv"
! cmp -s rtl/cfp_ahb_regs.sv "$changed/cfp_ahb_regs.sv" &&
  bash tests/reset_skew/run.sh "$scratch/reset_skew_commit" "$changed/cfp_ahb_regs.sv" \
    > "$scratch/reset_skew_commit.log" 2>&1
status=$?
[ $status -eq 1 ] && grep -q "the core started 1 loads" "$scratch/reset_skew_commit.log"
result $? "reset-skew bench fails when a commit's request rises with its copy decision"

# South-edge pin order
results=build/flow/results/sky130hd/cfp/base
placed=$results/3_place.odb
abstract="$scratch/cfp_place.lef"
ODB=$placed LEF=$abstract openroad -no_init -no_splash -exit scripts/write_abstract.tcl \
  > "$scratch/abstract.log" 2>&1
[ $? -eq 0 ] && [ -s "$abstract" ]
result $? "write_abstract.tcl writes the abstract of $placed"

python3 scripts/check_pins.py "$abstract" > "$scratch/pins.log" 2>&1
result $? "check_pins.py accepts the south pins of the placed abstract"

sed -e 's/s_bmode_tdata\[3\]/s_bmode_tdata[swap]/g' -e 's/s_bmode_tdata\[4\]/s_bmode_tdata[3]/g' \
    -e 's/s_bmode_tdata\[swap\]/s_bmode_tdata[4]/g' "$abstract" > "$scratch/pins_swapped.lef"
python3 scripts/check_pins.py "$scratch/pins_swapped.lef" > "$scratch/pins_swapped.log" 2>&1
status=$?
[ $status -eq 1 ] &&
  grep -q "is s_bmode_tdata\[4\], expected s_bmode_tdata\[3\]" "$scratch/pins_swapped.log" &&
  grep -q "is s_bmode_tdata\[3\], expected s_bmode_tdata\[4\]" "$scratch/pins_swapped.log"
result $? "check_pins.py rejects s_bmode_tdata[3] and [4] swapped"

awk '/^  PIN m_color_tlast$/ { pin = 1 }
     pin && /^ +RECT / { print "        RECT  0 600.59 1.4 600.89 ;"; next }
     /^  END m_color_tlast$/ { pin = 0 }
     { print }' "$abstract" > "$scratch/pins_edge.lef"
python3 scripts/check_pins.py "$scratch/pins_edge.lef" > "$scratch/pins_edge.log" 2>&1
status=$?
[ $status -eq 1 ] && grep -q "m_color_tlast is on the west edge" "$scratch/pins_edge.log"
result $? "check_pins.py rejects m_color_tlast moved to the west edge"

grep -v "^  SIZE " "$abstract" > "$scratch/pins_nosize.lef"
python3 scripts/check_pins.py "$scratch/pins_nosize.lef" > "$scratch/pins_nosize.log" 2>&1
[ $? -eq 1 ]
result $? "check_pins.py rejects an abstract without a size"

# Floorplan check on the placed database
style=$(sed -n 's/^export FLOORPLAN_STYLE ?= *//p' flow/floorplan.mk)
target=$(sed -n 's/^export CFP_UTILIZATION *= *//p' flow/floorplan.mk)
case $style in
  strips) orientations="*u_high*=MXR90 *u_low*=R90 *u_prefetch*=MXR90 *u_writeback*=MXR90" ;;
  *)      orientations="*slot??0??.*=MXR90 *slot??1??.*=R90 *u_prefetch*=R90 *u_writeback*=MXR90" ;;
esac
floorplan_env() {
  env PLACED_ODB="$1" TARGET_UTILIZATION="$target" UTILIZATION_TOLERANCE=12 MACRO_PLACE_HALO="4 4" \
    CFP_MACRO_HALO="4 4" FLOORPLAN_STYLE="$style" MAX_ROUTING_LAYER=met4 \
    MACRO_ORIENTATION="$orientations" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}
floorplan_env "$placed" > "$scratch/floorplan.log" 2>&1
status=$?
[ $status -eq 0 ] && grep -q "meets the floorplan targets" "$scratch/floorplan.log"
result $? "check_floorplan.tcl accepts the $style floorplan of $placed"

if [ "$style" = strips ]; then
  printf '%s\n' "read_db $placed" \
    'foreach inst [[ord::get_db_block] getInsts] {' \
    '  if { [string match u_regs.* [$inst getName]] } { $inst setLocation 2000000 700000 ; break }' \
    '}' "write_db $scratch/moved.odb" > "$scratch/move_flop.tcl"
  openroad -no_init -no_splash -exit "$scratch/move_flop.tcl" > "$scratch/move_flop.log" 2>&1
  floorplan_env "$scratch/moved.odb" > "$scratch/floorplan_moved.log" 2>&1
  status=$?
  [ $status -eq 1 ] && grep -q "cells lie outside their strip (first: u_regs" "$scratch/floorplan_moved.log"
  result $? "check_floorplan.tcl rejects a register flop moved out of S0"
fi

# A prefetch SRAM turned the other way round
printf '%s\n' "read_db $placed" \
  'foreach inst [[ord::get_db_block] getInsts] {' \
  '  if { [string match u_prefetch.u_ram_high* [$inst getName]] } { $inst setPlacementStatus PLACED ; $inst setOrient R270 ; break }' \
  '}' "write_db $scratch/turned.odb" > "$scratch/turn_macro.tcl"
openroad -no_init -no_splash -exit "$scratch/turn_macro.tcl" > "$scratch/turn_macro.log" 2>&1
floorplan_env "$scratch/turned.odb" > "$scratch/floorplan_turned.log" 2>&1
status=$?
[ $status -eq 1 ] && grep -q "macro u_prefetch.u_ram_high.u_macro is oriented R270" "$scratch/floorplan_turned.log"
result $? "check_floorplan.tcl rejects a prefetch SRAM turned to R270"

# A write-back SRAM moved up by half a met3 pitch, its met4 pins between
# two tracks
printf '%s\n' "read_db $placed" \
  'foreach inst [[ord::get_db_block] getInsts] {' \
  '  if { [string match u_writeback.u_ram_low* [$inst getName]] } {' \
  '    lassign [$inst getLocation] x y ; $inst setPlacementStatus PLACED ; $inst setLocation $x [expr {$y + 340}] ; break' \
  '  }' \
  '}' "write_db $scratch/shifted.odb" > "$scratch/shift_macro.tcl"
openroad -no_init -no_splash -exit "$scratch/shift_macro.tcl" > "$scratch/shift_macro.log" 2>&1
floorplan_env "$scratch/shifted.odb" > "$scratch/floorplan_shifted.log" 2>&1
status=$?
[ $status -eq 1 ] &&
  grep -q "MISS  u_writeback.u_ram_low.u_macro/din0\[0\] (met4 at [0-9.]*, [0-9.]*): no met3 track through its centre" \
    "$scratch/floorplan_shifted.log"
result $? "check_floorplan.tcl rejects a write-back SRAM whose met4 pins lie between met3 tracks"

# A write-back SRAM moved east by 0.12 um, to run fallback-3's column: the
# first via site on its long sides' met4 pins lies 0.24 um inside the edge,
# where the via's met3 pad comes within spacing of the abstract's met3
# obstruction
printf '%s\n' "read_db $placed" \
  'foreach inst [[ord::get_db_block] getInsts] {' \
  '  if { [string match u_writeback.u_ram_high* [$inst getName]] } {' \
  '    lassign [$inst getLocation] x y ; $inst setPlacementStatus PLACED ; $inst setLocation [expr {$x + 120}] $y ; break' \
  '  }' \
  '}' "write_db $scratch/nudged.odb" > "$scratch/nudge_macro.tcl"
openroad -no_init -no_splash -exit "$scratch/nudge_macro.tcl" > "$scratch/nudge_macro.log" 2>&1
floorplan_env "$scratch/nudged.odb" > "$scratch/floorplan_nudged.log" 2>&1
status=$?
[ $status -eq 1 ] &&
  grep -q "MISS  u_writeback.u_ram_high.u_macro/[a-z0-9]*\[[0-9]*\] (met4 at [0-9.]*, [0-9.]*): via site 0.240 um inside the edge" \
    "$scratch/floorplan_nudged.log"
result $? "check_floorplan.tcl rejects a write-back SRAM whose via sites lie within spacing of its met3 obstruction"

# Stage logs: a DRT-1231 of the ECO stage is handled only where the stage
# routed that pin's net again (FLW-0961)
mkdir -p "$scratch/logs/handled" "$scratch/logs/unhandled"
{
  echo '[ERROR DRT-1231] Pin u_writeback.u_ram_low.u_macro/web0 does not have access point'
  echo '[INFO FLW-0961] eco.tcl: net12 at u_writeback.u_ram_low.u_macro/web0 loses its wires, routing again'
} > "$scratch/logs/handled/5_4_eco.log"
python3 flow/check_logs.py "$scratch/logs/handled" "$scratch/logs" eco > "$scratch/logs_handled.log" 2>&1
result $? "check_logs.py accepts a DRT-1231 of the ECO stage that was routed again"
{
  echo '[ERROR DRT-1231] Pin u_writeback.u_ram_low.u_macro/web0 does not have access point'
  echo '[INFO FLW-0961] eco.tcl: net13 at u_writeback.u_ram_low.u_macro/csb0 loses its wires, routing again'
} > "$scratch/logs/unhandled/5_4_eco.log"
python3 flow/check_logs.py "$scratch/logs/unhandled" "$scratch/logs" eco > "$scratch/logs_unhandled.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q "tool error: \[ERROR DRT-1231\] Pin u_writeback.u_ram_low.u_macro/web0" "$scratch/logs_unhandled.log"
result $? "check_logs.py rejects a DRT-1231 whose pin was not routed again"

# Utilization
openroad -no_init -no_splash -exit scripts/utilization.tcl > "$scratch/utilization.log" 2>&1
status=$?
[ $status -eq 0 ] && grep -q "^utilization_spec_pct " "$scratch/utilization.log" &&
  grep -q "^utilization_layout_pct " "$scratch/utilization.log"
result $? "utilization.tcl reports both figures and meets CFP_UTILIZATION"

CFP_UTILIZATION=50 openroad -no_init -no_splash -exit scripts/utilization.tcl \
  > "$scratch/utilization_target.log" 2>&1
[ $? -eq 1 ] && grep -q "^utilization FAIL" "$scratch/utilization_target.log"
result $? "utilization.tcl rejects a target of 50%"

grep -v "Chip area" build/flow/reports/sky130hd/cfp/base/synth_stat.txt > "$scratch/synth_stat.txt"
SYNTH_STAT="$scratch/synth_stat.txt" openroad -no_init -no_splash -exit scripts/utilization.tcl \
  > "$scratch/utilization_stat.log" 2>&1
[ $? -eq 1 ]
result $? "utilization.tcl rejects statistics without a chip area"

# Clock skew and slew
clock_odb=${CLOCK_ODB:-$results/4_cts.odb}
if [ -s "$clock_odb" ]; then
  ODB=$clock_odb CORNERS="slow fast" openroad -no_init -no_splash -exit scripts/clock_report.tcl \
    > "$scratch/clock.log" 2>&1
  status=$?
  [ $status -eq 0 ] && [ "$(grep -cE '^clock_report (slow|fast) .* PASS$' "$scratch/clock.log")" -eq 8 ]
  result $? "clock_report.tcl passes both modes and clocks of $clock_odb at the slow and fast corners"

  ODB=$clock_odb openroad -no_init -no_splash -exit scripts/clock_report.tcl \
    > "$scratch/clock_all.log" 2>&1
  pattern='^clock_report (slow|typical|fast) (func|shift) (clk|hclk) skew_ns [0-9.]+ limit [0-9.]+ slew_ns [0-9.]+ limit ([0-9.]+|none) (PASS|FAIL)$'
  [ "$(grep -cE "$pattern" "$scratch/clock_all.log")" -eq 12 ] &&
    [ "$(grep -cE '^clock_report typical .* limit 0.150 (PASS|FAIL)$' "$scratch/clock_all.log")" -eq 4 ]
  result $? "clock_report.tcl prints a line for each corner, mode and clock, with 150 ps at typical"

  ODB=$clock_odb CORNERS=fast MODES=func SKEW_LIMIT_NS=0.01 \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$scratch/clock_skew.log" 2>&1
  status=$?
  [ $status -eq 1 ] && grep -q "^clock_report fast func clk .* FAIL$" "$scratch/clock_skew.log"
  result $? "clock_report.tcl rejects a skew limit of 0.01 ns"

  sed 's/^name = "hclk"$/name = "bus_clock"/' signoff/cfp.limits.toml > "$scratch/limits_no_hclk.toml"
  ODB=$clock_odb CORNERS=fast MODES=func LIMITS="$scratch/limits_no_hclk.toml" \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$scratch/clock_periods.log" 2>&1
  status=$?
  [ $status -eq 1 ] && grep -q "gives no period for hclk in func mode" "$scratch/clock_periods.log"
  result $? "clock_report.tcl rejects limits without an hclk period"

  # A clock-path max transition of 0.5 ns in the SDC, judged at the fast
  # corner. With the upper tree mended (CFP_CTS_TREE_SLEW = 0.15, commit
  # a8eafc7) the widest clock buffer resized to clkbuf_1 below reached only
  # 0.752 ns at ff, under the 1.0 ns that this test used before, and the
  # tree itself 0.095 ns; 0.5 ns parts them with the tree mended or not.
  # With the repeaters round the macros (commit da71a1a) the widest clock
  # buffer is an hclk delay buffer (0.790 ns at ff), so the limit is set on
  # both clocks.
  { cat constraints/cfp.sdc; echo 'set_max_transition -clock_path 0.5 [get_clocks {clk hclk}]'; } \
    > "$scratch/clock_path.sdc"
  ODB=$clock_odb CORNERS=fast MODES=func SDC="$scratch/clock_path.sdc" \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$scratch/clock_path.log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q "^clock_limit fast func clk .*(SDC clock path 0.5 ns)$" "$scratch/clock_path.log" &&
    grep -q "^clock_report fast func clk .* limit 0.500 PASS$" "$scratch/clock_path.log"
  result $? "clock_report.tcl judges the SDC's clock-path max transition at the fast corner"

  # The clock buffer whose net spans the widest box, resized to clkbuf_1
  cat > "$scratch/weak_buffer.tcl" << 'END'
read_db $::env(ODB)
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set widest ""
set widest_span -1
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $widest_span} {
    set widest $inst
    set widest_span [expr {[$box dx] + [$box dy]}]
  }
}
puts "weak buffer: [$widest getName]"
$widest swapMaster $weak
write_db $::env(WEAK_ODB)
END
  ODB=$clock_odb WEAK_ODB="$scratch/weak_buffer.odb" \
    openroad -no_init -no_splash -exit "$scratch/weak_buffer.tcl" > "$scratch/weak_buffer.log" 2>&1
  ODB="$scratch/weak_buffer.odb" CORNERS=fast MODES=func SDC="$scratch/clock_path.sdc" \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$scratch/clock_weak.log" 2>&1
  status=$?
  [ $status -eq 1 ] && [ -s "$scratch/weak_buffer.odb" ] &&
    grep -qE "^clock_report fast func (clk|hclk) .* limit 0.500 FAIL$" "$scratch/clock_weak.log"
  result $? "clock_report.tcl rejects the widest clock buffer resized to clkbuf_1 against the clock-path limit"
else
  result 1 "clock report not run: $clock_odb is missing"
fi

ODB="$scratch/missing.odb" openroad -no_init -no_splash -exit scripts/clock_report.tcl \
  > "$scratch/clock_missing.log" 2>&1
[ $? -eq 1 ]
result $? "clock_report.tcl rejects a missing database"

# SRAM input slew. It needs a routed database, so only its refusals are
# tested here.
sram_slew() {
  local log=$1
  shift
  env "$@" openroad -no_init -no_splash -exit scripts/sram_slew.tcl > "$scratch/sram_$log.log" 2>&1
}

sram_slew missing ODB="$scratch/missing.odb"
[ $? -eq 1 ] && grep -q "^sram_slew: no database" "$scratch/sram_missing.log"
result $? "sram_slew.tcl rejects a missing database"

if [ -s "$placed" ]; then
  sram_slew no_spef ODB="$placed" SPEF="$scratch/missing.spef"
  [ $? -eq 1 ] && grep -q "^sram_slew: no parasitics" "$scratch/sram_no_spef.log"
  result $? "sram_slew.tcl rejects a missing SPEF"

  sram_slew placed ODB="$placed"
  [ $? -eq 1 ] && grep -q "^sram_slew: 472 of 472 SRAM input pins lie on nets without routed wires" \
    "$scratch/sram_placed.log"
  result $? "sram_slew.tcl rejects the placed database, whose nets have no wires"

  printf '%s\n' "read_db $placed" \
    'foreach inst [[ord::get_db_block] getInsts] {' \
    '  if { [string match u_writeback.u_ram_low.u_macro [$inst getName]] } { $inst rename u_writeback.u_ram_low.u_sram ; break }' \
    '}' "write_db $scratch/renamed.odb" > "$scratch/rename_macro.tcl"
  openroad -no_init -no_splash -exit "$scratch/rename_macro.tcl" > "$scratch/rename_macro.log" 2>&1
  sram_slew renamed ODB="$scratch/renamed.odb"
  [ $? -eq 1 ] && grep -q "^sram_slew: found 7 of 8 SRAM macros" "$scratch/sram_renamed.log"
  result $? "sram_slew.tcl rejects a database with one SRAM macro that it cannot find"
else
  result 1 "SRAM slew check not run: $placed is missing"
fi

# Hand-off abstract against the pin file and the database
python3 tests/views/gen_views.py "$scratch/views" > "$scratch/gen_views.log" 2>&1
result $? "gen_views.py writes the small views"

views="$scratch/views/abstract"
view_pins() {
  python3 scripts/check_pins.py "$views/$1.lef" floorplan/pins.tcl --handoff \
    --database "$views/database_pins.txt" > "$scratch/views_$1.log" 2>&1
}

view_pins cfp_top
result $? "check_pins.py accepts the generated abstract with its database"

view_pins pin_moved
[ $? -eq 1 ] && grep -q "pin s_corr_tdata\[10\] lacks the database's met2" "$scratch/views_pin_moved.log"
result $? "check_pins.py rejects s_corr_tdata[10] moved 0.3 um from its database position"

view_pins pin_layer
[ $? -eq 1 ] && grep -q "pin hrdata\[0\] is on met2, the pin file gives met3" "$scratch/views_pin_layer.log"
result $? "check_pins.py rejects hrdata[0] on met2"

view_pins west_swapped
[ $? -eq 1 ] && grep -q "west pin 19 from the south is haddr\[1\], expected haddr\[0\]" "$scratch/views_west_swapped.log"
result $? "check_pins.py rejects haddr[0] and [1] swapped on the west edge"

view_pins obstruction_short
[ $? -eq 1 ] && grep -q "met4 obstruction leaves .* 1.710 um short of the north edge" "$scratch/views_obstruction_short.log"
result $? "check_pins.py rejects an obstruction 1.71 um short of the north edge"

view_pins obstruction_met3
[ $? -eq 1 ] && grep -q "no obstruction on met3" "$scratch/views_obstruction_met3.log"
result $? "check_pins.py rejects an abstract without a met3 obstruction"

view_pins supply_met4
[ $? -eq 1 ] && grep -q "supply pin VPWR has shapes on met4, not only met5" "$scratch/views_supply_met4.log"
result $? "check_pins.py rejects VPWR pins on met4"

view_pins supply_ground
[ $? -eq 1 ] && grep -q "no GROUND pin" "$scratch/views_supply_ground.log"
result $? "check_pins.py rejects an abstract without VGND"

view_pins outline
[ $? -eq 1 ] && grep -q "differs from the database's die" "$scratch/views_outline.log"
result $? "check_pins.py rejects an outline one row taller than the die"

python3 scripts/check_pins.py "$views/cfp_top.lef" floorplan/pins.tcl --database "$scratch/missing_pins.txt" \
  > "$scratch/views_no_database.log" 2>&1
[ $? -eq 1 ]
result $? "check_pins.py rejects a missing database dump"

if [ -s "$placed" ]; then
  ODB=$placed PINS="$scratch/place_pins.txt" openroad -no_init -no_splash -exit scripts/database_pins.tcl \
    > "$scratch/database_pins.log" 2>&1 &&
    python3 scripts/check_pins.py "$abstract" floorplan/pins.tcl --database "$scratch/place_pins.txt" \
      > "$scratch/views_placed.log" 2>&1
  result $? "database_pins.tcl and check_pins.py agree on the placed abstract and its database"
else
  result 1 "database check of the placed abstract not run: $placed is missing"
fi

# Timing models against the port budgets
libs="$scratch/views/liberty"
view_liberty() {
  local log=$1
  shift
  python3 scripts/check_liberty.py --untimed 'scan_out*' "$@" > "$scratch/liberty_$log.log" 2>&1
}

view_liberty good "$libs/cfp_top_slow.lib=ss_100C_1v60" "$libs/cfp_top_fast.lib=ff_n40C_1v95"
status=$?
[ $status -eq 0 ] && [ "$(grep -c ' 0 misses PASS$' "$scratch/liberty_good.log")" -eq 2 ]
result $? "check_liberty.py accepts both generated models"

view_liberty setup_over "$libs/setup_over.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "s_corr_tvalid: setup 7.200 ns, limit 7.100 ns (12.5 - 5 - 0.4 on clk)" \
  "$scratch/liberty_setup_over.log"
result $? "check_liberty.py rejects a setup of 7.2 ns on s_corr_tvalid"

view_liberty output_over "$libs/output_over.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "hrdata\[5\]: clock-to-output 10.500 ns, limit 10.400 ns" "$scratch/liberty_output_over.log"
result $? "check_liberty.py rejects 10.5 ns from hclk to hrdata[5] at the SDC's load"

view_liberty arc_missing "$libs/arc_missing.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "input hwrite has no setup arc to hclk" "$scratch/liberty_arc_missing.log"
result $? "check_liberty.py rejects hwrite without a setup arc"

view_liberty insertion "$libs/insertion.lib=ss_100C_1v60"
[ $? -eq 0 ] && grep -q "insertion clk earliest 5.200 ns latest 5.700 ns" "$scratch/liberty_insertion.log" &&
  grep -q " 0 misses PASS$" "$scratch/liberty_insertion.log"
result $? "check_liberty.py refers clk's arcs to the model's insertion delay of 5.2 to 5.7 ns"

view_liberty insertion_output_over "$libs/insertion_output_over.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "m_color_tdata\[3\]: clock-to-output 7.200 ns, limit 7.100 ns" \
  "$scratch/liberty_insertion_output_over.log"
result $? "check_liberty.py rejects m_color_tdata[3] 0.1 ns over its budget after the earliest insertion"

view_liberty insertion_setup_over "$libs/insertion_setup_over.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "s_corr_tvalid: setup 7.200 ns, limit 7.100 ns" "$scratch/liberty_insertion_setup_over.log"
result $? "check_liberty.py rejects s_corr_tvalid 0.1 ns over its budget after the latest insertion"

view_liberty corner "$libs/cfp_top_fast.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "library is at -40 C and 1.95 V, not ss_100C_1v60" "$scratch/liberty_corner.log"
result $? "check_liberty.py rejects the fast model given as the slow corner"

sed 's/set stream_ns 5.0/set stream_ns 5.5/' constraints/cfp.sdc > "$scratch/stream_budget.sdc"
view_liberty budget --sdc "$scratch/stream_budget.sdc" "$libs/cfp_top_slow.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "m_color_tready: setup 6.850 ns, limit 6.600 ns (12.5 - 5.5 - 0.4 on clk)" "$scratch/liberty_budget.log"
result $? "check_liberty.py takes a 5.5 ns stream budget from the SDC"

{ cat constraints/cfp.sdc; echo "set_input_transition 0.1 [all_inputs]"; } > "$scratch/unknown_command.sdc"
view_liberty unknown --sdc "$scratch/unknown_command.sdc" "$libs/cfp_top_slow.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "invalid command name \"set_input_transition\"" "$scratch/liberty_unknown.log"
result $? "check_liberty.py rejects an SDC command that its reader does not know"

head -c 20000 "$libs/cfp_top_slow.lib" > "$scratch/truncated.lib"
view_liberty truncated "$scratch/truncated.lib=ss_100C_1v60"
[ $? -eq 1 ] && grep -q "not closed\|unexpected end" "$scratch/liberty_truncated.log"
result $? "check_liberty.py rejects a truncated model"

view_liberty missing "$scratch/missing.lib=ss_100C_1v60"
[ $? -eq 1 ]
result $? "check_liberty.py rejects a missing model"

# Pixel latency
bench=${BENCH_LOGS:-build/signoff-ci/bench}
workload="$bench/run.test=workload.log"
if [ -s "$workload" ]; then
  python3 scripts/check_latency.py "$bench" > "$scratch/latency.log" 2>&1
  result $? "check_latency.py accepts the bench logs in $bench"

  sed 's/latency 21 to 21 cycles/latency 21 to 22 cycles/' "$workload" > "$scratch/latency_late.log"
  python3 scripts/check_latency.py "$scratch/latency_late.log" > "$scratch/latency_late.out" 2>&1
  [ $? -eq 1 ] && grep -q "latency_max 22 .* FAIL$" "$scratch/latency_late.out"
  result $? "check_latency.py rejects a workload pixel at 22 cycles"

  sed 's/beat \([0-9]*\) to [0-9]* cycles/beat \1 to 23 cycles/' "$bench/run.test=gaps.log" \
    > "$scratch/latency_gaps.log"
  python3 scripts/check_latency.py "$workload" "$scratch/latency_gaps.log" > "$scratch/latency_gaps.out" 2>&1
  [ $? -eq 1 ] && grep -q "^check_latency gaps .* latency_max 23 .* FAIL$" "$scratch/latency_gaps.out"
  result $? "check_latency.py rejects 23 cycles after a completing beat"

  grep -v "latency" "$workload" > "$scratch/latency_none.log"
  python3 scripts/check_latency.py "$scratch/latency_none.log" > "$scratch/latency_none.out" 2>&1
  [ $? -eq 1 ]
  result $? "check_latency.py rejects a workload log without its latency figure"
else
  result 1 "latency check not run: $workload is missing"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
