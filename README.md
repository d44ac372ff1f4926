# Tile decoder

The tile decoder is a flat hard macro on ASAP7 for a thin-client SoC. It takes
a server's layered desktop tiles (64 x 64 pixels, three components, a lossy
base layer and refinement layers up to lossless) from a 128-bit AXI4-Stream,
decodes each layer with adaptive run-length Golomb-Rice lanes, accumulates the
dequantized deltas in six SRAM coefficient banks, runs a three-level inverse
5/3 wavelet in place, converts YCoCg-R to RGB and sends four 32-bit pixels a
cycle out on a second 128-bit AXI4-Stream. The core clock is 1.06 GHz
(943 ps), and a register port runs on its own 100 MHz clock.

![Placed design](doc/placement.png)

The picture is the placed design of the run *First placement, later RTL*
(`runs/first_placement.rst`): the eight SRAM macros in one row along the north
edge, the pixel and bitstream pins on the south edge, the register port, clocks,
resets and scan on the west edge.

## Targets and results

Figures come from the runs named in the last column, on the commit given in
the run record. Nothing here is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lanes | 4 to 8, nearest 48,000 cells | 4 (80,274 cells; 105,748 at 8) | `runs/lane_count.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes (11,000 at 8) | 13,239 at 4 lanes; 8,568 at 8 | bench `workload` |
| Testbench | every run passes | 9 of 9 runs pass | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 in control | pass | `signoff --only mutants` |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| Gate-level bench on the synthesized netlist | every run, random starts | pass | `signoff --only gatesim` (synthesized part) |
| Lane decode loop at synthesis | 100 ps of slack | 175 ps (lane alone) | `runs/lane_loop.rst` |
| Setup at SS after placement | within 47 ps of the period | -137.7 ps | `runs/first_placement.rst` |
| Setup and hold at SS and FF, routed | no violation | not routed yet | |
| SLVT share of cells | at most 25% | 19.1% after the clock tree | `runs/own_checks.rst` |
| Outline | 1.6 : 1, long side south, 54% | 245.8 x 153.6 um core, 54.0% | `runs/first_placement.rst` |
| Static IR drop | 2% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## Status

Closed: the specification, interface and review table; the reference model and
its cases; the full RTL at four lanes with its testbench, mutants and coverage;
the constraints by mode; the flow through placement with the floorplan, scan and
power grid; CI.

Open, and listed in `signoff/pending` where `signoff` judges them: setup timing
at placement (-137.7 ps against -47 ps), the clock tree, routing, GDS and the
full sign-off, the outline freeze and RTL freeze. The locked goal on the tile
time holds the eight-lane figure, and the design runs at four lanes (see
`runs/lane_count.rst`).

## Using it

The tools are those installed on the machine: OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command,
which is the project's sign-off and is needed for `make test` and
`make signoff`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the model's checks, `signoff` on the lock, design, bench and mutants, the flow through global placement, the early sign-off and the floorplan check |
| `make model` | the reference model's own checks |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow` |
| `make signoff` | every stage to GDS, the ECO, the views, `signoff` and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |

The documents are in `doc/`: the specification, the interface, the
integration notes and the design review table. Run records are in `runs/`.
