#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
begin=$SECONDS
steps="model function bench_l8 synth floorplan scan pdn spares global_place check_flow early check_floorplan"

# Share the 15 cores
# The flow's stages take 8. signoff starts a 4-core bench build as soon as one
# of its cores is free, so -j 4 can reach 7 and is the most that fits beside
# the flow. The three checks run after both lanes and share all 15.
bench_jobs=4
early_jobs=8
check_flow_threads=4
check_floorplan_threads=3

# Run one step, keeping its log and result
# A step's lines are printed in one write, so that a step running beside it
# cannot cut into its failure tail.
step() {
  local name=$1
  shift
  echo "ci: $name started"
  local start=$SECONDS
  local report
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo passed > "build/ci/$name.result"
    report="ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "build/ci/$name.result"
    report="ci: $name FAILED in $((SECONDS - start)) s, the end of build/ci/$name.log:
$(tail -n 25 "build/ci/$name.log")"
  fi
  echo "$report"
}

# Check the model, the lock, the design, the bench, the mutants and coverage,
# then the derivative's bench
(
  step model make model
  step function make function SIGNOFF_JOBS=$bench_jobs
  step bench_l8 make bench-l8 SIGNOFF_JOBS=$bench_jobs
) &
bench_lane=$!

# Run the flow through global placement
# A failed stage leaves the later ones to fail on its missing database.
step synth make synth
step floorplan make floorplan
step scan make scan
step pdn make pdn
step spares make spares
step global_place make global-place
wait $bench_lane

# Check the placed design
# Each make takes the placed database as it stands (-o), so that the three
# never rewrite the stage stamps at once, and a missing database fails them.
placed=build/flow/5_1_global_place.odb
step check_flow make -o $placed check-flow PLACED=$placed CHECK_THREADS=$check_flow_threads &
step early make -o $placed early PLACED=$placed SIGNOFF_JOBS=$early_jobs &
step check_floorplan make -o $placed check-floorplan PLACED=$placed CHECK_THREADS=$check_floorplan_threads &
wait

# Count the results
passed=0
failed=0
for name in $steps; do
  case "$(cat "build/ci/$name.result" 2> /dev/null)" in
    passed)
      passed=$((passed + 1))
      ;;
    failed)
      failed=$((failed + 1))
      ;;
    *)
      failed=$((failed + 1))
      echo "ci: $name FAILED, it left no result"
      ;;
  esac
done
echo "$passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
