Eight-lane derivative, closure for release 1.3
==============================================

The derivative's first full pass (*Eight-lane derivative, first full pass*)
gave SIGNOFF PASS with thin margins: port skew of 42.9 ps at FF against
47.2 ps, setup of +2.0 ps at SS and shift hold of +2.2 ps at FF. Its
worst-case tile time was unmeasured. This record covers the dense run, the
tree stage's balancing of port registers, the timing ECO's targets and a
validation pass of the derivative and the base on the new scripts. None of
these runs is a release.

Dense run
---------

The derivative's own bench patch (``eco/dense_tb.patch``, applied in
``build/l8_source`` after the ECO's patches) adds the run ``dense``. Its case
(``make dense-case``) holds four three-layer tiles in which every substream of
every layer is at the bound of 64 chunks, and the generator checks that
bound in the reference model for each layer as it writes the case.
``make bench-l8`` ran all 11 runs of the derivative's bench in 84 s:

.. code-block:: text

   FIGURE tile_cycles 8576
   FIGURE dense_tile_cycles 9871

``make dense-l4`` ran the same case once at four lanes with Verilator and
printed ``FIGURE dense_tile_cycles 13230``. A probe bench in a scratch folder
split a sustained tile at eight lanes into its steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at 8 lanes
     - Cycles at 4 lanes
   * - wait for the previous tile's color conversion
     - 1,024
     - 1,025
   * - layer 0 (component 0 loaded during the previous conversion)
     - 1,747
     - 3,120
   * - layers 1 and 2
     - 2,127 each (715, 706, 706 a component)
     - 3,120 each
   * - inverse wavelet, color conversion, drain
     - 2,846
     - 2,845

A dense layer at eight lanes is bound by chunk writes. At the start of each
component only about 14 of its chunks are buffered, and the router's write
loses its RAM to a read 192 to 194 times a component, because reads go
first. Lanes 6 and 7, whose chunks come last in each round, wait most. One
change was tried in a scratch copy only, no read grant to the RAM on which a
write waits, and it gave 2,118 cycles a layer and 9,719 a tile. It is not in
the RTL, since the figure is within the goal.

The run was seen to fail twice in scratch copies. With one bit flipped in an
expected pixel it printed ``ERROR dense: pixel beat 2565 (tile 2 beat 517)``
and ``BENCH FAIL``, and with the limit lowered to 9,500 it printed ``ERROR
dense: longest tile took 9871 cycles, limit 9500 at 8 lanes``. With the
derivative's copy in its own folder, the two ECO faults of its configuration
now patch that copy, and ``signoff run signoff/tile_decoder_l8.toml --only
faults`` on the first pass's files caught 15 of 15.

Port registers in the tree stage
--------------------------------

The tree stage moved each gated tree as a whole so that the middle of its
port registers met the register mean, and then hung the macro feeds on the
register tree. Two effects were left. Inside the color converter's tree, which
spans the die from the bank 1 channel to the ``px_`` pins, the port registers
kept the tree builder's spread. The feeds then loaded the register tree's
first-level nets, and its subtree under ``clknet_2_1_0_clk_regs``, which holds
131 of the bitstream input's port registers, arrived 36 ps after the mean.

The stage now balances the port registers' branches and leaves after the
macro feeds. A branch whose port registers are all late moves to an earlier
branch net of its own tree within 60 um, and then each late leaf within
30 um. Each early leaf gets up to two delay buffers at its input (``BUFx2``
to ``BUFx6f``), each sized by timing every size on all of a stage's buffers
at once. Each trial ran the whole tree stage on the first pass's placement
(``build/l8/5_place.odb``) or on the eleventh release build's, on 8 threads.
Figures are port register arrivals about the register mean at SS on
placement estimates, on the stage's arrival measure:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Color converter (ps)
     - Register tree (ps)
   * - first pass (0a8e0bc), derivative, midpoint
     - trees moved as wholes
     - -37.2 to +24.1
     - -22.0 to +29.8
   * - a, derivative
     - leaves moved to any net of their tree, leaf nets included
     - -13.6 to +60.6
     - -18.6 to +42.7
   * - b, derivative
     - branch nets only, one delay buffer
     - -20.1 to +24.0
     - -0.1 to +27.7
   * - c, derivative
     - two delay stages
     - -8.4 to +23.9
     - -0.2 to +19.7
   * - d, derivative
     - late branches moved first, sizes timed together
     - -8.4 to +23.6
     - +4.6 to +20.5
   * - e, derivative (committed)
     - every leaf timed before any change in a pass
     - -9.0 to +23.8
     - -0.6 to +22.8
   * - e, base, late
     - the same
     - -7.0 to +10.1
     - -11.8 to +12.5
   * - f, base, midpoint
     - the same
     - -5.4 to +10.3
     - -9.9 to +11.6

Trial a hung twelve leaves on one leaf net, whose own port registers then
arrived 60 ps late, so leaf nets are never feeds. In trials c and d a leaf was
timed after other leaves of the same pass had already been changed and before
the parasitics were estimated again, so the second delay stage read -25 ps
where the first had left +2 ps, and overshot by about 20 ps. Trial e times
every leaf and every candidate net before any change of a pass. In the
derivative, two late leaves remain near +23 ps with no earlier net in reach:
``clkbuf_leaf_78`` of the color converter and ``clkbuf_leaf_82`` of the
register tree.

After the stage's repair, trial e of the derivative had +2.6 ps of setup,
+12.0 ps of hold and 1,584 hold buffers (first pass +5.1 ps, +12.0 ps,
1,581). Trial f of the base had -16.4 ps of setup after the stage and, at
global route after repair, +4.2 ps of setup, +14.0 ps of hold and 2,328 hold
buffers, against +4.1 ps, +13.7 ps and 2,035 in the eleventh build. With the
midpoint no longer 57 ps off on the base, both configurations took it for the
validation pass below, and the base went back to the late arrival after it.

Timing ECO targets
------------------

The first pass's worst setup path runs from
``u_coef.u_color_converter.captured_word[98]`` at (115.3, 74.0) um, by bank
1's channel, to ``buffer[0][151]`` at (220.4, 57.8) um, by the ``px_`` pins.
Its ``SDFHx1`` drives 62 um of wire to a repair buffer, and the sum's clamp
takes a detour of 60 um through a ``NAND2`` at y = 128 um. Global-route
repair had left it at +5.0 ps, its margin, and the hold repair after it took
it to +2.2 ps. The worst shift hold path runs from a register-tree flop of
the lifting control to ``g_slice[1].u_slice.predict_odd``, whose clock
arrives 76 ps later at FF. Hold repair at global route saw it above its
14 ps margin, extraction took about 12 ps, and the timing ECO left it at
+2.2 ps, above its 1 ps target.

The timing ECO times each corner and mode as sign-off does, so its targets
set the margins that the block keeps. They are now 5 ps of setup and 6 ps of
hold, the hold margin being what flat timing of a chip takes from a block.
On the first pass's ``7_route.odb`` in a scratch folder:

.. code-block:: text

   eco: u_coef.u_color_converter.captured_word[98]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 2.0 to 30.6 ps at u_coef.u_color_converter.buffer[0][151]$_DFFE_PP_/D
   eco: 1 swaps for setup and 10 for hold
   eco: before, worst setup 2.0 ps, worst hold 1.0 ps
   eco: after, worst setup 10.7 ps, worst hold 6.1 ps

The sessions' figures before repair include the swaps of the sessions before
them. The setup swap of ``captured_word[98]`` to SLVT cut FF hold on another
path to +1.0 ps, and the FF sessions' hold swaps then took every corner and
mode to at least +6.1 ps. The stage took 1,270 s against 491 s with the old
targets, and no wire changed.

Validation pass
---------------

Before any release run, both configurations were taken through routing and
sign-off on the new scripts, stage by stage, from a worktree of commit
b78de3d with the first pass's and the eleventh release build's placements.
The tree stages were trials e (derivative) and f (base) above, run with that
commit's ``flow/cts.tcl``. Global routing, detailed routing, the timing ECO
and the final files ran as ``make`` runs them, on 8 threads. The derivative
then got its views and a full ``signoff run signoff/tile_decoder_l8.toml``
and ``scripts/check_all.sh``. The base got ``signoff run
signoff/tile_decoder.toml`` without faults, mutants, coverage and record,
because its views were not written, and its CTRL reset ECO was not run.

Detailed routing took 56.5 min for the derivative (peak 32.5 GB) and 57 min
for the base, and left 0 markers in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, first pass
     - Derivative, validation
     - Base, validation
   * - setup at global route, repaired (estimate)
     - +2.2 ps
     - +1.5 ps
     - +4.2 ps
   * - routed, before the timing ECO
     - setup +2.0 ps, hold -1.0 ps
     - setup +11.2 ps, hold -1.0 ps
     - setup -14.5 ps, hold -2.1 ps
   * - after the timing ECO
     - setup +2.0 ps, hold +2.2 ps (targets 1 ps)
     - setup +11.2 ps, hold +5.8 ps (targets 5 and 6 ps)
     - setup +6.5 ps, hold -0.2 ps (targets 5 and 6 ps)
   * - port skew at SS, TT, FF
     - 39.4, 40.7, 42.9 ps
     - 35.8, 37.8, 37.8 ps
     - see below
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL on ``electrical`` alone
     - see below

The derivative's sign-off passed every check but ``electrical``: one pin,
``_103049_/Y`` (an ``AOI21x1`` that drives one flop of lifting slice 0 92 um
away), carried 23.16 fF at SS against its 23.04 fF limit. Global routing had
estimated that net at 17.9 fF, under the 10% load margin of its repair, and
the timing ECO's load count read 0, although its own extraction holds the same
22.63 fF of wire as sign-off's. Global-route repair now keeps a 30% load
margin, which buffers 16 more nets of that database. That fix was not run
through routing. Faults were caught 15 of 15, the goals passed 7 of 7 (die
area 42,622.36 um2, 1.592 : 1, 8,576 and 9,871 cycles), power was 42.4 mW
and the drop 1.50%. The project's checks ran on the derivative's final files.

Port skew fell from 42.9 ps to 37.8 ps at FF, and the farthest register is now
``u_coef.u_color_converter.output_done``, 37.8 ps after the mean. It sits on
``clknet_leaf_78`` of the color converter's tree at x = 11 um, by the west
edge where ``irq`` leaves, while the rest of that tree lies east of x = 160
um. No net of its tree is within 30 um, so the stage could not move the leaf,
and the tree stage had it at +23.8 ps on estimates. Setup rose to +11.2 ps,
because the routed timing was better than at global route, and the timing
ECO's hold swaps took hold from -1.0 to +5.8 ps, short of the 6 ps target by
one shift hop.

.. image:: ../doc/layout_l8_validation.png

The picture (``doc/layout_l8_validation.png``, made by
``scripts/placement_image.tcl`` from the validation pass's
``build/l8/6_final.odb``) shows the derivative's routed layout.

The base's routed database missed setup by 14.5 ps on the accumulator's write
data to ``g_bank[0]`` and hold by 2.1 ps on a scan hop from
``u_coef.u_accumulator.g_row[0].u_row.keep_select[3]`` to
``g_slice[0].u_slice.word[49]``. The timing ECO closed setup with an SLVT
flop, but hold on that hop stayed at -0.2 ps at FF in shift, since the hop
has no cell between the flops and the launching flop was already swapped.
Sign-off, without faults, mutants, coverage and the views, failed ``slack``
on that hold alone (41 of 42 items) and passed ``electrical``, 13 of 13.
The eleventh build's base, on the old tree stage, came out of routing at
+15.6 ps of setup and -1.0 ps of hold. The base on the new tree stage is
therefore not ready for its release run, and which tree stage it takes is to
be decided on routed trials of both.

The validation pass's sign-off figures of the derivative, which the README
gave until the release run, were these (``build/signoff_l8`` of that pass,
scripts of b78de3d, the tree stage of trial e):

.. list-table:: Derivative, validation pass, sign-off figures
   :header-rows: 1

   * - Figure
     - Validation pass
   * - sign-off
     - SIGNOFF FAIL on ``electrical`` alone (one pin at 23.16 fF against
       23.04 fF); every other check passed
   * - ``CTRL`` after a core reset
     - ``0x00000000``
   * - power in the workload at SS (estimate), leakage
     - 42.4 mW, 2.77 mW
   * - hold buffers in the final database
     - 2,070
   * - cells at synthesis, final; cell area
     - 99,719, 105,677 (1,280 spare); 13,695 um2
   * - spare cells
     - 80 clusters, 156.3 um2 (1.29%), every row site within 14.5 um
   * - tile time, workload and dense runs
     - 8,576 and 9,871 cycles
   * - outline
     - 260.496 x 163.620 um, 42,622.4 um2, 1.592 : 1
   * - bench, mutants, coverage
     - 15 of 15 items in 11 runs; 29 of 30 and 20 of 20; 99.9% and 99.75%
   * - faults
     - 15 of 15 caught
   * - setup at SS
     - +11.2 ps; shift +4.30 ns
   * - hold at FF
     - +7.8 ps functional, +5.8 ps shift
   * - clock-pin slew; port skew at SS, TT, FF
     - 33.5 ps; 35.8, 37.8, 37.8 ps
   * - router markers, SLVT share, static drop
     - 0; 8.03%; 1.50%
   * - gate-level bench, equivalence, DRC, LVS
     - pass
   * - project checks on the final files
     - 11 of 11

After the validation pass
-------------------------

Global routing was run again from trial e's tree with the 30% load margin of
d46d988, in a scratch folder. Repair found 14 load misses and inserted 268
buffers in 135 nets, against 240 in 121 with the 10% margin, and the
``AOI21x1`` net is now driven through a ``BUFx4f`` 14.6 um from it. Setup
(+1.5 ps), hold (+11.5 ps) and the hold buffers (2,070) did not move, and
the cells rose from 105,677 to 105,705. That database was not routed.

For the base's choice of tree stage, global routing was run on trial e's
base tree (late arrival, with the port-register balancing) with the same
script: +4.9 ps of setup, +14.0 ps of hold and 1,723 hold buffers, against
+4.2 ps, +14.0 ps and 2,328 on trial f's midpoint tree. Its detailed routing
took 49 min and left 0 markers, and the routed database had +17.7 ps of setup
at SS against the midpoint tree's -14.5 ps. The timing ECO took hold from
-0.5 ps at FF to +6.3 ps with 23 Vt swaps, and its final timing of the
repaired database gave +17.7 ps of setup and at least +6.3 ps of hold in both
modes at SS, TT and FF. No sign-off ran on it. The base therefore takes the late arrival with the port-register
balancing (``TD_CTS_ARRIVAL`` = ``late``, its default again), and the
derivative the midpoint.

Release runs at 37541da
-----------------------

Commit 37541da changed two things before the release runs. The timing ECO
now reports slew and load as the worst slack against the Liberty limits,
because the timer's count of load misses read 0 on the derivative's
validation database where its worst slack read -0.12 fF at SS and -0.23 fF at
FF, as sign-off did on ``_103049_/Y`` (one ECO session of each corner was run
on that database to see it). And each detailed-routing step of the make flow
holds a lock file, so that two builds on one machine route one at a time.

``make signoff-l8 SIGNOFF_FLAGS=--record`` and ``make signoff
SIGNOFF_FLAGS=--record`` were started 20 s apart at 18:04 on two fresh clones
of 37541da, each in an empty build folder with the lock beside it. Memory
was logged every 30 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Derivative (``build/l8``)
     - Base and ECO (``build/flow``, ``build/eco``)
   * - placement, tree, global route
     - 18:04 to 18:48; global route +2.5 ps of setup, +11.5 ps of hold,
       2,157 hold buffers (estimates)
     - 18:04 to 18:44; global route +4.9 ps, +14.0 ps, 1,722 hold buffers
   * - detailed routing
     - waited for the lock until 19:31; stopped by the kernel out of memory
       at 20:14 (see below)
     - 18:44 to 19:31, 42 min, 0 markers, peak 30.9 GB
   * - timing ECO
     - not reached
     - setup +17.6 ps, hold -0.3 ps before and +6.8 ps after, at SS, TT and
       FF in both modes (the ECO's own timing)
   * - CTRL reset ECO
     - not applicable
     - 4 nets rerouted, 0 router markers in 75 s
   * - sign-off
     - not run
     - base SIGNOFF PASS, 30 checks; ECO SIGNOFF FAIL on ``routing`` alone
       (30 checks passed)
   * - project checks
     - not run
     - 11 of 11 on each database

The derivative's detailed routing reached 22 markers after its sixth pass (13
shorts and 9 spacings, all on M3), against 9 in the validation pass. Its
first stubborn-tile pass then grew from 32 GB to 49 GB in two minutes, and
the kernel stopped the router (``Out of memory: Killed process ...
anon-rss:48964252kB``). Nothing else of size ran then: the base was waiting
for the lock, and the machine's other processes held under 3 GB. The make
target then began to route again for the unrepaired final files, and the
run was stopped by hand. The validation pass had needed 2 min and no more
memory for its stubborn-tile pass with 9 markers; the fifth release build's
buffering ECO had been stopped the same way with 22 markers (run record
*Release build*). A detailed routing of the release run's global-route
database at 4 threads, in a scratch folder, was stopped twice by the kernel
while other runs of this session used memory beside it (the base's two
sign-off runs, and a trial of the ECO's routing). The third time it had the
machine alone. Its passes took 24, 28 and 20 minutes, peaking at 29.8 GB
against 30.7 GB at 8 threads, and after the sixth pass it had the same 22
markers. Its first stubborn-tile pass then grew from 31 GB at 23:20 to 48 GB
at 23:24, and the kernel stopped it at 46.5 GB reported, 80% through the
pass. Fewer threads therefore do not bound that pass, and the flow keeps 8.

The base's sign-off figures at 37541da, against release 1.2's base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base
     - Base at 37541da
   * - setup at SS
     - +15.6 ps
     - +17.6 ps
   * - hold at FF, functional and shift
     - +3.6 ps, +1.6 ps
     - +8.8 ps, +6.8 ps
   * - port skew at SS, TT, FF
     - 26.7, 25.6, 26.9 ps
     - 17.0, 19.7, 24.1 ps
   * - clock-pin slew at TT
     - 42.9 ps
     - 31.3 ps
   * - mean insertion delay of ``clk`` at SS and FF
     - not given
     - 326.7 and 206.8 ps
   * - cells in the final database, cell area
     - 80,929, 10,580 um2
     - 80,632, 10,550 um2
   * - hold buffers
     - 2,035
     - 1,722
   * - SLVT share
     - 6.37%
     - 6.31%
   * - power in the workload at SS (estimate), leakage
     - 36.27 mW, 2.25 mW
     - 36.28 mW, 2.24 mW
   * - static drop at SS, worst rail
     - 1.61%
     - 1.67% (VSS)
   * - faults, mutants, coverage
     - 12 of 12; 29 of 30 and 20 of 20; 99.9%, 99.75%
     - 13 of 13; the same; the same

Hold rose because the timing ECO now keeps 6 ps against 1 ps, port skew fell
because the tree stage balances the port registers' branches and leaves
after the macro feeds, and the clock-pin slew fell with the leaf split of
release 1.2's clock-pin slew record. The fault ``liberty_early_delays_late``
is the thirteenth. The drop rose 0.06 points with the new tree.

The ECO's sign-off failed its routing check on two corner spacings of the
rerouted core reset net, ``net10119``, which the CTRL reset ECO rerouted
whole: against ``_059977_`` on M2 at (11.999, 38.205) um and against
``net11549`` on M3 at (7.875, 79.476) um. Both neighbours were held as
special wiring during the ECO's routing, the blind spot that the README has
listed since release 1.2. Every other check of the ECO passed, 5 nets
rerouted against the bound of 8.

Two changes to the ECO's routing were tried on the base's database in a
scratch folder, and neither is kept:

- Leaving to the router every net with a wire within 0.05 um of the touched
  nets' guides (328 nets, 0.05 um being above the largest spacing of the
  technology LEF on M2 to M7): the router left 0 markers, but it moved 39
  nets (bound 8), and sign-off's routing check found 5 corner spacings
  between moved nets and held ones.
- Keeping every other net regular with its wire and without guides: the
  router worked on the whole block and had 140 markers when it was stopped
  after 20 minutes.

ECO routing checked by the router's own checker
-----------------------------------------------

The router's rule checker (``drt::check_drc``), run over the area of the
touched nets' guides on the ECO's database from the release run at 37541da
with every net regular, names both corner spacings that sign-off reported
(``net10119`` against ``net11549`` and against ``_059977_``), and 61 other
markers that name no touched net and that the same check finds on the base
as well. The ECO's routing now runs in rounds (CTRL reset ECO, *Routing and
timing*): after each round the checker reads that area, and each held net in
a new marker with a rerouted net is left to the router in the next round.

Run in a scratch folder on the base's final database of the release run at
37541da, at 4 threads (log ``build/eco`` of that folder):

.. code-block:: text

   eco: the router's check finds 61 markers of the base in the area
   eco round 1: new marker Corner Spacing on M3 at (7.8660, 79.4750) - (7.8840, 79.4780): net:net10119 net:net11549
   eco round 1: new marker Corner Spacing on M2 at (11.9980, 38.1960) - (12.0010, 38.2140): net:_059977_ net:net10119
   eco round 1: 2 new markers, 2 held nets to leave to the router: net11549, _059977_
   eco round 2: 0 new markers, 0 held nets to leave to the router:
   eco: round 2 clean; 6 nets were left to the router: clknet_4_12__leaf_u_core_registers.register_clk, _002560_, net11521, _002538_, net11549, _059977_
   eco: 705 s

``signoff run signoff/tile_decoder_eco.toml --only routing,frozen`` on its
final files: ``frozen`` passed (0 cells added, removed, moved or resized; 6
nets rerouted against the bound of 8) and ``routing`` passed every item
(0 violations, 0 shorts, 0 opens) except the pending row's own item, which
asks for the row ``tile_decoder_eco:routing`` to be removed; it is removed.
The full sign-off of the ECO comes with the next release run.

The derivative's last markers: the grid's stack pads
----------------------------------------------------

The release run's global-route database of the derivative (commit 37541da)
was routed again in a scratch folder, alone on the machine at 8 threads, with
the router stopped after its sixth pass (``-droute_end_iter 6``) and a marker
report after every pass. The passes took 13.3, 15.5, 10.4, 5.7 and about
0.5 min, peaking at 32.6 GB, and again left 22 markers, all on M3 (13 shorts,
9 spacings). Every one is between a signal net and VDD or VSS. A script that
lists the supply shapes within 0.4 um of four of them finds in each case the
stack from an M2 rail to an M9 strap, whose ``VIA23`` and ``VIA34`` pads on M3
are 0.37 um wide (four cut columns) and lie on every rail of the strap's net:

.. code-block:: text

   Short  net11939 / VSS  (111.024, 19.963) - (111.042, 19.997) on M3
     VSS VIA34_1_4_114_114 (110.889, 19.963) - (111.271, 19.997), under the M9 strap at x = 110.28 to 111.88 um
   Short  _034142_ / VDD  (159.840, 75.313) - (159.858, 75.347) on M3
     VDD VIA34_1_4_114_114 (159.489, 75.313) - (159.871, 75.347), under the M9 strap at x = 158.88 to 160.48 um
   Short  _015180_ / VDD  (51.840, 73.693) - (51.858, 73.727) on M3
     VDD VIA34_1_4_114_114 (51.489, 73.693) - (51.871, 73.727)
   Spacing net3243 / VSS  (240.660, 99.917) - (240.678, 99.931) on M3
     VSS VIA34_1_4_114_114 (240.489, 99.883) - (240.871, 99.917)

Each signal wire runs north to south on M3 through the pad, or ends on it,
next to a pin under the strap (``_034142_`` fans out to 16 ``AO22x1`` inputs
within 6 um of that strap). The third release build of the base had met the
same pads on its last markers, and its stubborn-tile passes had peaked at
40.9 GB against 29.4 GB in the first passes (run record *Release build*);
fewer columns were then set aside because they change every stage from the
grid on. The
derivative has 17% more cells for each um2 of die than the base (105,677 in
42,622 um2 against 80,632 in 37,962 um2), so the pads cost it more.

Commit 3a02585 gives the derivative two columns (``TD_STACK_COLUMNS`` = 2 in
its make settings; the base keeps four). The power-grid stage run on the
release run's ``3_scan.odb`` with two columns gave pads of 0.154 um on M3
(``VIA34_1_2_114_114``) and an M8 pad of 0.188 by 0.040 um, which pdngen
widened to M8's minimum area of 0.00752 um2, and ``check_power_grid`` found
every shape of both nets connected. The same commit has sign-off runs take the
routing lock as well, because the base's two sign-off runs need 27 GB (memory
log of the release runs at 37541da) and the derivative's routing 33 GB.

Release runs at 3a02585
-----------------------

``make signoff-l8 SIGNOFF_FLAGS=--record`` and ``make signoff
SIGNOFF_FLAGS=--record`` were started at 00:47 and 00:58 on 2026-12-26, on
two fresh clones of commit 3a02585, each in an empty build folder with the
lock beside it. At 00:59, before any sign-off, both clones were moved to
commit f881779, which changes only documents and ``signoff/pending`` (the
derivative's load row removed, since sign-off fails a row with nothing under
it); no input of a build stage changed. The lock kept the two detailed
routings and the sign-off runs apart. Memory was logged every 30 s; the
largest use was the derivative's routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Derivative (``build/l8``)
     - Base and ECO (``build/flow``, ``build/eco``)
   * - tree, repaired (estimates)
     - hold +12.0 ps, 1,584 hold buffers
     - setup -9.4 ps, hold +12.0 ps, 1,366 hold buffers
   * - global route, repaired (estimates)
     - done 01:33; setup -0.2 ps, hold +7.8 ps, 2,275 hold buffers, 105,914
       cells
     - done 01:32; setup +4.9 ps, hold +14.0 ps, 1,722 hold buffers, 80,632
       cells
   * - detailed routing
     - waited for the lock until the base's routing ended; 39.2 min, peak
       32.1 GB; markers after each pass 19,717, 2,371, 1,304, 28, 1, 1 and
       0 after the stubborn-tile pass 6
     - 41.3 min, peak 27.0 GB; 18,761, 2,536, 1,991, 85, 13, 12, 12, 5, then
       2 from pass 8 to pass 34, and 0 after pass 35
   * - timing ECO
     - routed setup -12.9 ps and hold +4.1 ps; 2 swaps for setup and 2 for
       hold; after it +7.0 ps and +6.5 ps
     - routed setup +17.9 ps and hold -0.9 ps; 23 swaps for hold; after it
       +17.9 ps and +6.6 ps
   * - CTRL reset ECO
     - not applicable
     - two rounds in 440 s: round 1 found three new corner spacings (M3
       ``_000304_`` against ``net11521``, M3 ``_000307_`` against
       ``_011396_``, M4 ``net10119`` against ``net11251``), round 2 with
       those three nets left to the router found none
   * - sign-off
     - 03:41 to 04:08, **SIGNOFF PASS**, 30 checks
     - **SIGNOFF PASS** for the base (30 checks) and the ECO (31 checks);
       the ECO rerouted 5 nets against the bound of 8
   * - project checks
     - 11 of 11
     - 11 of 11 on each database; the run ended at 03:51

The derivative's routing took 39 min against the validation pass's 56.5,
and the release run at 37541da was stopped after 43 min: with two-column
stacks its third pass left 28 markers against 100, and its guide-tile
passes 1 against 22. The base, with four-column stacks, held two markers
from pass 8 to pass 34, as its third release build had held the last
markers against the stack pads; its pass 35 cleared them.

The derivative's setup came out of routing at -12.9 ps at SS against the
validation pass's +11.2 ps, on the same scripts save the grid stacks and the
30% load margin, and its timing ECO took it to +7.0 ps with two SLVT swaps.
Sign-off's worst load is now 17.59 fF at FF on ``_103724_/Y`` against
23.04 fF, where the validation pass had 23.16 fF on ``_103049_/Y``. Port skew
is 35.4, 37.3 and 37.4 ps at SS, TT and FF, at the same register as in the
validation pass, ``u_coef.u_color_converter.output_done``. The static drop
is 1.62% on VSS and 1.10% on VDD, both at clock buffers in the macro row,
against 1.50% in the validation pass with four-column stacks.

Insertion delay of release 1.3
------------------------------

``scripts/report_clock_insertion.tcl`` was run, one corner a session, on the
release runs' final databases with the parasitics that their sign-off
extracted (``build/eco`` with ``build/signoff_eco/parasitics``, and
``build/l8`` with ``build/signoff_l8/parasitics``). It first stopped on both
with ``FAIL report_clock_insertion: 854 drivers have no parasitics`` (1,200 on
the derivative), every one the output of an unused spare cell, which no net
joins, so the script had not been run since release 1.2 added the spares. It
now counts output pins on no net apart, as it counts the unread inputs, and
still stops on any other driver without parasitics. Printed lines:

.. code-block:: text

   base (ECO database)
   SS     clk      registers    9476    290.0    326.8    350.7
   SS     clk      macros          8    292.7    317.1    343.0
   SS     reg_clk  registers      54     57.7     59.0     60.3
   FF     clk      registers    9476    182.6    206.9    233.1
   FF     clk      macros          8    178.8    197.5    220.6
   FF     reg_clk  registers      54     35.5     36.6     37.7
   derivative
   SS     clk      registers   11404    302.6    339.0    388.1
   SS     clk      macros          8    326.3    331.3    339.8
   SS     reg_clk  registers      54     56.1     58.2     59.6
   FF     clk      registers   11404    178.6    212.8    259.1
   FF     clk      macros          8    202.5    206.6    213.5
   FF     reg_clk  registers      54     34.5     36.3     37.4

The ``clk`` register means equal sign-off's ``clock_arrival`` figures of the
same runs (326.8 and 206.9 ps, 339.0 and 212.8 ps). The integration notes
give these tables.
