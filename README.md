# Tile decoder

The tile decoder is a flat hard macro on ASAP7 for a thin-client SoC. It takes
a server's layered desktop tiles (64 x 64 pixels, three components, a lossy
base layer and refinement layers up to lossless) from a 128-bit AXI4-Stream,
decodes each layer with adaptive run-length Golomb-Rice lanes, accumulates the
dequantized deltas in six SRAM coefficient banks, runs a three-level inverse
5/3 wavelet in place, converts YCoCg-R to RGB and sends four 32-bit pixels a
cycle out on a second 128-bit AXI4-Stream. The core clock is 1.06 GHz
(943 ps), and a register port runs on its own 100 MHz clock.

![Routed layout](doc/layout.png)

The picture is the final database of the seventh release build
(`runs/release_build.rst`), made by `scripts/placement_image.tcl`: the
eight SRAM macros in one row along the north edge with the pairs facing
across their channels, the bitstream pins at the south-west and the pixel
pins at the south-east, and the register port, clocks, resets and scan on the
west edge. Colours are routing layers.

## Targets and results

The design is signed off: `signoff` gave SIGNOFF PASS on the seventh release
build, and the project's eight checks passed on its final database. That
build is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit
146744a (release 1.0, `doc/release.rst`) in an empty build folder, so every
stage ran from synthesis on. The figures below come from it unless the last
column names another run, and they were compared line by line with its
reports (`runs/release_build.rst`, *Seventh build*). The sixth build, from an
empty folder on the commit before, gave every figure of the fifth build
exactly. The RTL is that of commit 39a3685 (frozen). `runs/signoff.csv`
holds the sign-off figures as the seventh build wrote them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lanes | 4 to 8, nearest 48,000 cells | 4 (80,274 cells; 105,748 at 8) | `runs/lane_count.rst` |
| Cells at synthesis | about 48,000 (estimate), at most 144,000 | 76,296 (76,288 as `signoff` counts them); 87,421 in the final database | `runs/adder_rows.rst`, `runs/unit_size.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes (11,000 at 8) | 13,239 at 4 lanes, pass; 8,576 at 8 | bench `workload`, seventh build |
| Outline | die area at most 37,963 um2, 1.55 to 1.65 : 1 | 245.808 x 154.440 um, 37,962.6 um2, 1.592 : 1, pass | seventh build, `goals` |
| Testbench, at 4 and 8 lanes | every run passes | 13 of 13 runs pass at 4 lanes, 9 of 9 at 8 | seventh build; `make bench-l8` in CI on 7aef0f7 |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 (`runs/mutants.rst` gives both survivors) | seventh build |
| Coverage | 90% of lines and branches | 99.9% and 99.75%, no exclusions, in CI | seventh build |
| Gate-level bench, equivalence, RTL match | pass on the synthesized and final netlists | pass (18, 6 and 6 items) | seventh build |
| Setup at SS | no violation | +10.5 ps (func); +4.29 ns (shift) | seventh build |
| Hold at FF and in shift | no violation | +5.7 ps (func, FF); +3.7 ps (shift, FF); SS and TT pass in both modes | seventh build |
| Slew, capacitance, fanout | within Liberty and the SDC | 0 misses at SS, TT and FF | seventh build |
| Clock tree | built, clock-pin slew at most 60 ps | clock-pin slew 36.4 ps, port skew 33.0 ps against 47.2 (FF), pass | seventh build |
| Macro clock pins against the mean register arrival | within 47.2 ps | pass at both corners | seventh build, `check_clock_tree` |
| Global route overflow | none | 0 | seventh build |
| Detailed routing | no marker | 0 after 17 passes, 45 min, router peak 27.6 GB | seventh build |
| SLVT share of cells | at most 25% | 5.98% | seventh build, `check_slvt_share` |
| DRC | no class of error beyond a stock block's | pass | seventh build |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no device deck) | seventh build |
| Static IR drop | 2% per rail at SS, SRAMs at 2.0 mW | 1.57% on VDD (9.9 mV), 1.45% on VSS | seventh build |
| Power, workload at SS | reported | 54.1 mW (estimate, SRAMs from their typical view) | seventh build |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all written by `make views`, read back by `check_views` | seventh build |
| Scan shift, four-state reset, SLVT share, clock tree, south pins, floorplan, shift crossings, views | pass | pass on the final netlist, database and views (8 of 8) | seventh build, `scripts/check_all.sh` |

## Status

RTL freeze: the RTL is frozen at commit 39a3685 with `LANES` = 4, 76,296
cells at synthesis, and a die of 245.808 x 154.440 um (core 243.648 x
152.280 um, the outline that 54% utilization gives). Later RTL changes need a
reason from a report, a review or a failing test (`runs/rtl_freeze.rst`).

Closed: the specification, the interface and the review table; the reference
model and its generated cases; the full RTL at four lanes, its testbench at
four and eight lanes, mutants and coverage, all in CI; the constraints by
mode, with the shift crossing exceptions proved by `check_shift_crossings`;
the whole flow to GDS; slew, capacitance and fanout, and hold, after the
repair margins were set from the measured gap to extraction
(`runs/extraction_gap.rst`); the ECO, which swaps the threshold voltage of
cells with twins of the same footprint, so that no wire moves (28 swaps on
the seventh build, to 5 ps of setup and 8 ps of hold in its own timing); the
outline and tile-time goals; the record figures; the hand-off views and their
read-back check (`runs/views.rst`); the integration notes
(`doc/integration.rst`); sign-off (SIGNOFF PASS) and the project's checks on
the final database; the release check, `make signoff` from an empty build
folder on the release commit, compared line by line with this README
(`runs/release_build.rst`, *Seventh build*); the record check, which passed
17 of 17 figures against the committed `runs/signoff.csv` in a full sign-off
run without `--record` on the seventh build's folder (SIGNOFF PASS, 29 checks
passed); CI (`make test`). `signoff/pending` is empty.

Open or not done:

- Hold at FF is +3.7 ps in shift and +5.7 ps in func, on the port path from
  `scan_in[10]` through one input buffer into the first flop of chain 10.
  The ECO read it at +7.9 ps and has no cell left to swap there; a delay
  cell would add margin, and the ECO places none. Its timing session loads
  both corners and so counts port budgets from another reference register
  than sign-off, which times one corner at a time: hold on the inputs timed
  against `clk` reads 2.2 ps lower at FF in sign-off than in the ECO (*The thin shift hold margin* in
  `runs/release_build.rst`). The ECO's 8 ps target allows for that and for
  shift's 2 ps more hold uncertainty, but not with a wide margin.
- The lane mutant that raises `done` one cycle early survives: a lane check
  inside the design kills it, but the bench may not reach inside the design,
  and the specification gives no exact tile time to check at the ports
  (`runs/mutants.rst`).
- The ECO that buffers and routes again in detail was tried on the fifth
  build and ran out of memory in the router's stubborn-tile pass (43 GB, 22
  markers). The ECO swaps threshold voltages only, so a miss that no swap
  can repair would need that routing again.
- The Liberty views carry no OCV (`write_timing_model` sets the derates
  aside). The chip applies its own derates to the block's arcs
  (`runs/views.rst`).
- The last router markers of every build are M3 spacing against the VSS via
  stacks' landing pads. The router clears them, but narrower stacks would
  remove the cause. They change the grid and its drop, and were not tried.

CI (`.ci/run`, which runs `make test`) runs the flow from synthesis through
global placement on 8 cores. The model's checks, `make function` and
`make bench-l8` run beside it on 4 cores. When both are done, the flow check,
the early sign-off and the floorplan check run side by side on the placed
database. Every step keeps its log in `build/ci`, and a step that fails or
leaves no result is counted as failed. `SIGNOFF_JOBS` sets the cores of
`make function`, `make bench-l8` and `make early`, and `CHECK_THREADS` those
of `make check-flow` and `make check-floorplan` (8 unless given).

On 2026-12-24 CI passed with an empty `HOME` on a clean clone of commit
7aef0f7, in 9 minutes (557 s), 11 of 11 steps, with nothing else running, on
a new machine of the same kind (15 cores, 48 GB). On 2026-12-23 it passed on
4025221 in 497 s beside the sixth build's first stages, and on the earlier
machine in 24 minutes (1434 s) on bef5d62 beside a sign-off run. Global
placement is most of the time, mostly in the placer's two timing-driven
repairs. Later commits change only documents.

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
| `make global-route` | every stage through global routing and its repair, to judge a change before detailed routing |
| `make signoff` | every stage to GDS (routing, the ECO on the routed database, then the final files), the views, `signoff` and the project's own checks |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty and SPEF at SS and FF, the final netlist, the SDC of each mode and the south-edge pin order |
| `make check-views` | reads the views back as their users will (`scripts/check_views.sh`, also run by `make signoff`) |
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, renewing the record figures in `runs/signoff.csv` |
| `make unit-size` | a second synthesis with every module kept, into `build/unit_size`, and a report of the cells, flops and area of each unit (*Unit size at synthesis*) |
| `make image PLACED=build/flow/6_final.odb` | the layout picture in `doc/layout.png`. In a build folder taken over from another build, the stamps can start the flow again, so run `scripts/placement_image.tcl` directly there |

The documents are in `doc/`: the specification, the interface, the
integration notes, the design review table and the release note. Run records are in `runs/`.
