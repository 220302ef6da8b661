#!/usr/bin/env bash
# ===========================================================================
# run.sh: reset-skew bench on the RTL
# ===========================================================================
# Usage: run.sh [WORK_DIR [FILE ...]]
# A FILE replaces the RTL file of the same name, for the tests of this script.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "reset_skew: $1" >&2
  echo "reset_skew: 0 passed, 1 failed"
  exit 1
}

work=${1:-build/reset_skew}
shift $(( $# > 0 ? 1 : 0 ))
command -v verilator > /dev/null || fail "verilator not on PATH"
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
[ -s "$sram" ] || fail "model $sram not found"

# Sources of design.json, with the replacements
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read design.json"
for replacement in "$@"; do
  [ -s "$replacement" ] || fail "replacement $replacement not found"
  name=$(basename "$replacement")
  echo " $files " | grep -q "/$name " || fail "no RTL file $name to replace"
  files=$(echo "$files" | sed "s#[^ ]*/$name\b#$(realpath "$replacement")#")
done

rm -rf "$work"
mkdir -p "$work"
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cfp_reset_skew_tb \
  --Mdir "$work/obj" -o sim $files tests/reset_skew/sdlclkp_model.v "$sram" \
  tb/cfp_reset_skew_tb.sv > "$work/build.log" 2>&1 ||
  fail "the bench does not build, see $work/build.log"

timeout 300 "$work/obj/sim" +period_ns=12.5 > "$work/sim.log" 2>&1
status=$?
grep "BENCH" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"
last=$(grep -E "^BENCH (PASS|FAIL)" "$work/sim.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "no BENCH PASS, see $work/sim.log"
grep -q "^BENCH FAIL" "$work/sim.log" && fail "a BENCH FAIL line, see $work/sim.log"
echo "reset_skew: 1 passed, 0 failed"
