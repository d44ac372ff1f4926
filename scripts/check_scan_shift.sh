#!/usr/bin/env bash
# Scan shift simulation

set -u
usage="usage: scripts/check_scan_shift.sh [NETLIST.v | DATABASE.odb]   (default \$BUILD_DIR/6_final.v)"
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-build/flow}
input=${1:-$build/6_final.v}
work=${CHECK_WORK:-$build/checks}/scan_shift
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() {
  echo "FAIL check_scan_shift: $*"
  exit 1
}
[ $# -le 1 ] && [ "${1:-}" != "-h" ] || { echo "$usage"; exit 2; }
[ -f "$input" ] || fail "no netlist or database at $input"
rm -rf "$work"
mkdir -p "$work"
echo "check_scan_shift: $input, work in $work"

# Write the netlist of a database
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$work/netlist.v
  cat > "$work/write_netlist.tcl" <<EOF
read_db $input
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, see $work/write_netlist.log"
  echo "check_scan_shift: wrote $netlist"
fi

# Trace the chains
"$root/scripts/check_scan_chains.py" "$netlist" "$work/chains.svh" || fail "the chains do not trace from scan_in to scan_out"

# Build the cell models from Liberty
# Yosys leaves out the clock gate, whose model is written here, and the
# physical cells, which get empty modules.
libraries=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+="read_liberty -ignore_miss_func $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | head -n 1); "
  done
done
yosys -q -p "$libraries write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || fail "yosys could not read the Liberty files, see $work/cells.log"
: > "$work/extra_cells.v"
missing=""
for cell in $(awk '/^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ { print $1 }' "$netlist" | sort -u); do
  grep -q "^module $cell(" "$work/cells.v" && continue
  case $cell in
    fakeram_256x128) ;;
    ICG*)
      cat >> "$work/extra_cells.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
      ;;
    TAPCELL* | FILLER* | DECAP*) printf 'module %s ();\nendmodule\n' "$cell" >> "$work/extra_cells.v" ;;
    *) missing+=" $cell" ;;
  esac
done
[ -z "$missing" ] || fail "no model for$missing"

# Copy the SRAM model
# The copy leaves out the model's specify block, which a zero-delay run does
# not use and whose edge path Icarus cannot parse.
sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"

# Write the bench
# Both clocks come from one tester clock. The bench drives scan_in and samples
# scan_out in the low phase, when the lockup latches are open.
cat > "$work/scan_shift_bench.sv" <<'EOF'
`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAINS = 12;
  localparam int DEPTH = 8192;

  logic tester_clock = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  int length [CHAINS];
  int invert [CHAINS];
  logic stream [CHAINS][DEPTH];

  tile_decoder dut (
    .clk       (tester_clock),
    .reg_clk   (tester_clock),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bs_tdata  (128'd0),
    .bs_tvalid (1'b0),
    .bs_tlast  (1'b0),
    .bs_tready (),
    .px_tdata  (),
    .px_tvalid (),
    .px_tlast  (),
    .px_tuser  (),
    .px_tready (1'b0),
    .csr_req   (1'b0),
    .csr_we    (1'b0),
    .csr_addr  (6'd0),
    .csr_wdata (32'd0),
    .csr_ack   (),
    .csr_rdata (),
    .irq       ()
  );

  always #5 tester_clock = ~tester_clock;

  initial begin
    int longest;
    int pattern;
    int cycles;
    int failed;
    int errors [CHAINS];
    logic [15:0] lfsr;
    logic expected;

    `include "chains.svh"

    // Size the pattern
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
    end
    pattern = 2 * (longest + 1) + 64;
    cycles = pattern + longest + 1;
    $display("shift: longest chain %0d flops, %0d pattern bits, %0d cycles", longest, pattern, cycles);

    // Walking one, alternating bits, then pseudo-random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain);
      for (int t = 0; t < DEPTH; t++) begin
        if (t <= longest) begin
          stream[chain][t] = (t == chain);
        end else if (t <= 2 * longest + 1) begin
          stream[chain][t] = 1'((t + chain) % 2);
        end else if (t < pattern) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][t] = lfsr[0];
        end else begin
          stream[chain][t] = 1'b0;
        end
      end
    end

    // Shift and compare
    #2.5;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain] && t - length[chain] < pattern) begin
          expected = stream[chain][t - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("shift: chain %0d cycle %0d scan_out %b, expected %b", chain, t, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream[chain][t];
      end
      if (t % 500 == 0) $display("shift: cycle %0d of %0d", t, cycles);
      #10;
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d, %0d flops, %0s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] != 0 ? "inverted" : "true", errors[chain], pattern);
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL in %0d chains", failed);
    $finish;
  end

endmodule
EOF

# Build and run
echo "check_scan_shift: building with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_bench \
  -Mdir "$work/obj" -o scan_shift -j 8 -I"$work" \
  "$work/scan_shift_bench.sv" "$work/cells.v" "$work/extra_cells.v" "$work/fakeram_256x128.v" "$netlist" \
  > "$work/build.log" 2>&1 || fail "Verilator could not build the bench, see $work/build.log"
echo "check_scan_shift: simulating"
"$work/obj/scan_shift" 2>&1 | grep -v "in fakeram_256x128" | tee "$work/simulation.log"

# Judge
if grep -q "^SHIFT PASS" "$work/simulation.log"; then
  echo "PASS check_scan_shift: all 12 chains shift $(sed -n 's/.* \([0-9]*\) pattern bits.*/\1/p' "$work/simulation.log") pattern bits exactly"
  exit 0
fi
fail "$(grep -E '^SHIFT FAIL' "$work/simulation.log" || echo 'the simulation did not finish')"
