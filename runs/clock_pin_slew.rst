Clock-pin slew on the color converter's tree
=============================================

Release 1.2 passed sign-off with a worst clock-pin slew of 42.9 ps at TT,
against 24.0 ps in release 1.1 and a bound of 60 ps. The slew was traced on
the final databases of the eleventh build (release 1.2) and the ninth build
(release 1.1), timed at TT on sign-off's extracted parasitics, with the
routed wires read from sign-off's DEF. Copies of the databases were used.

The leaf
--------

Sign-off's clocks check names one flop of the color converter, where in the
ninth build it named a sequencer flop:

.. code-block:: text

   slew/func/TT  42.911 ps (at most 60), u_coef.u_color_converter.captured_word[337]$_DFF_P_/CLK; 0 of 9531 pins over
   slew/func/TT  23.958 ps (at most 60), u_sequencer.token_first$_SDFF_PP0_/CLK; 0 of 9531 pins over

Its clock comes from ``clknet_leaf_22_u_coef.u_color_converter.color_clk``,
driven by a ``BUFx16f`` at (215.0, 66.8) um with a fanout of 12 and 67.1 um
of routed wire (M2 15.8, M3 25.5, M4 2.6, M6 23.0 um). Bank 5 stands at x
205.1 to 221.8 um from y 69.3 um upward, and the leaf's flops lie on both
sides of it:

.. list-table:: Sinks of the leaf at TT (eleventh build)
   :header-rows: 1

   * - Sinks
     - Place (um)
     - From the buffer (um)
     - Slew (ps)
   * - ``captured_word[309]``
     - (214.8, 67.1), beside the buffer
     - 0.5
     - 15.1
   * - seven flops east of bank 5
     - x 224.0 to 225.1, y 69.0 to 81.4
     - 11.2 to 23.7
     - 23.7 to 34.3
   * - ``captured_word[54]``, ``[55]``, ``[336]``, ``[337]``
     - x 193.6 to 201.0, y 70.9 to 81.4, in the channel west of bank 5
     - 25.5 to 33.8
     - 39.7 to 42.9

The tree builder clustered these twelve flops into one leaf (16 flops within
30 um allowed) and put its buffer at their middle, (214.0, 76.1) um, which is
over bank 5. Legalization moved it to the first free row below the macro,
9.4 um south. The router then reached the channel flops the long way: east
along the macro's lower edge on M2, up its east side on M3, west over the
macro on M6 and down the channel on M2 and M3. The path to
``captured_word[337]`` is 61.6 um long, where the distance is 25.5 um.

Release 1.1 at the same place
-----------------------------

The same flops stood elsewhere in release 1.1. ``captured_word[336]`` and
``[337]`` lay south of bank 4 at (188.6, 66.7) um, 2.3 um from their leaf
buffer (17.1 and 16.9 ps). ``captured_word[54]`` and ``[55]`` lay in the
channel of bank pair 1 (11.6 and 13.4 ps), and the flops east of bank 5 had a
leaf buffer among them (14.5 to 14.7 ps). Leaves with flops on both sides of
a macro are found in both builds, but none of release 1.1's came above
24.0 ps.

The spare cells changed the global placement as a whole. Of the color
converter's 384 captured-word flops, 18 now stand in the channel of bank
pair 2 and 4 in that of bank pair 1, against 9 and 10 before. Spare cluster
49 stands in that channel at (195.2, 77.8) um, among the four flops, but it
takes no site of theirs or of the buffer, whose place was the macro itself.
The spare plan therefore needs no change. The fault is in the clock tree
stage, which joins flops across a macro and leaves the buffer where the
macro pushes it, and an eight-lane derivative with the same macro row would
meet it at any macro edge.

Fix
---

``flow/cts.tcl`` now splits a leaf whose flops lie on both sides of a
macro. The flops on the side away from the buffer, or else the smaller
group, move to the nearest leaf of their own root that no macro separates
from them, if that leaf is nearer than their own buffer, and the buffer is
put back at the middle of the flops it keeps. On the eleventh build's
placement it split five leaves:

.. code-block:: text

   cts: u_coef.u_color_converter.captured_word\[337\]$_DFF_P_ moved from clknet_leaf_22_u_coef.u_color_converter.color_clk across a macro to leaf clknet_leaf_21_u_coef.u_color_converter.color_clk, 7.0 um away
   cts: clkbuf_leaf_22_u_coef.u_color_converter.color_clk put at (222.6, 76.3) for its 8 sinks
   cts: u_chunks.command_address\[0\]\[7\]$_SDFF_PP0_ stays on clknet_leaf_5_u_chunks.control_clk, since no leaf of its root on its side of the macro is nearer
   cts: 10 registers moved off 5 leaves that reached across a macro

The four channel flops now lie 6.0 to 10.3 um from their buffer, against
25.5 to 33.8 um, and their slew on the stage's placement estimates at TT
fell from 24.2 to 26.2 ps to 14.2 to 14.5 ps. The routed slew was not
measured.

Midpoint measure
----------------

The stage balanced its trees and macro pairs on late arrivals at the slow
corner, and sign-off judges the midpoint of the early and late arrival. In
the stage's two-corner session a pin's minimum arrival is the fast corner's,
so the stage now reads the slow corner's early and late paths at each clock
pin and balances on their midpoint. On the eleventh build's tree the two
measures differ by 27.5 ps on the mean (374.9 ps late, 347.4 ps midpoint).
``scripts/clock_tree_arrivals.tcl`` now also times a clock tree database on
placement estimates and prints the macro clock pins. It gives the same mean
and macro offsets as the stage (347.45 ps), and still gives sign-off's
330.65 ps at SS on the final database with its parasitics.

Two parts of the macro balancing had to follow. Read on the midpoint, the
first feed's window of 130 to 190 ps before the mean took the register
tree's root nets for three pairs, and their load left that tree 23.9 ps late
after repair, with port registers up to 46.5 ps from the mean. The window is
read on late arrivals again, on which it was set. The pair balancing also
aimed at the arrival at the feed buffer's input, which counts the feed wire
of about 100 um twice, and the chunk pair stayed 40.7 ps early with no net in
reach. It now aims at the arrival at the driver of the present net.

Trial
-----

Each variant of the stage ran on a copy of the eleventh build's
``5_place.odb`` at four threads. The unchanged stage gave the eleventh
build's log to the last digit. Figures are after the stage's repair, on
placement estimates at the slow corner. Arrivals are midpoints, by the
stage's own port-register rule and by ``scripts/clock_tree_arrivals.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 stage
     - Leaf split only
     - Split and midpoint
   * - setup at SS, hold at FF (ps)
     - +2.7, +12.0
     - +2.7, +12.0
     - -1.6, +12.0
   * - hold buffers, cells
     - 1,553, 80,334
     - 1,550, 80,327
     - 2,138, 80,913
   * - register mean (ps)
     - 347.4
     - 347.4
     - 347.5
   * - port registers, farthest from the mean (ps)
     - 35.5
     - 35.5
     - 57.4
   * - macro clock pins from the mean (ps)
     - -1.0 to +7.1
     - -1.0 to +7.1
     - +0.7 to +9.6
   * - ungated tree from the mean (ps)
     - +21.1
     - +21.1
     - +39.2

The leaf split leaves the rest of the tree as it was. The midpoint balance
is worse. At the end of the tree balancing the ungated tree stood +1.4 ps
from the mean with its port registers from -24.7 to +27.5 ps, as close as in
release 1.2 (-2.1 ps, -31.8 to +27.5 ps on late arrivals). It then drifted
to +26.4 ps, because the macro feeds are hung on its level-1 nets after it
has been balanced, now as ``BUFx12f`` where release 1.2 had ``BUFx4`` and
``BUFx6f``, and timing repair follows. On the stage's estimates the port
registers then reach 57.4 ps against the specification's 47.2 ps, and hold
repair needs 585 more buffers. The trees must be balanced again after the
macro pairs, or the feeds placed before the trees are balanced, before the
base is built with this stage. The leaf split and the midpoint balance both
move the base's result.

Measure by lane count
---------------------

Until the trees are balanced again after the macro feeds, the stage keeps
late arrivals for the base and takes the midpoint for the eight-lane
derivative only. In the base's mode the pair balancing also aims at the feed
buffer's input as before. Run again on the same copy of the eleventh build's
placement at four threads, the base's mode gave the leaf-split trial's figures
to the last digit:

.. code-block:: text

   cts: trees balanced on the late arrival
   cts: 10 registers moved off 5 leaves that reached across a macro
   clock tree repair: worst setup slack at slow 2.721379 ps
   clock tree repair: worst hold slack at fast 12.00208 ps
   clock tree repair: 80327 cells, 4772 SLVT (5.9%), 863 s into the stage
   clock tree repair: 1550 hold buffers, by cell: HB4xp67_ASAP7_75t_L 1550

The base's result therefore moves by the leaf split alone.

Not run
-------

The trial of that last step was not run, since the memory was needed for
routing. Global and detailed routing, extraction and sign-off were not run on
the trial databases, so the routed clock-pin slew and sign-off's port skew
after the change are not known. The eight-lane derivative's first pass ran
an earlier version of the stage, with the leaf split and the midpoint balance
but with the macro feed window read on the midpoint (commit 0a8e0bc), and its
figures are in *Eight-lane derivative, first full pass*. The
stray-register step still moves a flop up to 44 um onto a leaf
(``captured_word[108]``, 31.8 ps at TT in release 1.2), and it was left as
it is.
