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

The picture is the final database of the ninth release build, release 1.1
(`runs/power_recovery.rst`), made by `scripts/placement_image.tcl`: the
eight SRAM macros in one row along the north edge with the pairs facing
across their channels, the bitstream pins at the south-west and the pixel
pins at the south-east, and the register port, clocks, resets and scan on the
west edge. Colours are routing layers.

## Targets and results

Release 1.0 (commit 146744a) is signed off: `signoff` gave SIGNOFF PASS on
the seventh release build, `make signoff SIGNOFF_FLAGS=--record` on a fresh
clone in an empty build folder, and the project's checks passed
(`runs/release_build.rst`, *Seventh build*).

Release 1.1 (commit 0bc651b, with the pending list cleared by 0fe9a98) is
signed off. It gates each SRAM's clock on its own accesses and the input's
header slots on header beats, reorders the scan chains by clock leaf, repairs
hold with the kit's hold cells, times the ECO as sign-off does, and balances
the two clock trees that hold port registers to the register mean. The ninth
release build, `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of
0bc651b in an empty build folder with the lock beside it, passed every check
but failed on its three stale pending rows, whose clock items now passed;
with the rows removed, `make signoff SIGNOFF_FLAGS=--record` on the same build
folder, where every stage was up to date, gave SIGNOFF PASS, and the project's
checks passed 10 of 10 (`runs/power_recovery.rst`, *Ninth release build*).
`runs/signoff.csv` holds the ninth build's figures as that run wrote them.
The eighth build (commit 99d087d) had failed the `clocks` check on port skew
and clock-pin slew (*The clock check*). The 1.1 column comes from the ninth
build and the 1.0 column from the seventh, unless the last column names
another run.

| Target | Specification or goal | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | seventh, ninth build |
| Power, workload at SS | reported; goal of 1.1 at most 48.7 mW | 54.1 mW (estimate) | 36.3 mW (estimate), pass | sign-off `power`, `goals` |
| Macro power, each macro's share | reported | 40.0 mW, 9.2% each | 24.4 mW (16.0 fixed); chunk RAMs 6.2%, banks 9.2% each on the eighth build | `scripts/power_report.py` |
| Macro clock edges against accesses | at most 1% of cycles over | every cycle (check fails) | equal, pass | `check_macro_clocks` |
| Hold buffers in the final database | goal of 1.1 at most 4,600 | 9,222 (`BUFx2`) | 2,288 (2,286 `HB4xp67`), pass | `count_hold_buffers` |
| Cells at synthesis, final | about 48,000 (estimate), at most 144,000 | 76,296, 87,421 | 76,082, 80,306 | synthesis report, sign-off |
| Cell area, leakage | reported | 11,094 um2, 2.38 mW | 10,496 um2, 2.22 mW | sign-off |
| Lanes | 4 to 8, nearest 48,000 cells | 4 | 4 | `runs/lane_count.rst` |
| Tile time, three layers, sustained | 16,000 cycles at 4 lanes; goal of 1.1 at most 13,239 | 13,239 | 13,239, pass | bench `workload` |
| Outline | die area at most 37,963 um2, 1.55 to 1.65 : 1 | 245.808 x 154.440 um, pass | the same, pass | `goals` |
| Testbench | every run passes | 13 of 13 (4 lanes), 9 of 9 (8 lanes) | 13 of 13; 9 of 9 at 8 lanes in CI | sign-off `bench`, `make bench-l8` |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.9%, 99.75% | 99.9%, 99.75% | sign-off `coverage` |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | sign-off |
| Setup at SS | no violation | +10.5 ps; shift +4.29 ns | +2.8 ps; shift +4.28 ns | sign-off `slack` |
| Hold at FF, SS and TT | no violation | +5.7 ps func, +3.7 ps shift at FF | +4.7 ps func, +2.7 ps shift at FF | sign-off `slack` |
| Slew, capacitance, fanout | within Liberty and the SDC | 0 misses | 0 misses | sign-off `electrical` |
| Clock tree | clock-pin slew at most 60 ps, port skew at most 47.2 ps | 36.4 ps, 33.0 ps | 24.0 ps at TT; 31.3 ps at SS, 35.6 ps at TT, 39.1 ps at FF: pass (eighth build: 77.3 ps and 56.2 ps, fail) | sign-off `clocks` |
| Macro clock pins against the mean register arrival | within 47.2 ps | pass | pass | `check_clock_tree` |
| Clock insertion, `clk` registers | reported | 302.3 ps SS, 191.1 ps FF | 320.4 ps SS, 203.0 ps FF (sign-off's means) | `scripts/report_clock_insertion.tcl` |
| Global route overflow, router markers | none | 0, 0 | 0, 0 | ninth build |
| SLVT share of cells | at most 25% | 5.98% | 6.14% | `check_slvt_share` |
| DRC, LVS | stock-block classes only, pass | pass | pass | sign-off |
| Static IR drop at SS | 2% per rail | 1.57% VDD, 1.45% VSS | 1.04% VDD, 1.45% VSS | sign-off `ir` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written and read back | written and read back | `make views`, `check_views` |
| Project checks on the final files | pass | 8 of 8 | 10 of 10 | `scripts/check_all.sh` |

## Status

RTL freeze: the RTL was frozen at commit 39a3685 with `LANES` = 4 and a die
of 245.808 x 154.440 um. Release 1.1 made two RTL changes after it, each
with its reason from the power report and its design review
(`runs/rtl_freeze.rst`, `doc/design_review.rst` rows 9 to 15).

Closed: the specification, the interface and the review table; the reference
model and its generated cases; the full RTL at four lanes, its testbench
(locked) at four and eight lanes, mutants and coverage, all in CI; the
constraints by mode; the whole flow to GDS; the power report of release 1.0
and the two clock-gating changes it justified; the macro clock gates, each
fed with its twin from one buffer per pair and balanced to the register mean;
the scan chains reordered by clock leaf after the tree (6,119 hops between
leaves to 915); hold repair with the kit's hold cells only; the core-clock
inputs' hold repaired before routing; the two clock trees that hold port
registers (the color converter's gated tree and the register tree) moved
whole to the register mean, and the registers left on trunk nets moved to
leaves, which closed sign-off's port skew and clock-pin slew; the ECO, which times both modes at SS,
TT and FF one corner and mode a session and equals sign-off's slacks to
0.001 ps on release 1.0's final database; the power goal (36.3 mW) and the
hold-buffer goal (2,288); release 1.1 signed off; the hand-off views and their read-back; the
integration notes with the new insertion delays and power
(`doc/integration.rst`); the release notes of 1.0 and 1.1
(`doc/release.rst`); CI (`make test`).

Open or not done:

- Setup at SS (+2.8 ps) and hold in shift at FF (+2.7 ps) are thinner than in
  release 1.0 (+10.5 and +3.7 ps): the macro gates and their pin buffers cost
  the macros' write paths about 6 ps, and the ECO now repairs to sign-off's
  figure plus 1 ps instead of an 8 ps allowance. On the ninth build the ECO
  found nothing under its 1 ps target and left the routing unchanged.
- Port skew at FF is 39.1 ps against the bound of 47.2 ps. The two balanced
  trees are centred at SS only, on the clock tree stage's estimates.
- The clock tree stage finds 382 port registers from the timer's paths to and
  from the data ports, which it names in `flow/cts.tcl`; sign-off counts 402,
  and the other 20 were not traced. The stage does not stop if it finds none.
- The register tree was not tightened inside: only two trees were moved as a
  whole. The other gated trees stay where the tree builder put them (slice 0
  was 17 ps early at SS on the eighth build), since moving them too drove the
  mean up.
- A mutant that holds a clock gate open cannot be seen by the functional
  bench. The design review names the header slot gate's reset term as such
  a case (row 14); in the eighth and ninth builds' mutant runs none survived there.
- The lane mutant that raises `done` one cycle early survives
  (`runs/mutants.rst`).
- The ECO that buffers and routes again in detail ran out of memory on the
  fifth build; the ECO swaps threshold voltages only.
- The Liberty views carry no OCV.
- Power, drop and every path through an SRAM are estimates, since the SRAM
  has a typical view only.

CI (`.ci/run`, which runs `make test`) runs the flow from synthesis through
global placement on 8 cores. The model's checks, `make function` and
`make bench-l8` run beside it on 4 cores. When both are done, the flow check,
the early sign-off and the floorplan check run side by side on the placed
database. Every step keeps its log in `build/ci`, and a step that fails or
leaves no result is counted as failed. `SIGNOFF_JOBS` sets the cores of
`make function`, `make bench-l8` and `make early`, and `CHECK_THREADS` those
of `make check-flow` and `make check-floorplan` (8 unless given).

On 2026-12-24 CI passed with an empty `HOME` on a clean clone of commit
8c0c14d in 11.5 minutes (688 s), 11 of 11 steps, with nothing else running.
Earlier that day it passed on 14e8f40 in 627 s. The commits after 8c0c14d
change only the power record and this README.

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
