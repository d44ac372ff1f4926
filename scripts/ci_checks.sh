#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one step, keeping its log
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s, the end of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Check the model, the lock, the design, the bench and the mutants
step model make model
step function make function
step bench_l8 make bench-l8

# Run the flow through global placement
# A failed stage leaves the later ones to fail on its missing database.
step synth make synth
step floorplan make floorplan
step scan make scan
step pdn make pdn
step global_place make global-place

# Check the placed design
placed=build/flow/5_1_global_place.odb
step check_flow make check-flow PLACED=$placed
step early make early PLACED=$placed
step check_floorplan make check-floorplan PLACED=$placed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
