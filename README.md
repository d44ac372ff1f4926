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

The picture is the final database of release 1.2's ECO, from the eleventh
release build (`runs/spare_cells_eco.rst`), made by
`scripts/placement_image.tcl`: the eight SRAM macros in one row along the
north edge with the pairs facing across their channels, the bitstream pins at
the south-west and the pixel pins at the south-east, and the register port,
clocks, resets and scan on the west edge. Colours are routing layers.

## Targets and results

Release 1.2 is signed off. Its base is the frozen RTL of release 1.1 built
with 57 clusters of spare cells, and a metal-only ECO on the base's routed
database connects one spare `AND2x2` so that `CTRL` resets to `0x00000000`
(`doc/functional_eco.rst`). In the eleventh release build, `make finish` on a
fresh clone of 6c0b084 in an empty build folder with the lock beside it built
the base, and `make signoff SIGNOFF_FLAGS=--record` on that folder at commit
1ffed7c built the ECO and gave SIGNOFF PASS for the base
(`signoff/tile_decoder.toml`, 30 checks) and for the ECO
(`signoff/tile_decoder_eco.toml`, 31 checks), and the project's checks passed
on both databases. An earlier `make signoff` on the same folder, at 6c0b084,
passed the base and failed the ECO on two corner-spacing markers; 1ffed7c
changed only the ECO script and its bound on rerouted nets
(`runs/spare_cells_eco.rst`). `runs/signoff.csv` holds both configurations'
figures as the second run wrote them. Release 1.1 (commit 0bc651b, ninth
build) and release 1.0 (commit 146744a, seventh build) were signed off before,
and `doc/release.rst` keeps their figures.

Release 1.3 is in preparation and is not signed off. It closes the eight-lane
derivative (`TD_LANES` = 8 on the patched RTL, its outline of 260.496 x
163.620 um now frozen in the lock) and rebuilds the base and its ECO on the
present scripts. Its scripts add the dense run of the derivative's bench, the
tree stage's balancing of port registers after the macro feeds (on the
midpoint arrival for the derivative and the late one for the base), the
timing ECO's targets of 5 ps of setup and 6 ps of hold and its slew and load
slacks, a 30% load margin at global route, and a lock that lets one build at
a time route in detail.

The release runs were started side by side on two fresh clones of commit
37541da, each in an empty build folder with the lock beside it
(`runs/derivative_closure.rst`, *Release runs at 37541da*):

- `make signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS for the base**
  (30 checks, faults 13 of 13, the project's checks 11 of 11) and **SIGNOFF
  FAIL for the CTRL reset ECO** on `routing` alone: two corner spacings of
  the rerouted core reset net against nets that the ECO's routing held as
  special wiring, the blind spot listed since release 1.2. Every other check
  of the ECO passed, and the project's checks passed 11 of 11 on its
  database.
- `make signoff-l8 SIGNOFF_FLAGS=--record` did not finish: its detailed
  routing had 22 markers after its sixth pass, and the first stubborn-tile
  pass grew from 32 GB to 49 GB until the kernel stopped it. It had the
  machine to itself then.

Release 1.2 stays the signed-off release, reproducible from commit 683ab91.
`runs/signoff.csv` keeps release 1.2's figures, since neither configuration
of release 1.3 passed as a whole.

| Figure, base at 37541da (`make signoff`, sign-off) | Value | Release 1.2 base |
| --- | --- | --- |
| Sign-off | PASS, 30 checks | PASS, 30 checks |
| Setup at SS; hold at FF, functional and shift | +17.6 ps; +8.8 ps, +6.8 ps | +15.6 ps; +3.6 ps, +1.6 ps |
| Port skew at SS, TT, FF; clock-pin slew | 17.0, 19.7, 24.1 ps (at most 47.2); 31.3 ps | 26.7, 25.6, 26.9 ps; 42.9 ps |
| Cells, cell area, hold buffers, SLVT share | 80,632, 10,550 um2, 1,722, 6.31% | 80,929, 10,580 um2, 2,035, 6.37% |
| Power in the workload at SS (estimate), static drop | 36.28 mW, 1.67% | 36.27 mW, 1.61% |
| Faults, mutants, coverage, tile time | 13 of 13; 29 of 30, 20 of 20; 99.9%, 99.75%; 13,239 cycles | 12 of 12; the same; the same; the same |

The derivative's column below gives the validation pass's figures. The first
pass's figures are in its run record (`runs/derivative_first_pass.rst`).

![Eight-lane derivative, validation pass](doc/layout_l8_validation.png)

| Target | Specification or goal | Release 1.1 | Release 1.2 base | Release 1.2 ECO | Eight-lane derivative, validation pass (not signed off) | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 31 checks | FAIL on `electrical` alone: one pin at 23.16 fF against 23.04 fF; every other check passed | ninth, eleventh build; validation pass at b78de3d |
| `CTRL` after a core reset | `0x00000000` from release 1.2 | `0x00000001` | `0x00000001` | `0x00000000` | `0x00000000` | bench `registers`, `ctrl_reset` |
| ECO cells added, removed, moved, resized | 0 | not applicable | not applicable | 0, 0, 0, 0 | not applicable | sign-off `frozen` |
| ECO nets rerouted | at most 8 (the ECO plan) | not applicable | not applicable | 4 | not applicable | sign-off `frozen` |
| Power, workload at SS | at most 48.7 mW | 36.3 mW (estimate) | 36.3 mW (estimate) | 36.2 mW (estimate) | 42.4 mW (estimate; the 48.7 mW goal is the base's) | sign-off `power`, `goals` |
| Hold buffers in the final database | at most 4,600 | 2,288 | 2,035 | 2,035 | 2,070 | `count_hold_buffers` |
| Cells at synthesis, final | about 48,000 (estimate), at most 144,000 | 76,082, 80,306 | 76,082, 80,929 (912 spare) | 76,051 (patched RTL), 80,929 | 99,719, 105,677 (1,280 spare) | synthesis report, sign-off |
| Spare cells | 1 to 2% of the cell area, every row site within 18 um of a cluster | none | 57 clusters, 111.4 um2 (1.2%), 16.0 um | the same, one `AND2x2` taken | 80 clusters, 156.3 um2 (1.29%), 14.5 um | `check_spare_cells` |
| Cell area, leakage | reported | 10,496 um2, 2.22 mW | 10,580 um2, 2.25 mW | 10,580 um2, 2.25 mW | 13,695 um2, 2.77 mW | sign-off |
| Tile time, three layers, sustained | at most 13,239 cycles (four lanes), 11,000 (eight lanes) | 13,239 | 13,239 | 13,239 | 8,576 | bench `workload` |
| Tile time, every substream at 64 chunks | at most 11,000 cycles at eight lanes | not measured | not measured | not measured | 9,871 (the same case at four lanes: 13,230, no goal of the base) | bench `dense`, `make dense-l4` |
| Outline | die area at most 37,963 um2 (four lanes), 42,623 um2 (eight lanes), 1.55 to 1.65 : 1 | 245.808 x 154.440 um | the same | the same | 260.496 x 163.620 um, 42,622.4 um2, 1.592 : 1 | `goals` |
| Testbench | every run passes | 13 of 13 | 13 of 13 | 14 of 14 (patched bench, `ctrl_reset` added) | 15 of 15 items, 11 runs (patched bench at eight lanes, `dense` added) | sign-off `bench` |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.9%, 99.75% | 99.9%, 99.75% | 99.9%, 99.75% | 99.9%, 99.75% | sign-off `coverage` |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | pass | pass | sign-off |
| Faults planted in copies | each caught | none listed | 12 of 12 | 2 of 2 | 15 of 15 | sign-off `faults` |
| Setup at SS | no violation | +2.8 ps; shift +4.28 ns | +15.6 ps; shift +4.30 ns | +15.6 ps; shift +4.30 ns | +11.2 ps; shift +4.30 ns | sign-off `slack` |
| Hold at FF | no violation | +4.7 ps func, +2.7 ps shift | +3.6 ps func, +1.6 ps shift | +3.6 ps func, +1.6 ps shift | +7.8 ps func, +5.8 ps shift | sign-off `slack` |
| Clock tree | clock-pin slew at most 60 ps, port skew at most 47.2 ps | 24.0 ps; 31.3, 35.6, 39.1 ps | 42.9 ps; 26.7, 25.6, 26.9 ps | the same | 33.5 ps; 35.8, 37.8, 37.8 ps | sign-off `clocks` (SS, TT, FF) |
| Router markers, routing check | none | 0, pass | 0, pass | 0, pass | 0, pass | route stage, sign-off |
| SLVT share of cells | at most 25% | 6.14% | 6.37% | 6.37% | 8.03% | `check_slvt_share` |
| DRC, LVS | stock-block classes only, pass | pass | pass | pass | pass | sign-off |
| Static IR drop at SS | 2% per rail | 1.45% | 1.61% | 1.61% | 1.50% | sign-off `ir` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written and read back | written and read back | written and read back (the release's views) | written and read back (`build/l8/views`) | `make views`, `check_views` |
| Project checks on the final files | pass | 10 of 10 | 11 of 11 | 11 of 11 | 11 of 11 | `scripts/check_all.sh` |

## Status

RTL freeze: the RTL was frozen at commit 39a3685 with `LANES` = 4 and a die
of 245.808 x 154.440 um. Release 1.1 made two RTL changes after it, each
with its reason from the power report and its design review
(`runs/rtl_freeze.rst`, `doc/design_review.rst` rows 9 to 15). Release 1.2
changes no file of `rtl/` or `tb/`: its RTL and bench changes are patches in
`eco/` that `make eco-source` applies to a copy in `build/eco/source`.

Closed: the specification, the interface and the review table (release 1.2's
plan reviewed in rows 16 to 26); the reference model; the full RTL at four
lanes, its testbench (locked) at four and eight lanes, mutants and coverage,
all in CI; the constraints by mode; the whole flow to GDS; the macro and
header-slot clock gates of release 1.1; the spare cells, placed and fixed
before global placement and checked on the final files
(`scripts/check_spare_cells.tcl`); the clock tree stage's port registers,
found as sign-off finds them (the 20 that it missed were scan chain ends) and
stopping the stage when none is found; the CTRL reset ECO, its patched bench
with the run `ctrl_reset`, its own sign-off configuration with a `[frozen]`
table and two faults that the new run must catch, and its run in CI
(`make eco-bench`); a fault for each own check that reads the final files
(`signoff/tile_decoder.toml`); the per-tree clock arrival table, now from
`scripts/clock_tree_arrivals.tcl`, whose mean equals sign-off's; release 1.2
signed off with its hand-off views from the ECO's database; the integration
notes and the release notes of 1.0, 1.1 and 1.2; CI (`make test`).

Closed since release 1.2: the eight-lane derivative's plan (the
specification's *Eight-lane derivative*, reviewed in rows 27 to 34 of the
design review), its trial netlist and outline, its own sign-off configuration
(`signoff/tile_decoder_l8.toml`) and its first full pass; the Liberty views
with the block's 5% OCV, a late and an early view a corner, read back against
flat timing with the derates (`runs/views.rst`), and release 1.2's views
rebuilt with them in a scratch folder; the clock-pin slew of 42.9 ps, traced
to a color converter leaf that reached across bank 5, and the tree stage's
leaf split that removes such leaves (`runs/clock_pin_slew.rst`).

Closed for release 1.3 (`runs/derivative_closure.rst`, design review rows 35
to 40): the derivative's locked outline and dense-tile goal; its dense run,
9,871 cycles a tile at eight lanes and 13,230 at four; the derivative's own
copy with its own ECO faults (15 of 15 caught); the tree stage's arrival
measure as the flow setting `TD_CTS_ARRIVAL`, the midpoint for the
derivative and the late arrival for the base; the balancing of the port registers' branches and leaves
after the macro feeds; the timing ECO's targets of 5 ps of setup and 6 ps of
hold, which took the derivative's setup from +2.0 to +11.2 ps and its shift
hold from +2.2 to +5.8 ps; the derivative's hold-buffer bound, the base's
4,600 (the specification's *Hold buffers*); the README's command table; the timing ECO's slew and load
reported as worst slack, since the timer's load-miss count read 0 where
sign-off found a miss (37541da); the routing lock; the base's late tree,
signed off at 37541da.

Open or not done:

- Release 1.3 is not released. Of the release runs at 37541da, the base
  passed, the ECO failed `routing` and the derivative's run stopped in
  detailed routing (above). The release needs both make targets to pass on
  one commit.
- The derivative's detailed routing at 8 threads ran out of memory in its
  first stubborn-tile pass (49 GB with 22 markers, on a 47 GB machine).
  The same global-route database routed at 4 threads, alone on the machine
  in a scratch folder, reached the same 22 markers after its sixth pass and
  its stubborn-tile pass grew from 31 GB to 49 GB in four minutes until the
  kernel stopped it. Fewer threads do not bound that pass, so the flow keeps
  8. The cause of the 22 markers (13 shorts and 9 spacings on M3) is not
  found: the router wrote no marker report before it was stopped.
- The lock serializes detailed routings only. The base's two sign-off runs
  side by side took the machine to about 26 GB above the other work, and a
  scratch routing beside them was stopped by the kernel.
- The CTRL reset ECO's routing holds every other net as special wiring, and
  the router does not see corner spacing against it. At 37541da the rerouted
  core reset net `net10119` came within a corner spacing of `_059977_` (M2)
  and `net11549` (M3). Two remedies were tried in a scratch folder and
  dropped: leaving the 328 nets near the touched nets' guides to the router
  (39 nets moved against the bound of 8, and 5 new corner spacings against
  held nets), and keeping every net regular without guides (the router
  worked on the whole block).
- The base's midpoint balance stays open: on the midpoint tree the base
  missed hold by 0.2 ps at FF in shift after its timing ECO, on a scan hop
  with no cell for the ECO to swap, and came out of routing 14.5 ps short of
  setup, so it keeps the late arrival, which passed sign-off at 37541da.
- The derivative's validation pass failed `electrical` on one pin, 0.12 fF
  over its load limit, 29% above its global-route estimate. The 30% load
  margin of d46d988 buffers that net at global route; no routed derivative
  with it has been judged.
- The derivative's port skew at FF in the validation pass is 37.8 ps against
  47.2 ps (first pass 42.9 ps, base at 37541da 24.1 ps). The farthest
  register, `u_coef.u_color_converter.output_done`, is on a color converter
  leaf by the west edge with no net of its tree within reach. Its shift
  hold, +5.8 ps, is 0.2 ps short of the timing ECO's target.
- The integration notes describe the derivative (*Eight-lane derivative*)
  with the validation pass's figures, which a release run is to replace.
- `scripts/clock_arrival_spread.tcl` takes late arrivals, so its mean in the
  power record (206.4 ps at FF) is not sign-off's (191.1 ps).
- The own check `check_macro_clocks` has no fault, because it reads the
  sign-off folder of the same run.
- A spare flop used by a later ECO adds a clock sink and a scan change; the
  specification lists what that needs, and no such ECO was tried.
- A mutant that holds a clock gate open cannot be seen by the functional
  bench (design review row 14). The lane mutant that raises `done` one cycle
  early survives (`runs/mutants.rst`), also on the patched bench.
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

On 2026-12-25 CI passed with an empty `HOME` on a clean clone of commit
932044a in 8 minutes (486 s), 13 of 13 steps, the dense run included. The
later commits change only documents. The README's figures of release 1.3
come from the release runs at 37541da, whose scripts equal 932044a's.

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
