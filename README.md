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

The picture is the clock tree database of the release build
(`runs/release_build.rst`, made by `make image` with `PLACED` set to it),
the latest stage that build finished: the eight SRAM macros in one row
along the north edge with the pairs facing across their channels, the
bitstream pins at the south-west and the pixel pins at the south-east, and the
register port, clocks, resets and scan on the west edge.

## Targets and results

The figures come from the runs named in the last column, on the RTL of commit
39a3685 (frozen). The back-end figures come from the release build
(`runs/release_build.rst`), `make signoff` on a clean checkout of the flow of
commit 05bb83a, which was stopped in detailed routing, and where marked from
a second build of commit abf1ec3, with the grid and routing changes, which
was stopped in its second routing pass. Nothing is signed off
yet: the design has no routed database, and `signoff` has not made a full
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lanes | 4 to 8, nearest 48,000 cells | 4 (80,274 cells; 105,748 at 8) | `runs/lane_count.rst` |
| Cells at synthesis | about 48,000 (estimate), at most 144,000 | 76,296 (76,288 as `signoff` counts them) | `runs/adder_rows.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes (11,000 at 8) | 13,239 at 4 lanes; 8,576 at 8 | bench `workload` |
| Testbench, at 4 and 8 lanes | every run passes | 9 of 9 runs pass at both | `make function`, `make bench-l8` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | 99.9% and 99.75%, no exclusions, in CI | `runs/rtl_freeze.rst` |
| Gate-level bench | every run from random starts, synthesized and final netlists | pass on both, the final netlist taken from the clock tree database (18 of 18 items) | `runs/signoff_unrouted.rst` |
| Equivalence and RTL match of the netlist | proved | pass, on the clock tree netlist | `runs/signoff_unrouted.rst` |
| Lane decode loop at synthesis | 100 ps of slack | about 269 ps with scan-flop setup | `runs/adder_rows.rst` |
| Setup at SS | no violation | +10.8 ps after placement, +5.1 ps after the clock tree, +4.1 ps at global route (estimates) | `runs/release_build.rst` |
| Hold at FF | no violation | +9.9 ps after placement, +12.0 ps after the clock tree, +11.9 ps at global route (estimates) | `runs/release_build.rst` |
| Macro clock pins against the mean register arrival | within 47.2 ps | -2.4 to +11.7 ps, placement estimates (side run, 4 threads) | `runs/channel_rows.rst` |
| Global route overflow | none | 0 | `runs/release_build.rst` |
| Detailed routing | no marker | 3,731 markers after six passes, then stopped; 17,646 after the first pass with the narrower stacks (abf1ec3), against 49,437 before | `runs/release_build.rst` |
| SLVT share of cells | at most 25% | 6.2% at global route | `runs/release_build.rst` |
| Outline | 1.6 : 1, long side south, 54% | frozen: die 245.808 x 154.440 um, core 243.648 x 152.280 um at 54.1% | `runs/rtl_freeze.rst` |
| DRC | no class of error beyond a stock block's | `M7.W.2` on the grid's via stacks in the release build; none with the four-column stacks (unrouted copy, 80 of 400 windows) | `runs/signoff_unrouted.rst` |
| Routed timing, LVS, IR drop, power | clean, 2% per rail | not run | |

## Status

RTL freeze: the RTL is frozen at commit 39a3685 with `LANES` = 4, 76,296
cells at synthesis, and a die of 245.808 x 154.440 um (core 243.648 x
152.280 um, the outline that 54% utilization gives). Later RTL changes need a
reason from a report, a review or a failing test (`runs/rtl_freeze.rst`).

Closed: the specification, the interface and the review table (with the
second reading's two cases and the adder-row change); the reference model and
its generated cases; the full RTL at four lanes, its testbench at four and
eight lanes, mutants and coverage, all in CI; the constraints by mode; the
flow through global routing, with the floorplan, scan chains, power grid and
clock tree; the finish stage (fill in both threshold flavours, DEF, netlist,
GDS with the platform's layer map, drop analysis), tried on an unrouted copy;
setup and hold met at global route in the release build; CI (`make test`).

Open: detailed routing, which the release build stopped after six passes
with 3,731 markers, nearly all M3 shorts under the grid's via stacks. The
stacks have since been narrowed from fourteen cut columns to four and the
global router's M2 and M3 reserves raised (commit abf1ec3). A build of that
commit ended its first routing pass with 17,646 markers against 49,437, and
1,568 M3 shorts against 16,105, but it was stopped in its second
pass. The next `make signoff` has to show that the router converges. After it come
the ECO and views on a routed database, the full `signoff` run in both modes,
the record figures and the project's checks on the final database. The open
items are listed in `signoff/pending`. The locked goal on the tile time holds
the eight-lane figure, while the design runs at four lanes
(`runs/lane_count.rst`).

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
