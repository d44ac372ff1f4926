Spare cells and the CTRL reset ECO
==================================

Release 1.2 puts spare cells into the base and changes the reset value of
``CTRL`` by a metal-only ECO on that base (*CTRL reset ECO*). This record
gives the spare plan's figures, the trials that set the ECO's routing method,
the base builds, and the ECO's cells and nets.

Spare plan
----------

``flow/spare_cells.tcl`` runs between the power grid and global placement.
On the frozen netlist it gave:

.. code-block:: text

   spares: band region 243.6 x 66.2 um, 11 x 3 clusters
   spares: west region 20.9 x 86.0 um, 1 x 4 clusters
   spares: channel region 12.0 x 86.0 um, 1 x 4 clusters   (four times)
   spares: east region 20.9 x 86.0 um, 1 x 4 clusters
   spares: 57 clusters, 969 cells, 113.9 um2, 1.20% of the 9499.9 um2 of logic cells
   spares: every sampled row site within 16.0 um of a cluster centre, plan 18.0 um

The first version had one tie cell for a cluster's 37 inputs, beyond the
flow's fanout bound of 24, and called ``global_connect`` after marking the
gates do-not-touch, which left their supply pins open (``check_flow`` found
1,710 of them on a trial placement). Each row now has its own tie, and the
supplies are joined before the mark is set.

The spare flops' clock pins are tied, so ``check_setup`` lists them as 57
unclocked register pins. Sign-off leaves out a register pin whose value is
constant, and ``check_flow`` now does the same and counts them.

Judged at placement
-------------------

A trial from the ninth build's power grid with the spares, at six threads,
placed with setup +10.4 ps and hold +10.0 ps, as the ninth build (+10.0 and
+10.0 ps). A clock tree stage on that placement with the new port-register
rule found 404 port registers, moved the register tree, the lane 3 tree and
the slice 1 tree in its first pass and returned each to its best net, and
repaired to setup +2.7 ps and hold +12.0 ps with 1,553 hold buffers (ninth
build: +5.4 ps, +12.0 ps, 1,814).

Routing the ECO
---------------

The ECO was tried on the ninth build's final database with a stand-in spare:
an ``AND2x2`` and a tie placed where a filler stood next to the ENABLE flop.

* With the base's guides left in place, the detailed router routed the whole
  block again: its first pass ended with 109 violations, and the run took
  32 minutes and 29 GB. Every net would have counted as rerouted.
* With the guides of every other net cleared, the router still worked over
  the whole die at 27 GB. The run was stopped after 36 minutes, to keep the
  memory for a base build.
* With every other routed net held as special wiring (81,487 nets, 1,408,514
  shapes) and its own wire set aside, the router routed the four nets in
  21 s. Its own pin access step crashed while writing the access points back
  (``dbITerm::setAccessPoint``, signal 11), so the ECO makes the points with
  ``pin_access`` before the edit and routes with ``-no_pin_access``. The run
  took 50 s and left no marker, and sign-off's ``frozen`` check on the result
  passed with no cell added, removed, moved or resized and 3 nets rerouted
  (the stand-in's tie net had no other pin).

A later trial of the ECO made the pin access points in the same session as
the edit. Its router then kept the design as it had read it for pin access,
with every net regular and guided, and routed the whole block again at 27 GB
(52 violations at half of its first pass). The points are now made in a
session of their own, whose database the ECO reads.

Tenth build
-----------

The tenth build (commit 55d0840, ``make finish`` on a fresh clone) had a tie
cell for each row of a cluster, 969 spare cells, a change made after the plan
was judged at placement. It placed with setup at -39.2 ps, on the lane 0
loop (``run_mode`` to ``delta``) and on paths from ``px_tready`` into the
color converter:

.. code-block:: text

   placement: worst setup slack at slow -39.175606 ps
   clock tree repair: worst setup slack at slow -64.446556 ps
   clock tree repair: worst hold slack at fast 2.912503 ps
   global route repair: worst setup slack at slow -60.797035 ps
   global route repair: worst hold slack at fast 12.881113 ps

A second clone at six threads gave the same global placement to the last
digit (-604.446411 ps before legalization), so the thread count was not the
cause, and it was stopped. The tenth build's detailed routing was then killed
by the kernel's out-of-memory killer, because the ECO trial above ran beside it
at 27 GB. The plan returned to one tie cell a cluster, the version judged at
placement, for the eleventh build.

``check_flow`` was seen to fail on a bad input: with one spare flop's clock
pin taken off its tie, on the placed database of a CI run, it printed
``FAIL constrained: Warning: There are 57 unclocked register/latch pins. 1 of
them not tied.`` and left the other 56 out.

Eleventh build (release 1.2)
----------------------------

The eleventh build ran ``make finish`` on a fresh clone of commit 099c836
(whose flow equals 6c0b084's) in an empty build folder with the lock beside
it, from 23:20 to 01:06 on 2026-12-25, with eight threads. Its placement and
clock tree equal the trial's to the last digit:

.. code-block:: text

   placement: worst setup slack at slow 10.371981 ps
   clock tree repair: worst setup slack at slow 2.721379 ps
   clock tree repair: worst hold slack at fast 12.00208 ps
   global route repair: worst setup slack at slow 4.116818 ps
   global route repair: worst hold slack at fast 13.655854 ps
   route: 0 router markers left
   eco: 0 swaps for setup and 1 for hold
   eco: after, worst setup 15.6 ps, worst hold 1.6 ps

``make signoff SIGNOFF_FLAGS=--record`` then ran on the same folder at
6c0b084. It wrote the base's views, ran the CTRL reset ECO, and judged both
configurations side by side. The base passed. The ECO failed one check:

.. code-block:: text

   eco: spare spare_11_06_AND2x2, 19.0 um from the gate and the flop together, tied to spare_11_tie
   eco: 4 nets to reroute: _011396_, net10119, eco_enable_next_state, spare_11_tie
   eco: 81254 nets held as special wiring (1410098 shapes)
   eco: 0 router markers left
   FAIL  routing      5 of 6 items passed, 1050 s
     fail rules/Corner_Spacing/M3: 2 in build/signoff_eco/routing/violations.txt:
       clknet_4_14__leaf_u_core_registers.register_clk and eco_enable_next_state at 8.703 36.282 um
   SIGNOFF FAIL tile_decoder_eco (not signed off): 30 passed; failed: routing

Every other check of the ECO passed, ``frozen`` with 4 nets rerouted. The
router keeps the spacing rules against special wiring that it would keep
against a grid, and the corner spacing of M3 is not among them, so the new
wire into the flop's D pin ended at a corner of a held clock wire. Commit
1ffed7c leaves the four nets on the ENABLE flop's other pins (its clock leaf,
output, scan input and scan enable) to the router with their guides, and sets
the bound on rerouted nets to 8 before the next run. The run was stopped
during the base's faults check and started again at 1ffed7c; every base stage
was up to date, and only the ECO's stages ran again:

.. code-block:: text

   eco: 4 nets on the flop's other pins left to the router: clknet_4_12__leaf_u_core_registers.register_clk, _002560_, net11521, _002538_
   eco: 81250 nets held as special wiring (1409865 shapes)
   eco: 81250 nets given their own wires back
   eco: 0 router markers left
   eco: 85 s
   PASS  frozen       10 of 10 items passed, 278 s
   PASS  routing      6 of 6 items passed, 744 s
   PASS  faults       2 of 2 items passed, 66 s
   SIGNOFF PASS tile_decoder_eco: 31 passed; not applicable: antenna, levels, record
   PASS  faults       12 of 12 items passed, 246 s
   SIGNOFF PASS tile_decoder: 30 passed; not applicable: frozen, antenna, levels, record

The router moved none of the four neighbours: ``frozen`` counts 4 nets
rerouted, no cell added, removed, moved or resized, and no change to the base
layers, ports, pins, pin order, outline, clock tree or the M8, M9, V7 and V8
shapes. The violating clock net of the first run (``clknet_4_14``) was held in
the second run too; the new wire took another course.

.. list-table:: Release 1.1 against the base and the ECO of release 1.2 (sign-off)
   :header-rows: 1

   * - Figure
     - Ninth build (1.1)
     - Base (1.2)
     - ECO (1.2)
   * - verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - setup at SS, hold at FF func and shift
     - +2.8, +4.7, +2.7 ps
     - +15.6, +3.6, +1.6 ps
     - +15.6, +3.6, +1.6 ps
   * - port skew at SS, TT, FF
     - 31.3, 35.6, 39.1 ps
     - 26.7, 25.6, 26.9 ps
     - 26.7, 25.6, 26.9 ps
   * - clock-pin slew at TT, register mean at SS
     - 24.0 ps, 320.4 ps
     - 42.9 ps, 330.7 ps
     - 42.9 ps, 330.7 ps
   * - power, leakage
     - 36.28, 2.22 mW
     - 36.27, 2.25 mW
     - 36.24, 2.25 mW
   * - cells, cell area
     - 80,306, 10,496 um2
     - 80,929, 10,580 um2
     - 80,929, 10,580 um2
   * - wire length, router markers
     - 572,902 um, 0
     - 573,841 um, 0
     - 573,859 um, 0
   * - static drop at SS
     - 1.45%
     - 1.61%
     - 1.61%
   * - tile time
     - 13,239
     - 13,239
     - 13,239
   * - ECO cells added, removed, moved, resized; nets rerouted
     - not applicable
     - not applicable
     - 0, 0, 0, 0; 4

The ECO's power is 0.03 mW lower. Its workload run is the patched bench's,
which writes ``CTRL`` after reset, so every tile starts 75 cycles later; the
difference was not traced further.
Both hold figures are thinner than the ninth build's. The worst hold path in
both modes at FF is one scan hop, from
``g_lane[2].u_dequantizer.delta_held[11]`` to the scan input of
``g_lane[3].u_lane.chunk_slot[123]``, which the timing ECO leaves above its
1 ps target; the spares moved the placement and with it the chain order and
the tree. The clock-pin slew at TT rose to 42.9 ps on
``u_coef.u_color_converter.captured_word[337]``, within the bound of 60 ps;
its cause was not traced.
