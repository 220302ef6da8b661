#!/usr/bin/env bash
# ===========================================================================
# own_checks.sh: the project's checks on the final layout
# ===========================================================================
# Usage: scripts/own_checks.sh FLOW_WORK SIGNOFF_OUT
set -u
cd "$(dirname "$0")/.."

flow_work=${1:-build/flow}
signoff_out=${2:-build/signoff}
results=$flow_work/results/sky130hd/cfp/base
reports=$flow_work/reports/sky130hd/cfp/base
scratch=$flow_work/own_checks
rm -rf "$scratch"
mkdir -p "$scratch"
summary=$scratch/summary.txt
: > "$summary"
failed=0

check() {
  local name=$1
  shift
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "PASS  $name" | tee -a "$summary"
  else
    echo "FAIL  $name (see $scratch/$name.log)" | tee -a "$summary"
    failed=$((failed + 1))
  fi
}

# Approved cells in every netlist
check cells make --no-print-directory check-cells FLOW_WORK="$(realpath "$flow_work")"

# Scan shift through every chain of the final database
check scan env SCAN_SCRATCH="$scratch/scan" \
  tests/scan/run.sh "$results/6_final.odb" "$reports/3_scan_chains.rpt"

# Four-state reset of the final netlist
check four_state bash -c "ODB=$results/6_final.odb NETLIST=$scratch/6_final.v \
  openroad -no_init -no_splash -exit flow/write_netlist.tcl && \
  tests/four_state/run.sh $scratch/6_final.v $scratch/four_state"

# Both utilization figures, against the specification's 45% rather than
# the outline that the flow was built on
check utilization env FLOW_WORK="$flow_work" ODB="$results/6_final.odb" CFP_UTILIZATION=45 \
  openroad -no_init -no_splash -exit scripts/utilization.tcl

# Clock skew and clock-pin slew per corner and mode
check clocks env FLOW_WORK="$flow_work" ODB="$results/6_final.odb" \
  openroad -no_init -no_splash -exit scripts/clock_report.tcl

# Slew at every SRAM input pin at ss in both modes
check sram_slew env FLOW_WORK="$flow_work" ODB="$results/6_final.odb" \
  openroad -no_init -no_splash -exit scripts/sram_slew.tcl

# South pins of the routed abstract against the pin file
check pins bash -c "ODB=$results/6_final.odb LEF=$scratch/cfp_top.lef \
  openroad -no_init -no_splash -exit scripts/write_abstract.tcl && \
  python3 scripts/check_pins.py $scratch/cfp_top.lef floorplan/pins.tcl"

# Hand-off views against the database, the pin file and the port budgets
check views make --no-print-directory check-views FLOW_WORK="$(realpath "$flow_work")" \
  VIEWS_CHECK="$(realpath "$scratch")/views"

# Latency of every pixel in the sign-off bench runs
check latency python3 scripts/check_latency.py "$signoff_out/bench"

echo "own_checks: $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
