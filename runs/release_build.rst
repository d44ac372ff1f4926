Release build
=============

``make signoff`` ran on a fresh clone of commit 6e49954 in an empty build
folder, with the flow's 8 threads. It was advanced during routing to commit
05bb83a, whose changes touch only the finish and ECO stages and the sign-off
configuration (*Sign-off checks on an unrouted copy*), so the stages that
ran are those of 05bb83a. The build was stopped in detailed routing after
six passes, because the router was no longer converging. No routed
database, GDS or full sign-off report came from it.

Stages
------

The figures are each stage's own lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - global placement
     - -45.5
     - -12.8
     - 75,491
   * - placement (after repair and legalization)
     - +10.8
     - +9.9
     - 76,171
   * - clock tree, before repair
     - -85.3
     - -53.7
     - 76,925
   * - clock tree, after repair
     - +5.1
     - +12.0
     - 84,417
   * - global route, before repair
     - -78.4
     - -12.6
     - 84,417
   * - global route, after repair
     - +4.1
     - +11.9
     - 85,089

The SLVT share was 6.2% after the repair at global route. Global routing had
no overflow and 752,149 um of wire. The figures up to the clock tree equal
those of the side run *Rows in every coefficient channel* (second part) to
the tenth of a picosecond, although that run had 4 threads.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time (min)
   * - 0
     - 49,437
     - 32
   * - 1
     - 18,243
     - 41
   * - 2
     - 17,963
     - 31
   * - 3
     - 6,537
     - 32
   * - 4
     - 4,422
     - 25
   * - 5
     - 3,731
     - 20

The router held 28 to 31 GB. After the fifth pass nearly every marker was an
M3 short::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    Metal Spacing        7      0      0    355      0      0
    Short                0      2      1   3338      0      0

The grid's via stacks explain it. Each stack from the M2 rails to an M9
strap had fourteen cut columns across the 1.6 um strap, and so left a pad
about 1.5 um wide on every layer from M3 to M8. M3 runs north to south on a
36 nm pitch, so under each strap the pads on every rail of that net cut about
forty M3 tracks every 0.54 um. With a strap of each net every 10.8 um, over a
quarter of the M3 tracks were broken, while the global router counted M3 at
44% of its capacity. The same pads broke the deck's M7 width rule
(*Sign-off checks on an unrouted copy*).

The stacks now have four columns (0.37 um pads), and the global router keeps
45% of M2 and 35% of M3 in reserve (*Layer reserve at global route*). Both
changes are in commit abf1ec3, whose build was started next.

Not run
-------

Detailed routing did not finish, so the finish, ECO and view stages, the
full sign-off run and the project's checks on a final database did not run
on this build.
