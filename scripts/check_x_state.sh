#!/usr/bin/env bash
# Four-state reset simulation

set -u
usage="usage: scripts/check_x_state.sh [NETLIST.v | DATABASE.odb]   (default \$BUILD_DIR/6_final.v)"
build=${BUILD_DIR:-build/flow}
input=${1:-$build/6_final.v}
work=${CHECK_WORK:-$build/checks}/x_state
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() {
  echo "FAIL check_x_state: $*"
  exit 1
}
[ $# -le 1 ] && [ "${1:-}" != "-h" ] || { echo "$usage"; exit 2; }
[ -f "$input" ] || fail "no netlist or database at $input"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
rm -rf "$work"
mkdir -p "$work"
echo "check_x_state: $input, work in $work"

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
  echo "check_x_state: wrote $netlist"
fi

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
# Icarus cannot parse the edge path in the model's specify block, so the copy
# leaves the block out.
sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"

# Write the bench
# Every flop and memory word starts unknown. Both resets are asserted before
# the first edge, so the third edge of each clock resets its domain and the
# outputs are sampled from the fourth edge on.
cat > "$work/x_state_bench.sv" <<'EOF'
`timescale 1ns/1ps

module x_state_bench;

  localparam int RESET_NS = 60;
  localparam logic [31:0] ID_VALUE = 32'h5444_0100;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic [5:0] csr_addr = '0;
  wire bs_tready;
  wire [127:0] px_tdata;
  wire px_tvalid;
  wire px_tlast;
  wire [1:0] px_tuser;
  wire irq;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [11:0] scan_out;

  int core_edges = 0;
  int register_edges = 0;
  int core_unknown = 0;
  int register_unknown = 0;
  int pixel_unknown = 0;
  int scan_unknown = 0;
  int reads_done = 0;
  int reads_wrong = 0;

  tile_decoder dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out),
    .bs_tdata  (128'd0),
    .bs_tvalid (1'b0),
    .bs_tlast  (1'b0),
    .bs_tready (bs_tready),
    .px_tdata  (px_tdata),
    .px_tvalid (px_tvalid),
    .px_tlast  (px_tlast),
    .px_tuser  (px_tuser),
    .px_tready (1'b1),
    .csr_req   (csr_req),
    .csr_we    (1'b0),
    .csr_addr  (csr_addr),
    .csr_wdata (32'd0),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .irq       (irq)
  );

  // Clocks, the register clock offset
  always #0.4715 clk = ~clk;
  initial begin
    #1.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // Sample the core outputs
  // Icarus misjudges $isunknown on a concatenation, so a reduction is compared.
  always @(posedge clk) begin
    core_edges++;
    if (core_edges >= 4) begin
      if (^{bs_tready, px_tvalid, px_tlast, px_tuser, irq} === 1'bx) begin
        if (core_unknown < 5) begin
          $display("x_state: %t core edge %0d bs_tready %b px_tvalid %b px_tlast %b px_tuser %b irq %b",
                   $realtime, core_edges, bs_tready, px_tvalid, px_tlast, px_tuser, irq);
        end
        core_unknown++;
      end
      if (^px_tdata === 1'bx) pixel_unknown++;
      if (^scan_out === 1'bx) scan_unknown++;
    end
  end

  // Sample the register port
  always @(posedge reg_clk) begin
    register_edges++;
    if (register_edges >= 4 && ^{csr_ack, csr_rdata} === 1'bx) begin
      if (register_unknown < 5) begin
        $display("x_state: %t register edge %0d csr_ack %b csr_rdata %h", $realtime, register_edges, csr_ack, csr_rdata);
      end
      register_unknown++;
    end
  end

  // Read a register after reset
  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    csr_addr = address;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 30);
    value = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;
    if (waited < 30) reads_done++;
  endtask

  initial begin
    logic [31:0] value;

    $timeformat(-9, 3, " ns", 0);
    $display("x_state: both resets low for %0d ns with the clocks running", RESET_NS);
    #(RESET_NS + 0.2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("x_state: resets released at %t, core edge %0d, register edge %0d", $realtime, core_edges, register_edges);

    // Read ID and STATUS once both domains are out of reset
    #100;
    read_register(6'h00, value);
    $display("x_state: ID reads %h", value);
    if (value[31:8] !== ID_VALUE[31:8]) reads_wrong++;
    read_register(6'h02, value);
    $display("x_state: STATUS reads %h", value);
    if (^value === 1'bx) reads_wrong++;

    repeat (200) @(posedge clk);
    $display("x_state: %0d core edges, %0d register edges sampled", core_edges - 3, register_edges - 3);
    $display("x_state: %0d core edges with an unknown control output", core_unknown);
    $display("x_state: %0d register edges with unknown csr_ack or csr_rdata", register_unknown);
    $display("x_state: %0d core edges with unknown px_tdata bits, %0d with unknown scan_out bits (neither judged)",
             pixel_unknown, scan_unknown);
    $display("x_state: %0d of 2 reads answered, %0d wrong", reads_done, reads_wrong);
    if (core_unknown == 0 && register_unknown == 0 && reads_done == 2 && reads_wrong == 0) $display("X_STATE PASS");
    else $display("X_STATE FAIL");
    $finish;
  end

endmodule
EOF

# Build and run
echo "check_x_state: building with Icarus"
iverilog -g2012 -s x_state_bench -o "$work/x_state.vvp" \
  "$work/x_state_bench.sv" "$work/cells.v" "$work/extra_cells.v" "$work/fakeram_256x128.v" "$netlist" \
  > "$work/build.log" 2>&1 || fail "Icarus could not build the bench, see $work/build.log"
echo "check_x_state: simulating"
vvp -n "$work/x_state.vvp" 2>&1 | grep -v "in fakeram_256x128" | tee "$work/simulation.log"

# Judge
if grep -q "^X_STATE PASS" "$work/simulation.log"; then
  echo "PASS check_x_state: no control output unknown after reset, both reads answered"
  exit 0
fi
summary=$(grep -E 'unknown control|unknown csr|reads answered' "$work/simulation.log" | sed 's/^x_state: //' | paste -sd ';' | sed 's/;/; /g')
fail "${summary:-the simulation did not finish}"
