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

The picture is the final database of release 1.3's CTRL reset ECO, from its
release run at commit 3a02585 (`runs/derivative_closure.rst`, *Release runs
at 3a02585*), made by `scripts/placement_image.tcl`: the eight SRAM macros in
one row along the north edge with the pairs facing across their channels, the
bitstream pins at the south-west and the pixel pins at the south-east, and
the register port, clocks, resets and scan on the west edge. Colours are
routing layers.

## Targets and results

**Release 1.3 is signed off**, at commit f881779: the four-lane base, its
CTRL reset ECO and the eight-lane derivative (`TD_LANES` = 8 on the patched
RTL, with its outline of 260.496 x 163.620 um frozen in the lock). Two fresh
clones of commit 3a02585, each in an empty build folder with the lock beside
it, ran `make signoff-l8 SIGNOFF_FLAGS=--record` (started 00:47) and `make
signoff SIGNOFF_FLAGS=--record` (started 00:58) on 2026-12-26. At 00:59,
before any sign-off, both clones were moved to f881779, which changes
only documents and `signoff/pending` (the derivative's load row removed); no
input of a build stage changed. The results:

- **Base: SIGNOFF PASS** (`signoff/tile_decoder.toml`, 30 checks, faults 13
  of 13).
- **CTRL reset ECO: SIGNOFF PASS** (`signoff/tile_decoder_eco.toml`, 31
  checks, 5 nets rerouted against 8, no cell added, removed, moved or
  resized).
- **Derivative: SIGNOFF PASS** (`signoff/tile_decoder_l8.toml`, 30 checks,
  with the outline and both tile-time goals, faults 15 of 15).
- The project's checks passed 11 of 11 on each of the three databases.

`runs/signoff.csv` holds the three configurations' figures as these runs
wrote them. Release 1.2 (eleventh build, reproducible from commit
683ab91), release 1.1 (commit 0bc651b) and release 1.0 (commit 146744a) were
signed off before, and `doc/release.rst` keeps their figures.

Release 1.3 rebuilds the base and its ECO on the present scripts and adds the
derivative. Its scripts add the derivative's dense run, the tree stage's
balancing of port registers after the macro feeds (on the midpoint arrival
for the derivative and the late one for the base, `TD_CTS_ARRIVAL`), the
timing ECO's targets of 5 ps of setup and 6 ps of hold and its slew and load
slacks, a 30% load margin at global route, a lock that keeps detailed
routings and sign-off runs of two builds apart, a rule check by the router's
own checker after each routing round of the CTRL reset ECO, and two-column
grid stacks for the derivative (`TD_STACK_COLUMNS`).

| Figure | Release 1.3 base | Release 1.3 ECO | Release 1.3 derivative | Specification or goal | Run |
| --- | --- | --- | --- | --- | --- |
| Sign-off | PASS, 30 checks | PASS, 31 checks | PASS, 30 checks | SIGNOFF PASS | release runs at 3a02585 (f881779) |
| `CTRL` after a core reset | `0x00000001` | `0x00000000` | `0x00000000` | `0x00000000` from release 1.2 | bench `registers`, `ctrl_reset` |
| ECO cells added, removed, moved, resized; nets rerouted | not applicable | 0, 0, 0, 0; 5 | not applicable | 0; at most 8 (the ECO plan) | sign-off `frozen` |
| Setup at SS | +17.9 ps; shift +4.31 ns | +17.9 ps; shift +4.31 ns | +7.0 ps; shift +4.31 ns | no violation | sign-off `slack` |
| Hold at FF, functional and shift | +8.6 ps, +6.6 ps | +8.6 ps, +6.6 ps | +8.5 ps, +6.5 ps | no violation | sign-off `slack` |
| Port skew at SS, TT, FF | 18.2, 19.0, 23.6 ps | the same | 35.4, 37.3, 37.4 ps | at most 47.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | 30.2 ps | 30.2 ps | 35.2 ps | at most 60 ps | sign-off `clocks` |
| Mean insertion delay of `clk` at SS, FF | 326.8, 206.9 ps | the same | 339.0, 212.8 ps | reported | sign-off `clocks` |
| Power, workload at SS (estimate); leakage | 36.28 mW; 2.24 mW | 36.26 mW; 2.24 mW | 42.40 mW; 2.77 mW | at most 48.7 mW (the base's goal) | sign-off `power` |
| Static drop at SS, worst rail | 1.66% (VSS) | 1.66% (VSS) | 1.62% (VSS) | at most 2% per rail | sign-off `ir` |
| Cells at synthesis, final; cell area | 76,082, 80,632; 10,550 um2 | 76,051 (patched RTL), 80,632; 10,550 um2 | 99,719, 105,914; 13,721 um2 | about 48,000 (estimate), at most 144,000 | synthesis report, sign-off |
| Hold buffers in the final database | 1,722 | 1,722 | 2,275 | at most 4,600 | `count_hold_buffers` |
| SLVT share of cells | 6.32% | 6.32% | 7.99% | at most 25% | `check_slvt_share` |
| Spare cells | 57 clusters, every row site within 16.0 um | the same, one `AND2x2` taken | 80 clusters, every row site within 14.5 um | 1 to 2% of the cell area, within 18 um | `check_spare_cells` |
| Tile time, three layers, sustained | 13,239 cycles | 13,239 cycles | 8,576 cycles | at most 13,239 (four lanes), 11,000 (eight) | bench `workload` |
| Tile time, every substream at 64 chunks | 13,230 cycles (`make dense-l4`, no goal of the base) | not run | 9,871 cycles | at most 11,000 at eight lanes | bench `dense` |
| Outline | 245.808 x 154.440 um | the same | 260.496 x 163.620 um, 42,622.4 um2, 1.592 : 1 | 37,963 um2 (four lanes), 42,623 um2 (eight), 1.55 to 1.65 : 1 | sign-off `goals` |
| Testbench | 13 of 13 | 14 of 14 (patched bench) | 15 of 15 items, 11 runs | every run passes | sign-off `bench` |
| Mutants; coverage | 29 of 30, 20 of 20; 99.9%, 99.75% | the same | the same | 85% and 70%; 90% | sign-off `mutants`, `coverage` |
| Faults planted in copies | 13 of 13 | 2 of 2 | 15 of 15 | each caught | sign-off `faults` |
| Router markers; DRC, LVS | 0; pass | 0; pass | 0; pass | none; pass | route stage, sign-off |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | pass | sign-off |
| Hand-off views | written and read back | written and read back (the release's views) | written and read back (`build/l8/views`) | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make views`, `check_views` |
| Project checks on the final files | 11 of 11 | 11 of 11 | 11 of 11 | pass | `scripts/check_all.sh` |

The base's figures against release 1.2's, and why they moved: hold rose
(+3.6 and +1.6 ps to +8.6 and +6.6 ps) because the timing ECO now keeps 6 ps
against 1 ps; port skew fell (26.7, 25.6, 26.9 ps to 18.2, 19.0, 23.6 ps)
because the tree stage balances the port registers' branches and leaves after
the macro feeds; the clock-pin slew fell (42.9 to 30.2 ps) with the leaf
split of the clock-pin slew record; the hold buffers fell (2,035 to 1,722)
with the new tree; the drop rose from 1.61% to 1.66% with it; and the
thirteenth fault (`liberty_early_delays_late`) is new. The derivative's setup,
+7.0 ps, comes from its timing ECO: the routed database read -12.9 ps at SS,
and two SLVT swaps took it to +7.0 ps (run record, *Release runs at
3a02585*).

![Eight-lane derivative, release 1.3](doc/layout_l8.png)

The derivative's picture is its final database from the same release runs.

## Status

RTL freeze: the RTL was frozen at commit 39a3685 with `LANES` = 4 and a die
of 245.808 x 154.440 um. Release 1.1 made two RTL changes after it, each
with its reason from the power report and its design review
(`runs/rtl_freeze.rst`, `doc/design_review.rst` rows 9 to 15). Releases 1.2
and 1.3 change no file of `rtl/` or `tb/`: their RTL and bench changes are
patches in `eco/` that `make eco-source` and `make l8-source` apply to
copies in `build/eco/source` and `build/l8_source`. The derivative's outline
and RTL (the patched copy at `TD_LANES` = 8) are frozen since release 1.3's
plan.

Closed: the specification, the interface and the review table; the reference
model; the full RTL at four lanes, its testbench (locked) at four and eight
lanes, mutants and coverage, all in CI; the constraints by mode; the whole
flow to GDS; the clock gates of release 1.1; the spare cells; the CTRL reset
ECO with its patched bench, its own sign-off configuration and its faults;
the Liberty views with the block's 5% OCV, a late and an early view a corner,
each written in a session with its corner alone; the integration notes and
the release notes of 1.0 to 1.3; CI (`make test`).

Closed for release 1.3 (`runs/derivative_closure.rst`, design review rows 35
to 40): the derivative's locked outline and dense-tile goal; its dense run,
9,871 cycles a tile at eight lanes and 13,230 at four; the derivative's own
copy with its own ECO faults; the tree stage's arrival measure as the flow
setting `TD_CTS_ARRIVAL`; the balancing of the port registers' branches and
leaves after the macro feeds; the timing ECO's targets and its slew and load
slacks; the derivative's load miss of the validation pass, cured by the 30%
load margin at global route (worst load now 17.59 of 23.04 fF); the
derivative's hold-buffer bound, the base's 4,600 (the specification's *Hold
buffers*); the README's command table; the routing lock, which now covers
sign-off runs too; the CTRL reset ECO's blind spot for corner spacing against
held wiring, now closed by the router's own checker after each round (the
release run found three such spacings in round 1 and none in round 2); the
derivative's last router markers against the grid's stack pads on M3, closed
by two-column stacks (its detailed routing left 0 markers in 39 min, peak
32.1 GB); release 1.3 signed off on all three configurations.

Open or not done:

- The derivative's port skew is 37.4 ps at FF against 47.2 ps (base 23.6
  ps). The farthest register, `u_coef.u_color_converter.output_done`, is on
  a color converter leaf by the west edge, where `irq` leaves, with no net of
  its tree within the tree stage's reach, so the stage cannot move it. It
  passes, but it is not near the base's figure.
- The derivative's setup margin is +7.0 ps, from its timing ECO's two swaps;
  the routed database before the ECO read -12.9 ps at SS.
- The base's midpoint balance stays open: on the midpoint tree the base
  missed hold by 0.2 ps at FF in shift after its timing ECO, on a scan hop
  with no cell for the ECO to swap, and came out of routing 14.5 ps short of
  setup, so it keeps the late arrival.
- The derivative's static drop rose from 1.50% (validation pass, four-column
  stacks) to 1.62%. The estimated share of the narrower stacks is 0.02
  points; the rest was not separated from the new tree and placement.
- The derivative's detailed routing still has a stubborn-tile pass whose
  memory grew from 32 to 49 GB in the release run at 37541da. With two-column
  stacks one marker reached that pass and it ended at 0 within the 32.1 GB
  peak, but the pass itself is unbounded.
- `scripts/clock_arrival_spread.tcl` takes late arrivals, so its mean in the
  power record (206.4 ps at FF) is not sign-off's (191.1 ps).
- The own check `check_macro_clocks` has no fault, because it reads the
  sign-off folder of the same run.
- A spare flop used by a later ECO adds a clock sink and a scan change; the
  specification lists what that needs, and no such ECO was tried.
- A mutant that holds a clock gate open cannot be seen by the functional
  bench (design review row 14). The lane mutant that raises `done` one cycle
  early survives (`runs/mutants.rst`), also on the patched benches.
- Power, drop and every path through an SRAM are estimates, since the SRAM
  has a typical view only.

CI (`.ci/run`, which runs `make test`) runs the flow from synthesis through
global placement on 8 cores, the spare cell stage included. The model's
checks, `make function`, `make bench-l8` (the derivative configuration's
lock, design and patched bench at eight lanes, the dense run included) and
`make eco-bench` (the ECO configuration's) run beside it on 4 cores.
When both are done, the flow check, the early sign-off and the floorplan
check run side by side on the placed database. Every step keeps its log in
`build/ci`, and a step that fails or leaves no result is counted as failed.
`SIGNOFF_JOBS` sets the cores of the sign-off steps, and `CHECK_THREADS`
those of `make check-flow` and `make check-floorplan` (8 unless given).

On 2026-12-26 CI passed with an empty `HOME` on clean clones of commit
f881779 (547 s) and of commit 261d757 (596 s), 13 of 13 steps each, the
dense run included. The README's figures of release 1.3 come from the
release runs at 3a02585, moved to f881779 before sign-off; the commits after
f881779 change documents and `scripts/report_clock_insertion.tcl`, which no
build or sign-off step runs.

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
| `make signoff` | the base to GDS in `build/flow` (routing, the timing ECO, the final files), the CTRL reset ECO in `build/eco`, the views of both, `signoff` on both configurations side by side, and the project's own checks on both databases |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-finish` | the ECO's steps: the patched copy, its synthesis for equivalence, the metal-only edit and routing on the base's final database, the ECO's final files |
| `make eco-bench` | `signoff` on the ECO configuration's lock, design and patched bench |
| `make l8-TARGET` | any target of the flow (`l8-place`, `l8-global-route`, `l8-finish`) on the eight-lane derivative, in `build/l8` |
| `make bench-l8` | `signoff` on the derivative configuration's lock, design and patched bench at eight lanes, the dense run included |
| `make l8-source` | the derivative's copy in `build/l8_source`: the ECO's patched copy with `eco/dense_tb.patch` applied, which adds the dense run |
| `make dense-case` | writes `tests/cases/dense.*` from the reference model (`model/make_dense_case.py`) |
| `make dense-l4` | the dense run once at four lanes, with Verilator (`scripts/bench_run.sh`), for the figure in the specification |
| `make signoff-l8` | the derivative to GDS and views in `build/l8`, `signoff` on `signoff/tile_decoder_l8.toml` and the project's checks |
| `make views` | the hand-off views in `build/eco/views`, from the ECO's database: GDS, abstract LEF, late and early Liberty and SPEF at SS and FF, the final netlist, the SDC of each mode and the south-edge pin order (`VIEW_BUILD=build/flow` gives the base's) |
| `make check-views` | reads the views back as their users will (`scripts/check_views.sh`, also run by `make signoff`) |
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, renewing the record figures in `runs/signoff.csv` |
| `make unit-size` | a second synthesis with every module kept, into `build/unit_size`, and a report of the cells, flops and area of each unit (*Unit size at synthesis*) |
| `make image PLACED=build/flow/6_final.odb` | the layout picture in `doc/layout.png`. In a build folder taken over from another build, the stamps can start the flow again, so run `scripts/placement_image.tcl` directly there |

The documents are in `doc/`: the specification, the interface, the
integration notes, the design review table and the release note. Run records are in `runs/`.
