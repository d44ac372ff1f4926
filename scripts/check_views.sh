#!/usr/bin/env bash
# Hand-off views read back

set -u
usage="usage: BUILD_DIR=build/flow [VIEWS_DIR=\$BUILD_DIR/views] scripts/check_views.sh"
[ $# -eq 0 ] || { echo "$usage"; exit 2; }
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/flow}
views=${VIEWS_DIR:-$build/views}
work=$build/checks/views
threads=${CHECK_THREADS:-4}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
rm -f "$work"/figures_*.txt "$work"/derated_*.txt
status=0
echo "check_views: views in $views, database $build/6_final.odb"

# Take the flat figures at each corner
for corner in SS FF; do
  echo "check_views: flat timing at $corner without the derates"
  start=$SECONDS
  if ! BUILD_DIR=$build VIEWS_DIR=$views VIEW_CORNER=$corner FIGURES=$work/figures_$corner.txt \
       openroad -no_init -threads "$threads" -exit scripts/view_figures.tcl > "$work/figures_$corner.log" 2>&1; then
    grep -E '^FAIL' "$work/figures_$corner.log" || echo "FAIL check_views: flat timing at $corner stopped, see $work/figures_$corner.log"
    status=1
  fi
  grep -E '^view_figures: (SS|FF) ' "$work/figures_$corner.log"
  echo "check_views: flat timing with the derates at $corner"
  if ! BUILD_DIR=$build VIEWS_DIR=$views FIGURES_DIR=$work FLAT_CORNER=$corner \
       openroad -no_init -threads "$threads" -exit scripts/check_views.tcl > "$work/derated_$corner.log" 2>&1; then
    grep -E '^FAIL' "$work/derated_$corner.log" || echo "FAIL check_views: flat timing with the derates at $corner stopped, see $work/derated_$corner.log"
    status=1
  fi
  grep -E '^check_views: (SS|FF) ' "$work/derated_$corner.log"
  echo "check_views: flat timing at $corner took $((SECONDS - start)) s"
done

# Read the GDS in KLayout
die=$(awk '$1 == "die" { print $2, $3, $4, $5 }' "$work/figures_SS.txt" 2> /dev/null)
if [ -z "$die" ]; then
  echo "FAIL check_views gds: no die from the final database"
  status=1
elif [ ! -f "$views/tile_decoder.gds" ]; then
  echo "FAIL check_views gds: no file $views/tile_decoder.gds"
  status=1
else
  # shellcheck disable=SC2086
  "$python" scripts/check_views_gds.py "$views/tile_decoder.gds" tile_decoder $die || status=1
fi

# Read the LEF, Liberty and netlist in OpenROAD
echo "check_views: reading the LEF, Liberty and netlist views"
BUILD_DIR=$build VIEWS_DIR=$views FIGURES_DIR=$work \
  openroad -no_init -threads "$threads" -exit scripts/check_views.tcl > "$work/check_views.log" 2>&1 || status=1
grep -E '^(check_views|PASS|FAIL|  )' "$work/check_views.log"
grep -qE '^(PASS|FAIL)' "$work/check_views.log" || { echo "FAIL check_views: no verdict, see $work/check_views.log"; status=1; }
grep -qE '^FAIL' "$work/check_views.log" && status=1

exit $status
