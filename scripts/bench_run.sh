#!/usr/bin/env bash
# Bench run at a chosen lane count

set -u
usage="usage: scripts/bench_run.sh SOURCE LANES PLUSARGS...   (SOURCE holds rtl/ and tb/)"
[ $# -ge 3 ] || { echo "$usage"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)

# Keep paths valid from the project root
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
source=$(absolute "$1")
lanes=$2
shift 2
work=$(absolute "${BENCH_WORK:-$source/bench_l$lanes}")
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() {
  echo "FAIL bench_run: $*"
  exit 1
}
[ -f "$source/tb/tile_decoder_tb.sv" ] || fail "no bench under $source/tb"
command -v verilator > /dev/null || fail "verilator is not on PATH"
rm -rf "$work"
mkdir -p "$work"
echo "bench_run: $source at $lanes lanes, $*, work in $work"

# Copy the SRAM model
# The kit's model ORs each write into the old word, so the copy writes the
# word as given, as the sign-off bench does.
sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
grep -q "<= (wd_in);" "$work/fakeram_256x128.v" || fail "the SRAM model has no write to correct"

# Model the kit cells of the wrappers
# Yosys takes the reset flop from Liberty but leaves out the clock gate, whose
# latch is written here.
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib* | head -n 1)
yosys -q -p "read_liberty -ignore_miss_func $liberty; select DFFASRHQNx1_ASAP7_75t_L; write_verilog -noattr -selected $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "yosys could not model the reset flop, see $work/cells.log"
cat >> "$work/cells.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build the bench with the sign-off bench's options
echo "bench_run: building with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -DTD_LANES="$lanes" --Mdir "$work/obj" --top-module tile_decoder_tb -o bench \
  "$work/fakeram_256x128.v" "$work/cells.v" $(ls "$source"/rtl/*.sv | sort) "$source/tb/tile_decoder_tb.sv" \
  > "$work/build.log" 2>&1 || fail "the bench did not build, see $work/build.log"

# Run from the project root at the core period
period_ns=0.943
echo "bench_run: running"
cd "$root"
start=$SECONDS
"$work/obj/bench" +verilator+seed+1 "$@" +period_ns=$period_ns 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "bench_run: $((SECONDS - start)) s, log in $work/run.log"
[ "$status" -eq 0 ] || fail "the bench exited with $status"
! grep -q "BENCH FAIL" "$work/run.log" || fail "the run printed BENCH FAIL"
[ "$(grep -v '^- \|^$' "$work/run.log" | tail -n 1)" = "BENCH PASS" ] || fail "the run did not end in BENCH PASS"
