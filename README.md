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

The eight-lane derivative (`TD_LANES` = 8 on the patched RTL, its own outline
of 260.496 x 163.620 um) has had one first full pass, which is not signed off
(`runs/derivative_first_pass.rst`). Its stages ran one by one in `build/l8`
at commits 51b4ba2 to 0a8e0bc, and `signoff run signoff/tile_decoder_l8.toml
--record` on its final database gave SIGNOFF PASS with 30 checks. Its die area
is not yet a locked goal, and later commits changed the clock tree stage that
the pass ran, so the pass is a trial of the plan and not a release. Its
column below gives that run's figures.

![Eight-lane derivative, first pass](doc/layout_l8.png)

| Target | Specification or goal | Release 1.1 | Release 1.2 base | Release 1.2 ECO | Eight-lane first pass (not signed off) | Run |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 31 checks | SIGNOFF PASS, 30 checks; not signed off (outline not locked) | ninth, eleventh build, derivative first pass |
| `CTRL` after a core reset | `0x00000000` from release 1.2 | `0x00000001` | `0x00000001` | `0x00000000` | `0x00000000` | bench `registers`, `ctrl_reset` |
| ECO cells added, removed, moved, resized | 0 | not applicable | not applicable | 0, 0, 0, 0 | not applicable | sign-off `frozen` |
| ECO nets rerouted | at most 8 (the ECO plan) | not applicable | not applicable | 4 | not applicable | sign-off `frozen` |
| Power, workload at SS | at most 48.7 mW | 36.3 mW (estimate) | 36.3 mW (estimate) | 36.2 mW (estimate) | 42.4 mW (estimate; the 48.7 mW goal is the base's) | sign-off `power`, `goals` |
| Hold buffers in the final database | at most 4,600 | 2,288 | 2,035 | 2,035 | 2,075 | `count_hold_buffers` |
| Cells at synthesis, final | about 48,000 (estimate), at most 144,000 | 76,082, 80,306 | 76,082, 80,929 (912 spare) | 76,051 (patched RTL), 80,929 | 99,719, 105,633 (1,280 spare) | synthesis report, sign-off |
| Spare cells | 1 to 2% of the cell area, every row site within 18 um of a cluster | none | 57 clusters, 111.4 um2 (1.2%), 16.0 um | the same, one `AND2x2` taken | 80 clusters, 156.3 um2 (1.29%), 14.5 um | `check_spare_cells` |
| Cell area, leakage | reported | 10,496 um2, 2.22 mW | 10,580 um2, 2.25 mW | 10,580 um2, 2.25 mW | 13,691 um2, not read | sign-off |
| Tile time, three layers, sustained | at most 13,239 cycles | 13,239 | 13,239 | 13,239 | 8,576 (at most 11,000 at eight lanes) | bench `workload` |
| Outline | die area at most 37,963 um2, 1.55 to 1.65 : 1 | 245.808 x 154.440 um | the same | the same | 260.496 x 163.620 um, 1.592 : 1 (area not yet a goal) | `goals` |
| Testbench | every run passes | 13 of 13 | 13 of 13 | 14 of 14 (patched bench, `ctrl_reset` added) | 14 of 14 (patched bench at eight lanes) | sign-off `bench` |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.9%, 99.75% | 99.9%, 99.75% | 99.9%, 99.75% | 99.9%, 99.75% | sign-off `coverage` |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | pass | pass | sign-off |
| Faults planted in copies | each caught | none listed | 12 of 12 | 2 of 2 | 15 of 15 | sign-off `faults` |
| Setup at SS | no violation | +2.8 ps; shift +4.28 ns | +15.6 ps; shift +4.30 ns | +15.6 ps; shift +4.30 ns | +2.0 ps; shift +4.30 ns | sign-off `slack` |
| Hold at FF | no violation | +4.7 ps func, +2.7 ps shift | +3.6 ps func, +1.6 ps shift | +3.6 ps func, +1.6 ps shift | +4.2 ps func, +2.2 ps shift | sign-off `slack` |
| Clock tree | clock-pin slew at most 60 ps, port skew at most 47.2 ps | 24.0 ps; 31.3, 35.6, 39.1 ps | 42.9 ps; 26.7, 25.6, 26.9 ps | the same | 33.5 ps; 39.4, 40.7, 42.9 ps | sign-off `clocks` (SS, TT, FF) |
| Router markers, routing check | none | 0, pass | 0, pass | 0, pass | 0, pass | route stage, ECO stage, sign-off |
| SLVT share of cells | at most 25% | 6.14% | 6.37% | 6.37% | 7.99% | `check_slvt_share` |
| DRC, LVS | stock-block classes only, pass | pass | pass | pass | pass | sign-off |
| Static IR drop at SS | 2% per rail | 1.45% | 1.61% | 1.61% | 1.51% | sign-off `ir` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written and read back | written and read back | written and read back (the release's views) | written, read back by `check_views` | `make views`, `check_views` |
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
leaf split that removes such leaves (`runs/clock_pin_slew.rst`); the
derivative's tree stage balancing on sign-off's midpoint.

Open or not done:

- Hold at FF (+3.6 ps functional, +1.6 ps in shift) is thinner than in
  release 1.1 (+4.7, +2.7 ps). Both are one scan hop, from
  `g_lane[2].u_dequantizer.delta_held[11]` to the scan input of
  `g_lane[3].u_lane.chunk_slot[123]`, which the timing ECO leaves alone
  above its 1 ps target; the spares moved the placement and the chain order
  (`doc/release.rst`, *Release 1.2*). Setup is thicker (+15.6 ps against
  +2.8 ps).
- The leaf split moves the base's result, and the base and its ECO have not
  been built again since. Release 1.2's figures come from the eleventh build
  with the stage before the split. The new fault `liberty_early_delays_late`
  joined the base's configuration after that run, so its 12 of 12 faults do
  not include it, and sign-off was not run again on the rebuilt views.
- The derivative's port skew at FF is 42.9 ps against 47.2 ps, against
  26.9 ps in the base, and its setup is +2.0 ps. The tile time of layers that
  fill every substream's 64 chunks is estimated at 10,000 to 10,800 cycles at
  eight lanes and is not measured, since the locked bench has no such case
  (design review row 32).
- The derivative's first pass ran its stages one by one with the clock tree
  stage of commit 0a8e0bc, which later commits changed. `make signoff-l8`
  from an empty folder has not been run, and its die area is not yet a
  locked goal.
- The ECO's first routing held every other net as fixed special wiring, and
  the router did not see a corner spacing against a held clock net (two
  markers in sign-off's routing check). The second leaves the nets on the
  ENABLE flop's pins to the router. A held net next to a new wire elsewhere
  could still meet the same blind spot; sign-off's routing check is what
  catches it.
- The base's clock tree stage still balances its trees on late arrivals,
  where sign-off takes the midpoint of the early and late arrival; the two
  differ by 19 to 32 ps from register to register
  (`runs/power_recovery.rst`). On the base's placement the midpoint balance
  left port registers 57.4 ps from the mean on estimates, because the macro
  feeds load the register tree after it is balanced, so only the derivative
  takes the midpoint until the trees are balanced again after the feeds.
  `scripts/clock_arrival_spread.tcl` takes late arrivals too, so its mean in
  the power record (206.4 ps at FF) is not sign-off's (191.1 ps).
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
lock, design and patched bench at eight lanes) and `make eco-bench` (the ECO
configuration's) run beside it on 4 cores.
When both are done, the flow check, the early sign-off and the floorplan
check run side by side on the placed database. Every step keeps its log in
`build/ci`, and a step that fails or leaves no result is counted as failed.
`SIGNOFF_JOBS` sets the cores of the sign-off steps, and `CHECK_THREADS`
those of `make check-flow` and `make check-floorplan` (8 unless given).

On 2026-12-25 CI passed with an empty `HOME` on a clean clone of commit
a390226 in 14 minutes (815 s), 13 of 13 steps. The later commits change only
documents.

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
