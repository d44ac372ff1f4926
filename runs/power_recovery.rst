Power and area recovery
=======================

Release 1.0 (commit 146744a, the seventh release build) gave 54.1 mW on the
sustained workload at SS and held 9,222 hold buffers in its final database.
This record reads where both come from, on that build's own sign-off folder
and final database, and gives the reason for each change of release 1.1. The
macro has a typical view only, so every power figure here is an estimate.

Where the power goes
--------------------

``scripts/power_report.py`` reads sign-off's instance power table and the
workload's activity (49,739 cycles of ``clk`` at 0.944 ns, SS). Its totals
equal sign-off's figures. The locked configuration adds 2.0 mW to each macro
instance, so 16.0 mW of the macros' 40.0 mW is fixed and no change here can
reach it.

.. list-table:: Release 1.0, workload power at SS
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share
   * - macros (Liberty part 24.0, fixed part 16.0)
     - 8
     - 39.99
     - 73.9%
   * - registers
     - 9,532
     - 5.19
     - 9.6%
   * - clock buffers
     - 746
     - 4.25
     - 7.9%
   * - other logic
     - 191,941
     - 4.21
     - 7.8%
   * - hold buffers
     - 9,222
     - 0.46
     - 0.8%
   * - clock gates
     - 10
     - 0.01
     - 0.0%
   * - total (leakage 2.38)
     - 211,459
     - 54.11
     - 100%

Each macro's Liberty part is 3.0 mW, of which 2.85 mW is internal power on its
clock pin, charged on every edge whether ``ce_in`` is high or not. Every macro
sees 49,740 clock edges, one a cycle. The accesses are far fewer:

.. list-table:: Release 1.0, macro accesses on the workload
   :header-rows: 1

   * - Macros
     - Cycles with ``ce_in`` high
     - Share of cycles
     - Clock edges
   * - chunk RAM 0 and 1
     - 2,060 and 2,058
     - 4.1%
     - 49,740 each
   * - coefficient banks 0 to 5
     - 20,480 each
     - 41.2%
     - 49,740 each

A macro clock gate that opens only on an access would take about 15.5 mW off
the macros' Liberty part. This is the reason for the first RTL change.

The registers' clock power follows their clock gates. Five groups carry most of
it:

.. list-table:: Release 1.0, register groups (per ``clk`` cycle)
   :header-rows: 1

   * - Group
     - Flops
     - Power (mW)
     - Clock edges
     - Output toggles
   * - input header slots
     - 854
     - 0.918
     - 1.000
     - 0.0000
   * - input, other registers
     - 514
     - 0.564
     - 1.000
     - 0.0156
   * - each lane
     - 453
     - 0.40 to 0.41
     - 0.753
     - 0.05 to 0.06
   * - line registers of each lifting slice
     - 1,040
     - 0.25 to 0.26
     - 0.146
     - 0.03
   * - lifting control, sequencer
     - 189, 174
     - 0.213, 0.195
     - 1.000
     - 0.02

The header slots hold the lengths, steps and tile of two layer headers. They
are clocked in every cycle and change in almost none, since they load only on a
header's beats. They take 17.7% of the register power, so a gate of their own
is justified, and it is the second RTL change.

The line registers of the lifting slices hold 33% of the flops but only 14.6%
of the clock edges reach them, because each slice is already gated while it is
idle. A finer gate inside a slice would save a share of 0.25 mW a slice, so
none is added. The input's other registers, the lifting control and the
sequencer are control state that is read and written in most cycles of a pass,
with no register group idle for long enough to gate on its own.

Where the hold buffers sit
--------------------------

``scripts/hold_buffer_sites.tcl`` follows every chain of hold buffers in the
final database to its loads and sorts it by the first load found. All 9,222
are ``BUFx2``, because the flow's rule against fractional-drive cells
(``*xp*``) also bars the kit's hold cells ``HB1xp67`` to ``HB4xp67``.

.. list-table:: Release 1.0, hold buffers by site
   :header-rows: 1

   * - Site
     - Hold buffers
   * - scan hops (scan input of the next flop)
     - 5,732
   * - macro inputs, directly or through the write-data and address logic
     - 2,796
   * - input ports (282 of them through logic into the bitstream input)
     - 285
   * - logic and registers of other units (lifting slices 67, sequencer 32)
     - 409

Of the 9,509 scan hops between two flops, 3,569 join flops on one clock leaf
and took 7 hold buffers. The other 5,940 join two leaves and took 5,723. The
chains are stitched by location before the tree is built, so the hops cross
leaf borders freely. A hop inside one leaf has the flop's clock-to-output as
its margin, so ordering each chain leaf by leaf removes most of the scan hops'
buffers at the cause.

The macro inputs need their margin because of the macro's own hold
requirement and the flow's extra 10 ps of hold uncertainty at the macro pins
(*Global-route estimates against extraction*). Chains of ``BUFx2`` at about
10 ps each are the costly way to build that margin, and the kit's hold cells
give it in fewer cells.

Clock arrival at the registers
------------------------------

``scripts/clock_arrival_spread.tcl`` times the final database at FF on
sign-off's parasitics and groups the core-clock registers by their clock gate.
The 9,478 registers are clocked from 179.6 to 247.2 ps, 67.6 ps apart, around a
mean of 206.4 ps.

.. list-table:: Release 1.0, register clock arrival at FF
   :header-rows: 1

   * - Branch
     - Registers
     - Mean (ps)
     - Range (ps)
   * - ungated
     - 1,992
     - 205.3
     - 185.8 to 247.2
   * - color converter
     - 1,107
     - 205.8
     - 193.6 to 231.1
   * - lanes 0 to 3
     - 453 each
     - 213.1 to 217.8
     - 206.3 to 222.9
   * - lifting slices 0, 1, 2
     - 1,394 each
     - 191.9, 213.0, 202.8
     - 179.6 to 227.7
   * - chunk control, core registers
     - 203, 182
     - 216.3, 206.8
     - 195.7 to 220.2

The gated branches' means lie within 26 ps of each other. Most of the spread
is inside the ungated tree (61 ps) and the lifting slices (30 to 33 ps each),
which are the largest branches.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason in this record
   * - a clock gate before each macro, enabled by its ``ce``
     - macros idle in 58.8% and 95.9% of the workload's cycles
   * - a clock gate on the input's header slots
     - 854 flops clocked every cycle and changing in almost none
   * - scan chains reordered leaf by leaf after the tree
     - 5,723 of 9,222 hold buffers on hops between leaves
   * - hold repair with the kit's hold cells
     - chains of ``BUFx2`` at the macro inputs and elsewhere
   * - input port hold repaired before routing to sign-off's budget
     - the last hold miss of release 1.0 is on ``scan_in[10]``, where no swap
       was left
   * - the ECO timed as sign-off times, each corner alone, both modes
     - the ECO's two-corner session picked another port reference register
       than sign-off

Trial build
-----------

The changes were first run together from synthesis to global routing in a
side folder, on the committed RTL and flow except that its placement stage
still repaired hold with ``BUFx2``. The first attempt at the clock tree stage
stopped in the chain reorder, whose search took the scan input port for the
chain's end, and balanced all eight macros as one pair, because the escaped
brackets of the bank names missed the pair pattern. A second attempt balanced
by pairs, but two pairs moved between two trunk nets on every pass, one 22 to
28 ps early and the other 52 to 100 ps late, because the wire to a far net
overshoots. The stage now feeds each pair through a buffer of its own, tries
each net once for a pair, returns to the best net met and sizes the feed
buffer. The third attempt gave these lines:

.. code-block:: text

   cts: clkbuf_macro_pair_2 is BUFx12f_ASAP7_75t_L, the pair +2.4 ps from the mean
   cts: scan hops between core-clock leaves, 6119 before reordering and 915 after
   clock tree repair: worst setup slack at slow -0.697775 ps
   clock tree repair: worst hold slack at fast 12.006396 ps
   route: global routing has no overflow
   global route repair: worst setup slack at slow 4.922618 ps
   global route repair: worst hold slack at fast 14.00062 ps
   global route repair: 80544 cells, 5046 SLVT (6.3%), 587 s into the stage

Every macro pin ended within 4.1 ps of the register mean at SS, with a slew
of 24.6 to 25.2 ps. The trial build then ran on to GDS and sign-off with the
new ECO. Sign-off gave 36.3 mW and failed ``clocks`` on the same two items as
the release build below, and ``routing`` on two M3 spacing markers against
the VSS via stacks that the router had left.


.. list-table:: Release 1.0 against the trial build at global routing
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial build
   * - hold buffers added at placement, clock tree, global route
     - 340, 7,377, 1,481 (fourth build); 9,222 in the seventh build's final
       database
     - 392, 1,697, 429; 2,518 in all
   * - of them on scan hops, into the macros
     - 5,732, 2,796
     - 642, 936
   * - scan hops between clock leaves, and their hold buffers
     - 5,940 with 5,723
     - 919 with 640
   * - cells, cell area after global route repair
     - 87,421, 11,252 um2
     - 80,544, 10,668 um2
   * - setup and hold after global route repair
     - +4.4 ps, +11.8 ps
     - +4.9 ps, +14.0 ps

The hold cells are all ``HB4xp67``, which has the best delay for its area. The
input ports took 385 hold buffers against 282, since their hold is now
repaired 6 ps tighter. The sequencer took 223 against 32, on paths from the
header slots, which are now on a gated branch of their own.

Eighth release build
--------------------

The eighth release build is ``make global-route`` and then ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 99d087d, with the locked
limits beside it so that sign-off compared the lock, in an empty build
folder. The two commands were split only so that its detailed routing waited
for the trial build's router, and the build ran from 06:39 to 09:08 on
2026-12-24 with that wait of 22 minutes. The router left no marker. The ECO
made one setup swap. Sign-off gave SIGNOFF FAIL with 28 checks passed and one
failed, ``clocks``, on three items, and the project's checks passed 9 of 10,
the tenth being the floorplan check's chain walk (below). ``make views`` wrote
every view and ``check_views`` read them back.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 437 s
   SIGNOFF FAIL tile_decoder (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   PASS check_macro_clocks: 8 macros, clock edges within 497 of accesses (1% of 49739 cycles)
   PASS count_hold_buffers: 2247 hold buffers (hold*) of 80282 instances, at most 4600

.. list-table:: Release 1.0 (seventh build) against release 1.1 (eighth build)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - workload power at SS (goal at most 48.7 mW)
     - 54.11 mW
     - 36.27 mW
   * - macros, registers, clock network, logic, leakage
     - 39.99, 5.19, 4.35, 4.57, 2.38 mW
     - 24.44, 4.25, 3.63, 3.94, 2.23 mW
   * - each macro's share, chunk RAMs and banks
     - 9.2% each
     - 6.2% and 9.2%
   * - hold buffers in the final database (goal at most 4,600)
     - 9,222 (``BUFx2``)
     - 2,247 (2,246 ``HB4xp67``, 1 ``BUFx2``)
   * - cells at synthesis, in the final database
     - 76,296, 87,421
     - 76,090, 80,274
   * - cell area in the final database
     - 11,094.0 um2
     - 10,493.4 um2
   * - tile time, three layers (goal at most 13,239)
     - 13,239 cycles
     - 13,239 cycles
   * - setup at SS, func and shift
     - +10.5 ps, +4.29 ns
     - +4.9 ps, +4.28 ns
   * - hold at FF, func and shift
     - +5.7 ps, +3.7 ps
     - +3.6 ps, +1.6 ps
   * - SLVT share
     - 5.98%
     - 6.34%
   * - port skew, clock-pin slew
     - 33.0 ps, 36.4 ps
     - 56.2 ps (fails), 77.3 ps (fails)
   * - static IR drop at SS
     - 1.57%
     - 1.43%
   * - wire length
     - 600,607 um
     - 572,441 um

The macros' Liberty part fell from 24.0 to 8.4 mW, and their clock edges now
equal their accesses exactly (``check_macro_clocks``). The header slot gate is
open in 0.2% of the cycles. Leakage fell with the hold buffers. Setup at SS is
5.6 ps thinner, as the review expected from the gate and pin buffer on the
macros' write paths (*Design review*, row 10). Hold in shift at FF is 2.1 ps
thinner, since the ECO now repairs to sign-off's own figure plus 1 ps and not
to an allowance of 8 ps. Its worst path is no longer the ``scan_in`` port path
of release 1.0.

The clock check
---------------

On the eighth build two items failed, both in the register tree that the
tree builder made for release 1.1. The second fix below closed both on the
ninth build.

.. code-block:: text

   port_skew/func/SS/clk 0.056208 ns (at most 0.04715), u_coef.u_color_converter.output_done$_SDFF_PP0_/CLK at 0.3872, mean 0.331; 2 of 402 port registers over
   slew/func/TT 77.318 ps (at most 60), u_sequencer.token_sweep$_SDFF_PP0_/CLK; 2 of 9531 pins over

The tree builder put 12 delay buffers ahead of the ungated register tree,
against 8 in release 1.0, and the register mean at SS rose from 302 to 331 ps.
The color converter's ``output_done`` sits at the west edge, 90 um from the
level of its gated tree that feeds its leaf, and arrives 56 ps after the mean
at SS (46.8 ps at TT, within the bound, and at FF the farthest port register is
another, at 42.6 ps). The sequencer's
``token_sweep`` was left by the tree builder on a trunk net that drives 12
leaf buffers and reaches it 65 um from the driver. The trial build showed the
same two items, so they come from the flow and not from chance.

The first fix was tried on the clock tree stage of the eighth build's
placement, outside the release. It moved every register left on a trunk net
(six of them) to the nearest leaf of its own clock root, and fed each leaf
whose port registers arrived more than 30 ps after the mean from an earlier
net of its own tree. The first part ran as meant. The second moved 31 leaves,
and the long wires to the earlier nets made them later still (``u_input``
port registers from +42 to +68 ps on the stage's estimate), so the attempt
was stopped and not committed.

The second fix (commit 0bc651b) reads the trees as a whole. On the eighth
build at SS, on sign-off's parasitics, the color converter's tree arrived
27.4 ps after the mean of all ``clk`` registers, with its registers from -8.4
to +56.2 ps, and the register tree 2.2 ps after it, from -49.4 to +37.8 ps.
``scripts/clock_tree_arrivals.tcl`` gives these figures from the eighth
build's final database. On the ninth build's final database at SS, with
sign-off's SPEF, it gives the table below (ps, offsets from the mean of all
``clk`` registers). The tree ``clk`` is the ungated register tree, and every
other tree is named by its clock gate.

.. code-block:: text

   clock_tree_arrivals: 9476 registers on clk, mean 320.40 ps at SS
   tree                                         registers     mean  offset     min     max
   clk                                               1142    308.1   -12.3   -41.9   +32.3
   g_lane[0].u_lane.u_clock_gate.u_icg                453    324.6    +4.2   -10.3   +13.7
   g_lane[1].u_lane.u_clock_gate.u_icg                453    322.0    +1.6    -7.0    +9.2
   g_lane[2].u_lane.u_clock_gate.u_icg                453    331.4   +11.0    +4.5   +17.8
   g_lane[3].u_lane.u_clock_gate.u_icg                453    337.8   +17.4    +8.0   +23.4
   u_chunks.u_control_gate.u_icg                      203    331.9   +11.4    +7.3   +16.1
   u_coef.g_slice[0].u_slice.u_clock_gate.u_icg      1394    309.8   -10.7   -33.0    +2.8
   u_coef.g_slice[1].u_slice.u_clock_gate.u_icg      1394    320.5    +0.1   -13.2   +12.9
   u_coef.g_slice[2].u_slice.u_clock_gate.u_icg      1394    328.6    +8.2   -10.0   +28.3
   u_coef.u_color_converter.u_clock_gate.u_icg       1107    307.8   -12.6   -27.4   +12.7
   u_core_registers.u_register_gate.u_icg             182    336.8   +16.4    +8.2   +22.9
   u_input.u_slot_gate.u_icg                          848    332.7   +12.3    -1.0   +27.2

The script's mean equals sign-off's register mean on the ninth build at SS
(320.40 ps), FF (203.03 ps) and TT (244.40 ps), and its latency at each of
the 9,476 registers equals sign-off's to within 0.001 ps at SS on both builds.

An earlier analysis outside the project gave 358.0 ps for the eighth build,
against sign-off's 331.0 ps. It counted the same 9,476 flop clock pins on the
same SPEF at SS, because both leave out the clock gates, the macros and the
lockup latch, which is on ``reg_clk``. The difference is in what is taken as
the arrival. That analysis took the timer's late arrival at each pin, and
sign-off takes the latency midway between the early and the late arrival. The
late arrival carries the 5% late derate and loads each pin with the top of its
Liberty capacitance range, where the early arrival takes the bottom (2.25
against 1.64 fF on a rising ``BUFx16f`` input). It is therefore 19.4 to
32.0 ps above the midpoint at each register, and 27.1 ps on the mean.

.. list-table:: Eighth build, mean clock arrival of the 9,476 ``clk`` registers at SS (ps)
   :header-rows: 1

   * - Arrival
     - As timed
     - Derates set to 1.0
   * - early
     - 303.9
     - 319.9
   * - midway (sign-off and ``clock_tree_arrivals``)
     - 331.0
     - 330.5
   * - late (the earlier analysis)
     - 358.0
     - 341.0

Of the 27.1 ps, the derates give 16.5 ps and the capacitance ranges 10.5 ps.

All 382 port registers that the timer's paths from and to the data ports
find (sign-off counts 402; the other 20 are scan chain ends, timed against
the scan ports, which the stage's list of data ports left out, and from
release 1.2 the stage finds them all) sit
in two trees: 119 in the color converter's, at +12.4 to +58.1 ps, and 263 in
the register tree, at -9.4 to +40.4 ps. These port register figures came from
a second analysis outside the project, on late arrivals against their own
mean, and are not reproduced. Both trees were late as a whole, and
each tree's own span of port registers (46 and 50 ps) fits the bound's 94 ps
window. So the clock tree stage now moves each of these two trees whole,
right after the tree is built: the clock gate's clock pin, or the register
tree's root buffer ``clkbuf_regs_0_clk``, is fed from the net of the top tree
within 60 um whose arrival brings the middle of the tree's port registers to
the mean, and is then sized. The color converter's gate moved from
``clknet_leaf_0_clk`` to ``clknet_1_1__leaf_clk``, 9 um away, and became an
``ICGx2``. The register tree's root moved from the fourth delay buffer's net
to the third's, and became a ``BUFx6f``; the idle delay buffer was removed.
The registers left on trunk nets move to the nearest leaf of their root, as
in the first fix. A version that moved every gated tree to the mean was
stopped after three passes: the long wires it put on the top tree's nets
moved every tree on them, and the mean rose by 39 ps.

On the eighth build's placement, with the stage's own estimates, the port
registers then span:

.. code-block:: text

   stage, corner        eighth build           second fix
   clock tree, SS       +3.1 to +86.0 ps      -29.7 to +42.4 ps
   clock tree, FF       +3.5 to +64.8 ps      -19.0 to +48.1 ps
   global route, SS     +4.1 to +75.7 ps      -27.1 to +48.5 ps
   global route, FF     +4.9 to +61.9 ps      -17.1 to +54.4 ps
   worst register clock-pin slew at SS, clock tree: 117.5 ps against 31.3 ps

The global-route figures were taken on a side run of that stage with 6
threads. Setup after the clock tree stage's repair was +5.4 ps (against
-0.7), and it held 1,814 hold buffers (against 1,789).

Ninth release build
-------------------

The ninth release build is ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 0bc651b, with the locked limits beside it so
that sign-off compared the lock, in an empty build folder, alone on the
machine. It ran from 14:57 to 17:10 on 2026-12-24. Its placement database
was byte for byte the eighth build's, and its clock tree stage gave the same
figures as the side run above. The router left no marker. The ECO timed six
sessions and found nothing under its 1 ps target, so the routing went to the
final files unchanged. Every sign-off check passed, ``clocks`` included, but
the run failed on the three pending rows, because their items no longer
failed:

.. code-block:: text

   pass port_skew/func/SS/clk 0.031335 ns (at most 0.04715), u_sequencer.outputting$_SDFFE_PP0P_/CLK at 0.3517, mean 0.3204; 0 of 402 port registers over
   pass port_skew/func/TT/clk 0.035566 ns (at most 0.04715), u_sequencer.outputting$_SDFFE_PP0P_/CLK at 0.28, mean 0.2444; 0 of 402 port registers over
   pass port_skew/func/FF/clk 0.039051 ns (at most 0.04715), u_sequencer.outputting$_SDFFE_PP0P_/CLK at 0.2421, mean 0.203; 0 of 402 port registers over
   pass slew/func/TT 23.958 ps (at most 60), u_sequencer.token_first$_SDFF_PP0_/CLK; 0 of 9531 pins over
   fail pending/port_skew/func/SS/clk nothing fails under the pending row tile_decoder:clocks:port_skew/func/SS/clk: remove the row
   SIGNOFF FAIL tile_decoder (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   check_all: 10 passed, 0 failed

Commit 0fe9a98 emptied the pending list, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again on the same clone and build folder. Every
flow stage and view was up to date, so only sign-off and the project's checks
ran:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 416 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tile_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS count_hold_buffers: 2288 hold buffers (hold*) of 80314 instances, at most 4600
   PASS check_macro_clocks: 8 macros, clock edges within 497 of accesses (1% of 49739 cycles)
   check_all: 10 passed, 0 failed

It ran from 17:10 to 17:35. Its figures equal the first run's, all but the
RTL simulation's time. ``runs/signoff.csv`` is as that second run wrote it.

.. list-table:: Release 1.0 (seventh build) against release 1.1 (eighth and ninth builds)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Eighth build
     - Ninth build (release 1.1)
   * - sign-off
     - PASS
     - FAIL on ``clocks``
     - PASS
   * - workload power at SS (goal at most 48.7 mW)
     - 54.11 mW
     - 36.27 mW
     - 36.28 mW
   * - macros, registers, clock network, logic, leakage
     - 39.99, 5.19, 4.35, 4.57, 2.38 mW
     - 24.44, 4.25, 3.63, 3.94, 2.23 mW
     - 24.44, 4.24, 3.63, 3.97, 2.22 mW
   * - hold buffers in the final database (goal at most 4,600)
     - 9,222
     - 2,247
     - 2,288
   * - cells at synthesis, in the final database
     - 76,296, 87,421
     - 76,090, 80,274
     - 76,082, 80,306
   * - cell area in the final database
     - 11,094.0 um2
     - 10,493.4 um2
     - 10,495.9 um2
   * - tile time, three layers (goal at most 13,239)
     - 13,239 cycles
     - 13,239 cycles
     - 13,239 cycles
   * - setup at SS, func and shift
     - +10.5 ps, +4.29 ns
     - +4.9 ps, +4.28 ns
     - +2.8 ps, +4.28 ns
   * - hold at FF, func and shift
     - +5.7 ps, +3.7 ps
     - +3.6 ps, +1.6 ps
     - +4.7 ps, +2.7 ps
   * - port skew (worst corner), clock-pin slew at TT
     - 33.0 ps, 36.4 ps
     - 56.2 ps at SS, 77.3 ps
     - 39.1 ps at FF, 24.0 ps
   * - register mean on ``clk`` at SS and FF (sign-off)
     - 302.3, 191.1 ps
     - 331.0, 209.0 ps
     - 320.4, 203.0 ps
   * - SLVT share
     - 5.98%
     - 6.34%
     - 6.14%
   * - static IR drop at SS, VDD and VSS
     - 1.57%, 1.45%
     - 1.04%, 1.43%
     - 1.04%, 1.45%
   * - wire length
     - 600,607 um
     - 572,441 um
     - 572,902 um

Sign-off counts 76,082 cells at synthesis on both builds. The 76,090 given
for the eighth build in this record is the floorplan's count of instances,
which takes in the eight macros. Setup at
SS is 2.1 ps thinner than on the eighth build, and hold at FF 1.1 ps wider in
both modes. Port skew now peaks at FF, on the sequencer's ``outputting``, and
has 8.1 ps left to its bound.

Hold buffers, finer gating and the tree
---------------------------------------

``scripts/hold_buffer_sites.tcl`` on the release build's final database sorts
its 2,247 hold buffers: 747 on paths into the macros, 643 on scan hops (919
hops between leaves remain, with 640 of them, and 8,586 hops inside a leaf
with 3), 343 on the input ports, 223 into the sequencer and the rest on other
units' paths. The hold
margins of the flow (10, 12 and 14 ps, and 18 ps at the macro pins) are
unchanged.

No finer gate was added inside the lifting slices, because their line
registers already see only 14.6% of the clock edges (*Where the power goes*).
The register tree itself was not changed. With the chains reordered by leaf,
the spread of its arrivals no longer sets the count of hold buffers, and the
one attempt at the tree above made it worse.

Not run or not closed
---------------------

* The eighth build failed ``clocks`` on port skew at SS and clock-pin slew at
  TT. The ninth build closed both with the second fix; the two trees are
  balanced at SS, on the clock tree stage's estimates, and port skew at FF
  has 8.1 ps left.
* The ninth build's sign-off was run twice on the same build folder: the
  first run failed only on the stale pending rows, and the second, after the
  rows were removed, is the release's.
* ``check_floorplan`` walked the scan chains through ``BUF*`` cells only and
  failed on the release build's final database, where hold cells sit on 643
  hops. Its walk now takes ``HB*`` cells too and passes on that database
  (``PASS scan_chains: lengths 794 794 794 794 794 794 794 794 793 793 793
  793``). In CI it reads the placed database, where no hold cell sits on a
  chain.
* Power rests on the macro's typical view and is an estimate.
