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

The picture is the routed final database of the fourth release build
(`runs/release_build.rst`), made by `scripts/placement_image.tcl` on it, as
`make image` runs it: the
eight SRAM macros in one row along the north edge with the pairs facing
across their channels, the bitstream pins at the south-west and the pixel
pins at the south-east, and the register port, clocks, resets and scan on the
west edge. Colours are routing layers.

## Targets and results

The design is not signed off. The RTL figures come from the runs named in the
last column, on the RTL of commit 39a3685 (frozen). The layout and sign-off
figures come from the fourth release build: `make signoff
SIGNOFF_FLAGS=--record` on a clone of commit a6cc881, with synthesis through
global placement kept from the third build by their content stamps
(`runs/release_build.rst`). Its ECO stopped with router markers, so `signoff`
judged the routing without it. `runs/signoff.csv` holds that run's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lanes | 4 to 8, nearest 48,000 cells | 4 (80,274 cells; 105,748 at 8) | `runs/lane_count.rst` |
| Cells at synthesis | about 48,000 (estimate), at most 144,000 | 76,296 (76,288 as `signoff` counts them) | `runs/adder_rows.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes (11,000 at 8) | 13,239 at 4 lanes, pass; 8,576 at 8 | bench `workload`, fourth build |
| Outline | die area at most 37,963 um2, 1.55 to 1.65 : 1 | 245.808 x 154.440 um, 37,962.6 um2, 1.592 : 1, pass | fourth build, `goals` |
| Testbench, at 4 and 8 lanes | every run passes | 13 of 13 runs pass at 4 lanes, 9 of 9 at 8 | fourth build, `make bench-l8` |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 (`runs/mutants.rst` gives both survivors) | fourth build |
| Coverage | 90% of lines and branches | 99.9% and 99.75%, no exclusions, in CI | fourth build |
| Gate-level bench, equivalence, RTL match | pass on the synthesized and final netlists | pass (18, 6 and 6 items) | fourth build |
| Setup at SS | no violation | -6.0 ps at one endpoint (func); +4.29 ns (shift) | fourth build |
| Hold at FF and in shift | no violation | +0.5 ps (func, FF); -1.5 ps in shift at FF (3 scan-input endpoints); SS and TT pass in both modes | fourth build |
| Slew, capacitance, fanout | within Liberty and the SDC | 0 misses at SS, TT and FF | fourth build |
| Clock tree | built, clock-pin slew at most 60 ps | clock-pin slew 36.4 ps, port skew 30.5 ps against 47.2, pass | fourth build |
| Macro clock pins against the mean register arrival | within 47.2 ps | pass at both corners | fourth build, `check_clock_tree` |
| Global route overflow | none | 0 | fourth build |
| Detailed routing | no marker | 0 after 17 passes, 76 min, peak 28.0 GB | fourth build |
| SLVT share of cells | at most 25% | 5.98% | fourth build, `check_slvt_share` |
| DRC | no class of error beyond a stock block's | pass | fourth build |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no device deck) | fourth build |
| Static IR drop | 2% per rail at SS, SRAMs at 2.0 mW | 1.57% on VDD (9.9 mV), 1.45% on VSS | fourth build |
| Power, workload at SS | reported | 54.1 mW | fourth build |
| Scan shift, four-state reset, south pins, floorplan, shift crossings | pass | pass on the final netlist and database (7 of 7) | fourth build, `scripts/check_all.sh` |

## Status

RTL freeze: the RTL is frozen at commit 39a3685 with `LANES` = 4, 76,296
cells at synthesis, and a die of 245.808 x 154.440 um (core 243.648 x
152.280 um, the outline that 54% utilization gives). Later RTL changes need a
reason from a report, a review or a failing test (`runs/rtl_freeze.rst`).

Closed: the specification, the interface and the review table; the reference
model and its generated cases; the full RTL at four lanes, its testbench at
four and eight lanes, mutants and coverage, all in CI; the constraints by
mode, with the shift crossing exceptions proved by `check_shift_crossings`;
the whole flow from a clean checkout to GDS; slew, capacitance and fanout,
and hold in `func`, at sign-off after the repair margins were set from the
measured gap to extraction (`runs/extraction_gap.rst`); the outline and
tile-time goals; the record figures (`runs/signoff.csv`, written by
`--record`); the project's checks on the final database; CI (`make test`).

Open, each listed in `signoff/pending`:

- Setup at SS misses by 6.0 ps at one endpoint inside the component 0
  lifting slice, and hold in shift at FF by 1.5 ps at three scan inputs (a
  chain hop with no cell between, whose capture flop sits behind the slice's
  clock gate). The ECO would repair both.
- The ECO stage does not complete. On the fourth build it repaired the
  misses (7 cells added, 4 resized), then detailed routing stopped on
  DRT-1231 at `g_lane[3].u_lane.chunk_slot[66]$_DFFE_PP_/SE`, the pin that
  stopped every earlier attempt. The retry cleared that flop's wires and
  routed again in the same session, which ended after 64 passes with 172
  markers, most of them on clock nets that nobody cleared. The stage then
  failed, so the hand-off views were not written and `signoff` judged the
  routing without the ECO. A second round in a new session, and giving that
  pin access before the ECO, are the next steps (`runs/release_build.rst`).
- The lane mutant that raises `done` one cycle early survives: a lane check
  inside the design kills it, but the bench may not reach inside the design,
  and the specification gives no exact tile time to check at the ports
  (`runs/mutants.rst`).
- The last router markers of every build are M3 spacing against the VSS via
  stacks' landing pads. Narrower stacks would remove them but change the
  grid and its drop, and were not tried.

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
another (a clone of 2dbeba6, 33 minutes). It passed again on a clean clone
of a6cc881 in 17 minutes (1038 s), 11 of 11 steps, at low priority beside a
detailed routing run. Later commits change only `runs/`, `signoff/pending`,
the README and the picture. Global placement takes 697 s of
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
| `make global-route` | every stage through global routing and its repair, to judge a change before detailed routing |
| `make signoff` | every stage to GDS (routing, the ECO on the routed database, then the final files), the views, `signoff` and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, renewing the record figures in `runs/signoff.csv` |
| `make unit-size` | a second synthesis with every module kept, into `build/unit_size`, and a report of the cells, flops and area of each unit (*Unit size at synthesis*) |
| `make image PLACED=build/flow/6_final.odb` | the layout picture in `doc/layout.png` (after a failed ECO this rebuilds the final database through its stamps, so run the script directly) |

The documents are in `doc/`: the specification, the interface, the
integration notes and the design review table. Run records are in `runs/`.
