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

The picture is the routed final database of the third release build
(`runs/release_build.rst`), made by `make image` with `PLACED` set to it: the
eight SRAM macros in one row along the north edge with the pairs facing
across their channels, the bitstream pins at the south-west and the pixel
pins at the south-east, and the register port, clocks, resets and scan on the
west edge. Colours are routing layers.

## Targets and results

The design is not signed off. The RTL figures come from the runs named in the
last column, on the RTL of commit 39a3685 (frozen). The layout and sign-off
figures come from the third release build: `make signoff` on a clean checkout
of commit d2e253b, which reached GDS and a full `signoff` report in both
modes (`runs/release_build.rst`). Its ECO stopped on a script fault, so
`signoff` judged the finish stage's database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lanes | 4 to 8, nearest 48,000 cells | 4 (80,274 cells; 105,748 at 8) | `runs/lane_count.rst` |
| Cells at synthesis | about 48,000 (estimate), at most 144,000 | 76,296 (76,288 as `signoff` counts them) | `runs/adder_rows.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes (11,000 at 8) | 13,239 at 4 lanes; 8,576 at 8 | bench `workload`, release build |
| Testbench, at 4 and 8 lanes | every run passes | 9 of 9 runs pass at both | `make function`, `make bench-l8` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | release build |
| Coverage | 90% of lines and branches | 99.9% and 99.75%, no exclusions, in CI | release build |
| Gate-level bench, equivalence, RTL match | pass on the synthesized and final netlists | pass (18, 6 and 6 items) | release build |
| Setup at SS | no violation | +11.9 ps (func), +4.31 ns (shift) | release build |
| Hold at FF and in shift | no violation | -1.7 ps at FF (3 endpoints); in shift -204 ps at SS (144 endpoints on the functional crossings), and with the crossings bound in shift -3.7 ps at FF only (6 SRAM write pins, timing checks alone on the same database) | release build |
| Slew, capacitance, fanout | within Liberty and the SDC | 73 pins over 320 ps at SS, 77 at FF | release build |
| Clock tree | built, clock-pin slew at most 60 ps | latency 303 ps, skew 72.9 ps, clock-pin slew 36.8 ps, pass | release build |
| Macro clock pins against the mean register arrival | within 47.2 ps | +1.4 to +15.3 ps at FF, pass | release build, `check_clock_tree` |
| Global route overflow | none | 0 | release build |
| Detailed routing | no marker | 0 after 34 passes; router check and trace pass | release build |
| SLVT share of cells | at most 25% | 6.11% | release build, `check_slvt_share` |
| Outline | 1.6 : 1, long side south, 54% | frozen: die 245.808 x 154.440 um, core 243.648 x 152.280 um at 54.1% | `runs/rtl_freeze.rst` |
| DRC | no class of error beyond a stock block's | pass (80 of 400 windows; 44,746 markers in 16 stock classes) | release build |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no device deck) | release build |
| Static IR drop | 2% per rail at SS, SRAMs at 2.0 mW | 1.57% (9.9 mV) | release build |
| Power, workload at SS | reported | 54.0 mW (40.0 mW in the macros) | release build |
| Scan shift, four-state reset, south pins | pass | pass on the final netlist and database | release build |

## Status

RTL freeze: the RTL is frozen at commit 39a3685 with `LANES` = 4, 76,296
cells at synthesis, and a die of 245.808 x 154.440 um (core 243.648 x
152.280 um, the outline that 54% utilization gives). Later RTL changes need a
reason from a report, a review or a failing test (`runs/rtl_freeze.rst`).

Closed: the specification, the interface and the review table; the reference
model and its generated cases; the full RTL at four lanes, its testbench at
four and eight lanes, mutants and coverage, all in CI; the constraints by
mode; the whole flow from a clean checkout to GDS (synthesis, floorplan,
scan, power grid, placement, clock tree, global and detailed routing with no
marker, fill, GDS with the platform's layer map); a full `signoff` run in
both modes, with LVS, DRC, routing, grid, IR drop, power, clocks and the
benches passing; the project's checks on the final database; CI
(`make test`).

Open, each listed in `signoff/pending`:

- The ECO stage has not completed on the routed database. Its first run
  stopped on a read of a freed timing path (fixed in a668fe5). The next three
  stopped 18 to 21 minutes into detailed routing on the same scan flop's
  `SE` pin, which had no access point (DRT-1231), with and without its
  neighbours' wires cleared and with new cells kept a site apart. The
  script's retry, which clears the named pin's nets and routes again, could
  not read the pin's name from the log. It now keeps the router's messages
  with `tee -file`. On the routed database that version found the pin,
  cleared its wires and started routing again, and that routing ended
  unfinished when the work stopped (`runs/release_build.rst`). The hand-off views were therefore not written
  in the release build.
- Hold at FF misses by 1.7 ps at three SRAM write data pins in `func`, and by
  3.7 ps at six in `shift`, and 73 to 77 pins exceed the 320 ps slew limit on
  a few high-fanout nets. The ECO's repair covers all three.
- Hold in shift missed by up to 204 ps on the functional crossings from the
  register port into the core clock's scan flops. Those D pins capture
  nothing while `scan_en` is high, and the shift constraints now give them
  the crossing bound and no hold check (commit 1ca05d3). A sign-off run of
  the timing checks on the same database then passed shift hold at SS and
  TT, and the constraint checks.
- The record figures (`runs/signoff.csv`) are not made yet, because timing
  is not yet clean. `make signoff SIGNOFF_FLAGS=--record` makes them.
- The floorplan check stopped on a script fault in `make signoff`. It is
  fixed and passes on the same database by hand.
- The locked goal on the tile time holds the eight-lane figure, while the
  design runs at four lanes (`runs/lane_count.rst`).

CI (`.ci/run`, which runs `make test`) runs the flow from synthesis through
global placement on 8 cores. The model's checks, `make function` and
`make bench-l8` run beside it on 4 cores. When both are done, the flow check,
the early sign-off and the floorplan check run side by side on the placed
database. Every step keeps its log in `build/ci`, and a step that fails or
leaves no result is counted as failed. `SIGNOFF_JOBS` sets the cores of
`make function`, `make bench-l8` and `make early`, and `CHECK_THREADS` those
of `make check-flow` and `make check-floorplan` (8 unless given).

On 2026-12-23 CI passed with an empty `HOME` on a clone of commit d0e2328
with the present `scripts/ci_checks.sh` and `Makefile`, in 19 minutes
(1139 s), 11 of 11 steps, while other flow runs shared the machine. Its
databases were identical to those of the last run with the steps one after
another (a clone of 2dbeba6, 33 minutes). Global placement takes 697 s of
it, most of that in the placer's two timing-driven repairs. The flow check
spends most of its time in `check_power_grid` (75 s of 106 s when run alone).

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
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, renewing the record figures in `runs/signoff.csv` |
| `make image PLACED=build/flow/6_final.odb` | the layout picture in `doc/layout.png` |

The documents are in `doc/`: the specification, the interface, the
integration notes and the design review table. Run records are in `runs/`.
