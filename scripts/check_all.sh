#!/usr/bin/env bash
# Project checks on one build

set -u
usage="usage: scripts/check_all.sh [BUILD_FOLDER]   (default \$BUILD_DIR or build/flow)"
[ $# -le 1 ] && [ "${1:-}" != "-h" ] || { echo "$usage"; exit 2; }
cd "$(dirname "$0")/.."
build=${1:-${BUILD_DIR:-build/flow}}
logs=$build/checks/logs
mkdir -p "$logs"
passed=0
failed=0

# Pick the latest database and netlist
database=""
for stage in 6_final 7_route 6_cts 5_place; do
  if [ -f "$build/$stage.odb" ]; then
    database=$build/$stage.odb
    break
  fi
done
netlist=$build/6_final.v
[ -f "$netlist" ] || netlist=$database
echo "check_all: database ${database:-none}, netlist ${netlist:-none}"

# Run one check, keeping its log
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "check_all: running $name"
  if [ -z "$database" ]; then
    echo "FAIL $name: no database in $build" | tee "$logs/$name.log"
    failed=$((failed + 1))
    return
  fi
  if BUILD_DIR=$build DATABASE=$database PLACED_DB=$database "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL)' "$logs/$name.log" || echo "FAIL $name: no verdict, see $logs/$name.log"
  echo "check_all: $name took $((SECONDS - start)) s, log in $logs/$name.log"
}

# Use sign-off's parasitics for the clock tree when they were made from this
# database, else the check estimates them from the placement.
signoff_out=${SIGNOFF_OUT:-build/signoff_final}
parasitics=$signoff_out/parasitics
if [ -n "$database" ] && [ -f "$parasitics/SS.spef" ] && [ -f "$parasitics/FF.spef" ] \
   && [ "$parasitics/SS.spef" -nt "$database" ] && [ "$parasitics/FF.spef" -nt "$database" ]; then
  export SPEF_SLOW=$parasitics/SS.spef SPEF_FAST=$parasitics/FF.spef
  echo "check_all: clock tree on sign-off's parasitics in $parasitics"
else
  echo "check_all: clock tree on placement estimates (no sign-off parasitics newer than the database)"
fi

check check_scan_shift scripts/check_scan_shift.sh "$netlist"
check check_x_state scripts/check_x_state.sh "$netlist"
check check_slvt_share openroad -no_init -exit scripts/check_slvt_share.tcl
check check_clock_tree openroad -no_init -exit scripts/check_clock_tree.tcl
check check_south_pins openroad -no_init -exit scripts/check_south_pins.tcl
check check_floorplan openroad -no_init -exit scripts/check_floorplan.tcl
check check_shift_crossings openroad -no_init -exit scripts/check_shift_crossings.tcl
check check_views scripts/check_views.sh
check check_spare_cells openroad -no_init -exit scripts/check_spare_cells.tcl
check check_macro_clocks python3 scripts/check_macro_clocks.py "$signoff_out"
check count_hold_buffers python3 scripts/count_hold_buffers.py "$build/6_final.v"

echo "check_all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
