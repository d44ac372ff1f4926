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

The picture is the base's final database from release 1.4's release run
(`runs/port_mends.rst`, *Release runs*), made by
`scripts/placement_image.tcl`: the eight SRAM macros in one row along the
north edge with the pairs facing across their channels, the bitstream pins at
the south-west and the pixel pins at the south-east, and the register port,
clocks, resets and scan on the west edge. Colours are routing layers.

## Targets and results

**Release 1.4 is signed off**, at commit e83327d: the four-lane base and the
eight-lane derivative (`TD_LANES` = 8, with its outline of 260.496 x
163.620 um frozen in the lock), both on the patched RTL. Two fresh clones of
commit f2c4f0c, each in an empty build folder with the routing lock beside
it, ran the layout of the base (`make finish`, `make views`) and of the
derivative (`make l8-finish`, `make VIEW_BUILD=build/l8 l8-views`) from 10:20
on 2026-12-26. At 12:02, before any sign-off, both clones were moved to
e83327d, which adds the bench patch, its case, the faults, the
configurations' new runs and documents; no input of a layout stage changed,
and no stage ran again. `make signoff SIGNOFF_FLAGS=--record` and `make
signoff-l8 SIGNOFF_FLAGS=--record` then gave:

- **Base: SIGNOFF PASS** (`signoff/tile_decoder.toml`, 30 checks, faults 17
  of 17).
- **Derivative: SIGNOFF PASS** (`signoff/tile_decoder_l8.toml`, 30 checks,
  with the outline and both tile-time goals, faults 17 of 17).
- The project's checks passed 11 of 11 on each database.

`runs/signoff.csv` holds both configurations' figures as these runs wrote
them. Releases 1.3 (commit f881779), 1.2 (reproducible from commit 683ab91),
1.1 (commit 0bc651b) and 1.0 (commit 146744a) were signed off before, and
`doc/release.rst` keeps their figures.

Release 1.4 mends two defects at the ports of release 1.3, in both
configurations: a layer 0 header after layer 255 of a tile was taken as the
tile's next layer, and a core-register transfer could be answered while the
core was in reset, with its write lost. The RTL patch `eco/port_mend_rtl.patch`
compares layer numbers at nine bits and adds a core reset hold that the
register port's `csr_ack` flop samples (`runs/port_mends.rst`). The base is now
laid out from the patched RTL itself, as the derivative is, so the CTRL reset
ECO of releases 1.2 and 1.3 is no longer needed (see *Status*).

| Figure | Release 1.4 base | Release 1.4 derivative | Specification or goal | Run |
| --- | --- | --- | --- | --- |
| Sign-off | PASS, 30 checks | PASS, 30 checks | SIGNOFF PASS | release runs at f2c4f0c (e83327d) |
| Layer 0 header after layer 255 of a tile | ends the tile, marked; `ERR_SEQUENCE` 1, `TILE_COUNT` 2 | the same | a sequence error (specification, *Errors and recovery*) | bench `layer_wrap`, `port_mend` |
| Core-register answers while the core is in reset, sweep of 140 transfers | 0 (release 1.3: 42) | 0 (release 1.3: 43) | none (interface, *Core reset alone*) | bench `csr_core_reset`, `port_mend` |
| `CTRL` after a core reset | `0x00000000` | `0x00000000` | `0x00000000` from release 1.2 | bench `registers`, `ctrl_reset` |
| Setup at SS | +15.5 ps; shift +4.30 ns | +5.4 ps; shift +4.29 ns | no violation | sign-off `slack` |
| Hold at FF, functional and shift | +8.7 ps, +6.7 ps | +8.7 ps, +6.7 ps (worst +6.3 ps, shift at SS) | no violation | sign-off `slack` |
| Port skew at SS, TT, FF | 30.1, 36.4, 41.5 ps | 23.1, 21.1, 26.7 ps | at most 47.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | 25.7 ps | 48.1 ps | at most 60 ps | sign-off `clocks` |
| Mean insertion delay of `clk` at SS, FF | 322.1, 204.4 ps | 346.0, 221.2 ps | reported | sign-off `clocks` |
| Power, workload at SS (estimate); leakage | 36.41 mW; 2.39 mW | 42.78 mW; 3.00 mW | at most 48.7 mW (the base's goal) | sign-off `power` |
| Static drop at SS, worst rail | 1.64% (VSS) | 1.56% (VSS) | at most 2% per rail | sign-off `ir` |
| Cells at synthesis, final; cell area | 75,953, 80,535; 10,567 um2 | 99,525, 105,269; 13,679 um2 | about 48,000 (estimate), at most 144,000 | synthesis report, sign-off |
| Hold buffers in the final database | 1,957 | 2,169 | at most 4,600 | `count_hold_buffers` |
| SLVT share of cells | 10.09% | 12.32% | at most 25% | `check_slvt_share` |
| Spare cells | 57 clusters, every row site within 16.0 um | 80 clusters, every row site within 14.5 um | 1 to 2% of the cell area, within 18 um | `check_spare_cells` |
| Tile time, three layers, sustained | 13,239 cycles | 8,576 cycles | at most 13,239 (four lanes), 11,000 (eight) | bench `workload` |
| Tile time, every substream at 64 chunks | 13,230 cycles (`make dense-l4`, release 1.3, no goal of the base) | 9,871 cycles | at most 11,000 at eight lanes | bench `dense` |
| Outline | 245.808 x 154.440 um | 260.496 x 163.620 um, 42,622.4 um2, 1.592 : 1 | 37,963 um2 (four lanes), 42,623 um2 (eight), 1.55 to 1.65 : 1 | sign-off `goals` |
| Testbench | 16 of 16 items, 12 runs | 16 of 16 items, 12 runs | every run passes | sign-off `bench` |
| Mutants; coverage | 29 of 30, 20 of 20; 99.9%, 99.75% | the same | 85% and 70%; 90% | sign-off `mutants`, `coverage` |
| Faults planted in copies | 17 of 17 | 17 of 17 | each caught | sign-off `faults` |
| Router markers; DRC, LVS | 0; pass | 0; pass | none; pass | route stage, sign-off |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | sign-off |
| Hand-off views | written and read back (`build/flow/views`) | written and read back (`build/l8/views`) | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make views`, `check_views` |
| Project checks on the final files | 11 of 11 | 11 of 11 | pass | `scripts/check_all.sh` |

Against release 1.3 (`doc/release.rst`), the base's setup fell from +17.9
to +15.5 ps and its port skew rose from 23.6 to 41.5 ps at FF, on bitstream
input leaves that the tree stage left 32 to 39 ps late; the derivative's port
skew fell from 37.4 to 26.7 ps and its clock-pin slew rose from 35.2 to
48.1 ps. The derivative's setup, +5.4 ps, comes from its timing ECO: the
routed database read -8.7 ps at SS, and 14 changes took it to +5.4 ps (run
record *Port mends for release 1.4*, *Release runs*).

![Eight-lane derivative, release 1.4](doc/layout_l8.png)

The derivative's picture is its final database from the same release runs.

## Status

RTL freeze: the RTL was frozen at commit 39a3685 with `LANES` = 4 and a die
of 245.808 x 154.440 um. Release 1.1 made two RTL changes after it, each
with its reason from the power report and its design review
(`runs/rtl_freeze.rst`, `doc/design_review.rst` rows 9 to 15). Releases 1.2
to 1.4 change no file of `rtl/` or `tb/`. Their RTL and bench changes are
patches in `eco/`, which every `make` applies in order to copies in
`build/source` (the base) and `build/l8_source` (the derivative, with its
dense run added) through `scripts/make_source.sh`:
`ctrl_reset_rtl.patch` and `ctrl_reset_tb.patch` (release 1.2),
`port_mend_rtl.patch` and `port_mend_tb.patch` (release 1.4), and
`dense_tb.patch` (the derivative's). Release 1.4's RTL changes have their
reasons in failing bench runs (`runs/port_mends.rst`). The derivative's
outline and RTL (the patched copy at `TD_LANES` = 8) are frozen since release
1.3's plan.

The CTRL reset ECO of releases 1.2 and 1.3 (`flow/functional_eco.mk`,
`flow/functional_eco.tcl`, `flow/eco_edit.tcl`, `flow/eco_route.tcl`,
`flow/eco_check.tcl`, `signoff/tile_decoder_eco.toml`, `eco/design.json`,
`eco/faults/base_ctrl_reset.patch`, `eco/faults/hunt_ignores_enable.patch`
and `doc/functional_eco.rst`) stays in the tree, outside the build and CI. It
runs as it stands at commit e46085a, where the Makefile includes it and
`make signoff` builds it.

Closed: the specification, the interface and the review table; the reference
model; the full RTL at four lanes, its testbench (locked) at four and eight
lanes, mutants and coverage, all in CI; the constraints by mode; the whole
flow to GDS; the clock gates of release 1.1; the spare cells; the Liberty
views with the block's 5% OCV, a late and an early view a corner, each
written in a session with its corner alone; the integration notes and the
release notes of 1.0 to 1.4; CI (`make test`); the derivative of release 1.3
(`runs/derivative_closure.rst`).

Closed for release 1.4 (`runs/port_mends.rst`): the layer numbers compared at
nine bits; the core reset hold, with its path bounded in the constraints and
its crossing and the `read_data` crossing given their reasons in the
sign-off settings; the bench runs `layer_wrap`, `csr_core_reset` and
`port_mend`, each failing on release 1.3's RTL and passing on the mended RTL
at four and eight lanes; the locked bench's reset windows kept open while a
pin is low (they had acted only after the pin rose); four RTL faults in each
configuration; the base laid out from the patched RTL; the specification's
and interface's corrections (the cycle budget measured row by row, the status
and interrupt edges, the register port's edges and unlisted addresses, and
the error rules); release 1.4 signed off on both configurations.

Closed after release 1.4, in documents only (no RTL, test or layout run
changed): the interface and the integration notes say that `csr_rdata` is a
registered word gated by the registered `csr_ack`, not a register next to its
pin; that a `CTRL` write acknowledged before the core reset acts can be lost
with the reset, since the core may also perform it again after the reset; and
the shift length and inverted chains of each configuration as the release
runs' scan chain check reported them (base 795 cycles, chains 0 to 2 inverted;
derivative 955 cycles, chains 0 to 10 inverted). The specification and the
integration notes say that the derivative has the base's function, where they
still named release 1.2's.

Open or not done:

- The base's port skew is 41.5 ps at FF against 47.2 ps (release 1.3:
  23.6 ps). The farthest register, `u_input.a_data[18]`, is on one of the
  bitstream input's leaves (`clkbuf_leaf_75` to `clkbuf_leaf_81` of
  `clk_regs`, all on `clknet_3_2_0_clk_regs`) that the tree stage found 32 to
  39 ps late at its estimate and left there through its four passes. That
  branch also feeds leaves near the mean (+5 to +6 ps), so it is not moved as
  a whole, and the stage moved none of the late leaves, which by its rule
  means that no untried branch net of the register tree within its leaf reach
  of 30 um arrived early enough. Its delay buffers only slow early leaves. A wider reach or a new branch for them
  was not tried. It passes with 5.7 ps to spare.
- The derivative's setup margin is +5.4 ps, from its timing ECO's 14 changes;
  the routed database read -8.7 ps at SS. Its worst clock-pin slew is 48.1 ps
  against 60 ps.
- The core reset hold reaches the `csr_ack` flop unsynchronized. Sign-off
  takes that crossing (scheme `other`) on its reason alone, and the bench is
  zero-delay, so a sample of the hold while it changes is argued in the run
  record, not simulated. The hold's 32 `clk` cycles (30.2 ns) cover two
  `reg_clk` cycles only while `reg_clk` runs at 100 MHz or faster (period up
  to about 14 ns). The bench's sweep places each fall at a whole `clk` cycle
  from `csr_req`, so other phases were not tried.
- The base's midpoint balance stays open: on the midpoint tree the base
  missed hold by 0.2 ps at FF in shift after its timing ECO, on a scan hop
  with no cell for the ECO to swap, and came out of routing 14.5 ps short of
  setup, so it keeps the late arrival (release 1.3's runs, not repeated).
- The derivative's detailed routing has a stubborn-tile pass whose memory grew
  from 32 to 49 GB in release 1.3's run at 37541da. Release 1.4's routing ended
  with 0 markers after seven passes at a peak of 32.4 GB, but that pass
  itself is unbounded.
- `scripts/clock_arrival_spread.tcl` takes late arrivals, so its mean in the
  power record (206.4 ps at FF) is not sign-off's (191.1 ps).
- The own check `check_macro_clocks` has no fault, because it reads the
  sign-off folder of the same run.
- A spare flop used by a later ECO adds a clock sink and a scan change; the
  specification lists what that needs, and no such ECO was tried.
- A mutant that holds a clock gate open cannot be seen by the functional
  bench (design review row 14). The lane mutant that raises `done` one cycle
  early survives (`runs/mutants.rst`).
- Power, drop and every path through an SRAM are estimates, since the SRAM
  has a typical view only.
- The specification's cycle budget rests on the workload run (8,572 to 8,576
  cycles a tile at eight lanes, 13,232 to 13,239 at four). Back-to-back
  three-layer tiles of lighter content made with the reference model took
  8,500 to 8,580 and 13,126 to 13,242 cycles; those cases are not in the
  bench.

CI (`.ci/run`, which runs `make test`) runs the flow from synthesis through
global placement on 8 cores, the spare cell stage included. The model's
checks, `make function` (the base's lock, design, bench, mutants and
coverage) and `make bench-l8` (the derivative's lock, design and bench at
eight lanes) run beside it on 4 cores. When both are done, the flow check,
the early sign-off and the floorplan check run side by side on the placed
database. Every step keeps its log in `build/ci`, and a step that fails or
leaves no result is counted as failed. `SIGNOFF_JOBS` sets the cores of the
sign-off steps, and `CHECK_THREADS` those of `make check-flow` and
`make check-floorplan` (8 unless given).

On 2026-12-26 CI passed with an empty `HOME` on clean clones of commit
e83327d (12 of 12 steps in 788 s, while the base's release run routed beside
it), of commit c6b489d (12 of 12 steps in 673 s) and of commit f3633c1
(12 of 12 steps in 668 s). The README's figures come
from the release runs begun at f2c4f0c and moved to e83327d before sign-off;
the commits after e83327d change documents only.

## Using it

The tools are those installed on the machine: OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command,
which is the project's sign-off and is needed for `make test` and
`make signoff`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the model's checks, `signoff` on the lock, design, bench, mutants and coverage of the base and the lock, design and bench of the derivative, the flow through global placement, the early sign-off and the floorplan check |
| `make model` | the reference model's own checks |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow` |
| `make global-route` | every stage through global routing and its repair, to judge a change before detailed routing |
| `make signoff` | the base to GDS in `build/flow` (routing, the timing ECO, the final files), its views, `signoff` on `signoff/tile_decoder.toml` and the project's own checks |
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, renewing the record figures in `runs/signoff.csv` |
| `make l8-TARGET` | any target of the flow (`l8-place`, `l8-global-route`, `l8-finish`) on the eight-lane derivative, in `build/l8` |
| `make signoff-l8` | the derivative to GDS and views in `build/l8`, `signoff` on `signoff/tile_decoder_l8.toml` and the project's checks |
| `make function` | `signoff` on the base's lock, design, bench, mutants and coverage |
| `make bench`, `make bench-l8` | `signoff` on the lock, design and bench of the base or the derivative |
| `make layer-wrap-case` | writes `tests/cases/layer_wrap.*` from the reference model (`model/make_layer_wrap_case.py`) |
| `make dense-case` | writes `tests/cases/dense.*` from the reference model (`model/make_dense_case.py`) |
| `make dense-l4` | the dense run once at four lanes, with Verilator (`scripts/bench_run.sh`), for the figure in the specification |
| `make views` | the base's hand-off views in `build/flow/views`: GDS, abstract LEF, late and early Liberty and SPEF at SS and FF, the final netlist, the SDC of each mode and the south-edge pin order (`make VIEW_BUILD=build/l8 l8-views` gives the derivative's) |
| `make check-views` | reads the views back as their users will (`scripts/check_views.sh`, also run by `make signoff`) |
| `make unit-size` | a second synthesis with every module kept, into `build/unit_size`, and a report of the cells, flops and area of each unit (*Unit size at synthesis*) |
| `make image PLACED=build/flow/6_final.odb` | the layout picture in `doc/layout.png`. In a build folder taken over from another build, the stamps can start the flow again, so run `scripts/placement_image.tcl` directly there |

The documents are in `doc/`: the specification, the interface, the
integration notes, the design review table and the release notes. Run records
are in `runs/`.
