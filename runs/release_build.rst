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

Second build
------------

``make signoff`` then ran on a fresh clone of commit abf1ec3. Up to the
clock tree every figure equals the first build's, since the grid does not
enter placement timing. With the same reserves on the old grid (*Layer
reserve at global route*) the global router gave M3 a capacity of 587,464;
with the narrower pads it gives 739,968, and the router left M3 about as full
as before:

.. list-table::
   :header-rows: 1

   * - Global route
     - First build (05bb83a)
     - Second build (abf1ec3)
   * - M3 capacity / demand
     - 769,252 / 335,972
     - 739,968 / 320,406
   * - M7 demand
     - 10,497
     - 6,530
   * - wire length
     - 752,149 um
     - 726,337 um
   * - setup at SS / hold at FF before repair
     - -78.4 ps / -12.6 ps
     - -66.7 ps / -0.9 ps
   * - setup at SS / hold at FF after repair
     - +4.1 ps / +11.9 ps
     - +5.3 ps / +12.0 ps
   * - cells, SLVT share
     - 85,089, 6.2%
     - 84,949, 6.1%
   * - stage time to the end of the repair
     - 1,233 s
     - 908 s

The detailed router's first pass then ended with a third of the markers,
and a tenth of the M3 shorts, in two thirds of the time:

.. list-table::
   :header-rows: 1

   * - Detailed route, pass 0
     - First build (05bb83a)
     - Second build (abf1ec3)
   * - markers
     - 49,437
     - 17,646
   * - M3 shorts
     - 16,105
     - 1,568
   * - time / peak memory
     - 32 min / 29.3 GB
     - 22 min / 27.4 GB

The first pass of the first build shared the machine with a CI run for part
of its time, so the times compare only roughly. The second build was still
routing, in its second pass, when the work stopped, and it ended with the
stop. It has to be run again from a clean checkout.

Not run
-------

Detailed routing finished on neither build, so the finish, ECO and view
stages, the full sign-off run and the project's checks on a final database
have not run on a routed design.
