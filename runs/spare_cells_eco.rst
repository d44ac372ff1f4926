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
