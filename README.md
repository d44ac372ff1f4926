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

The picture is the placed design of the run *Select registers and adder rows*
(`runs/adder_rows.rst`, made by `make image`): the eight SRAM macros in one row
along the north edge with the pairs facing across their channels, the
bitstream pins at the south-west and the pixel pins at the south-east, and the
register port, clocks, resets and scan on the west edge.

## Targets and results

The figures come from the runs named in the last column, on the RTL of commit
39a3685 (frozen) and the flow of commit 9c76832. Nothing is signed off yet: the design
has not been routed, and `signoff` has not made a full run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lanes | 4 to 8, nearest 48,000 cells | 4 (80,274 cells; 105,748 at 8) | `runs/lane_count.rst` |
| Cells at synthesis | about 48,000 (estimate), at most 144,000 | 76,296 | `runs/adder_rows.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes (11,000 at 8) | 13,239 at 4 lanes; 8,576 at 8 | bench `workload` |
| Testbench, at 4 and 8 lanes | every run passes | 9 of 9 runs pass at both | `make function`, `make bench-l8` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | 99.9% and 99.75%, no exclusions, in CI | `runs/rtl_freeze.rst` |
| Gate-level bench | every run from random starts, synthesized and final netlists | synthesized: pass; final: no layout yet | `signoff --only gatesim` |
| Lane decode loop at synthesis | 100 ps of slack | about 269 ps with scan-flop setup | `runs/adder_rows.rst` |
| Setup at SS after placement | within 47 ps of the period | +11.6 ps (side run, 4 threads) | `runs/channel_rows.rst` |
| Hold at FF after placement | no violation | +10.1 ps (side run, 4 threads) | `runs/channel_rows.rst` |
| Setup and hold after the clock tree | no violation | setup +3.4 ps at SS, hold +11.7 ps at FF (side run, 4 threads) | `runs/channel_rows.rst` |
| Macro clock pins against the mean register arrival | within 47.2 ps | within 27.3 ps at SS and FF | `runs/clock_tree_adder_rows.rst` |
| Global route overflow | none | 0, on an older placement | `runs/clock_tree_second_pass.rst` |
| SLVT share of cells | at most 25% | 6.4% after placement | `runs/adder_rows.rst` |
| Outline | 1.6 : 1, long side south, 54% | frozen: die 245.808 x 154.440 um, core 243.648 x 152.280 um at 54.1% | `runs/rtl_freeze.rst` |
| Routed timing, DRC, LVS, IR drop, power | clean, 2% per rail | not run | |

## Status

RTL freeze: the RTL is frozen at commit 39a3685 with `LANES` = 4, 76,296
cells at synthesis, and a die of 245.808 x 154.440 um (core 243.648 x
152.280 um, the outline that 54% utilization gives). Later RTL changes need a
reason from a report, a review or a failing test (`runs/rtl_freeze.rst`).

Closed: the specification, the interface and the review table (with the
second reading's two cases and the adder-row change); the reference model and
its generated cases; the full RTL at four lanes, its testbench at four and
eight lanes, mutants and coverage, all in CI; the constraints by mode; the
flow through the clock tree, with the floorplan, scan chains and power grid;
setup and hold met after the clock tree in a side run; CI (`make test`).

Open: routing, GDS, the ECO and views, and the full `signoff` run in both
modes, on the release build now being made by `make signoff`. The open items
are listed in `signoff/pending`. The locked goal on the tile time holds the
eight-lane figure, while the design runs at four lanes (`runs/lane_count.rst`).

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
