Clock tree and global route, second pass
========================================

``flow/cts.tcl`` and ``flow/route.tcl`` were run on the four-lane placement
whose setup misses by 137.7 ps at SS (*First placement*, later RTL). The tree
options were judged in short sessions that stop after the tree, and the
routing layer adjustments in global routing alone. Arrivals below are the late
rising arrivals at SS, with wires estimated from the placement and the clock
at the M4 and M5 model of the flow, unless a line says otherwise.

scan_en
-------

The placement stages bound ``scan_en`` with ``set_max_delay 5000``, but the
clock tree stage read the flow constraints again after the tree and lost the
bound, so ``repair_design`` drove its 7,900 pins through a chain of
``BUFx24`` and the port was the worst setup path (-1,348 ps before repair).
Every back-end stage now applies the bound after each read of the
constraints. Before repair the worst setup slack is now -309.6 ps.

Late flops
----------

The 50 late flops of the first pass were all on the ungated tree, and all
stood in the rows east of the component 2 pair, beside the east macro
(x from 223 to 247 um, y from 70 to 155 um). The accumulator's write address
and write select, the lifting controller's ``stage`` registers and a part of
every dequantizer's ``product`` register are placed there. Their leaves were
fed from a level-4 buffer south of the macro row, 130 to 210 um of wire away
(arrivals after repair, with the platform's clock wire model)::

   clkbuf_leaf_65_clk_regs  (233,150)  601.8
   max_length2292           (148,112)  494.2
   clkbuf_4_7__f_clk_regs   (107, 68)  383.7

The tree builder had moved the branch buffers that fell over the macros to
the south of the row (its obstruction-aware default), and its own clustering
search chose
leaves of 20 flops within 50 um. The gated branches each get a tree of their
own, hung from a two-level branch of the clock gates that the tool balances
only coarsely, with three delay buffers at the root of the ungated tree.

Each option set was built on the same placement and measured before repair:

.. list-table::
   :header-rows: 1

   * - Options added to ``-sink_clustering_enable``
     - Registers, min to max (ps)
     - 5% to 95% (ps)
     - Ungated max (ps)
   * - tool's clustering (first pass, after repair)
     - 304 to 488
     - 321 to 392
     - 488
   * - size 16, diameter 30
     - 308 to 498
     - 343 to 406
     - 498
   * - size 16, diameter 30, ``-no_obstruction_aware``
     - 306 to 448
     - 341 to 382
     - 448
   * - size 10, diameter 20, ``-no_obstruction_aware``
     - 300 to 440
     - 347 to 397
     - 440
   * - size 16, diameter 30, ``-no_obstruction_aware``, two clustering
       levels, 40 um between buffers
     - 306 to 433
     - 335 to 383
     - 433

The last set is in ``flow/cts.tcl``. Nine registers in ten now lie within
50 ps of each other, but the spread from the earliest to the latest is still
about 130 ps. The early end is the color converter's and lifting slice 0's
gated branches (306 ps), and the late end is again the rows east of the
macros, which the tree reaches only by one long wire past the macro row.
Feeding the late leaves from nearer trunk nets was tried. It moved two of
them without bringing the latest arrival down, so it was dropped. The skew
aimed at (under 60 ps) is not reached. The cells in those rows belong south
of the macro row, which is a placement change, and the same rows cause the
routing congestion below.

Macro clock pins
----------------

Each macro used to be hung on a copy of the nearest leaf buffer and then fed
one level further up the tree per pass. The nearest leaf lay 40 to 100 um
from the macro, so the copy lengthened the leaf's input net, and up to five
copies ended on one level-1 net that spanned the macro row. After repair the
macros of the first pass stood from 338 to 423 ps against a register mean of
349 ps, and ``g_bank[4]`` and ``g_bank[5]`` were 73 ps late, outside the
specification's 47 ps (5% of the period).

Each macro now gets a ``BUFx16f`` of its own, below the macro in the column
of its pin, fed from the nearest ungated trunk net (any buffer of the tree
above the leaves, whose input is buffered from ``clk`` alone) that arrives
60 to 110 ps before the register mean. Each pass moves a macro that is more
than 15 ps off the mean to the nearest trunk net with the arrival it needs::

   cts: pass 5, u_chunks.u_ram0.u_macro/clk at 350.2 ps, -6.7 from the mean of 356.9
   cts: pass 5, u_coef.u_banks.g_bank\[2\].u_sram.u_macro/clk at 380.8 ps, +23.9 from the mean of 356.9
   cts: pass 5, u_coef.u_banks.g_bank\[5\].u_sram.u_macro/clk at 395.4 ps, +38.6 from the mean of 356.9

Before repair the macros lie from -8 to +39 ps off the mean, inside the
bound. The east pair stays late because no trunk net near it arrives early
enough. A first version also took gated nets as sources, which would have
stopped a macro's clock with a lane's clock gate. Only nets behind buffers
alone are taken.

Timing after the tree
---------------------

The full stage was run twice on the same placement with the new tree
options, first with the macros hung as before (run A, which was then routed)
and then with a buffer of their own (run B, the present ``flow/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Run A
     - Run B
   * - setup WNS at SS before repair (ps)
     - -1,348.1 (``scan_en``)
     - -309.6
     - -295.6
   * - setup WNS at SS after repair (ps)
     - -194.7
     - -191.6
     - -175.0
   * - setup TNS at SS after repair (ps)
     - -454,684
     - -202,295
     - -159,964
   * - hold WNS at FF after repair (ps)
     - +11.7
     - +12.0
     - +12.0
   * - hold buffers
     - 9,531
     - 8,777
     - 8,291
   * - registers at SS after repair, min to max (ps)
     - 304 to 488
     - 306 to 476
     - 306 to 465
   * - registers at SS after repair, 5% to 95% (ps)
     - 321 to 392
     - 336 to 385
     - 335 to 384
   * - registers at FF after repair, min to max (ps)
     - 167 to 284
     - 164 to 279
     - 164 to 274
   * - macros at SS after repair (ps)
     - 338 to 423
     - 325 to 403
     - 349 to 395
   * - cells, SLVT
     - 93,210, 18.4%
     - 92,848, 18.6%
     - 92,328, 18.6%
   * - run time
     - 8.9 min
     - 18.8 min
     - 19.6 min

Runs A and B shared the machine with other jobs, which doubled their time.

The arrivals after repair in this table were measured in one session a
database, with the flow's M4 and M5 clock wire model. The project's clock tree
check estimates the clock with the platform's wire model instead, and fails
both runs. In run A ``u_ram1`` is 49.8 ps early and ``g_bank[5]`` 57.0 ps
late at SS. In run B the east pair is 56.7 and 59.0 ps late at SS, and four
component macros are 49.8 to 74.3 ps late at FF, because the balance is made
at SS only. The routed parasitics will decide between the two models. The worst setup path is
now ``px_tready`` into the color converter's output register (-191.6 ps in
run A, -175.0 ps in run B). The
input's budget counts from the register mean, and the capturing flop's clock
arrives 77 ps before it, which is the early end of the tree. Next come the
lifting controller's ``stage`` registers into the lifting slices'
``write_data`` (-179.3 ps), as at placement.

Global route
------------

Routed with three extra iterations, the first pass's overflow lay where the
first pass found it, at x from 200 to 240 um and y from 60 to 140 um. The
congestion report of the first pass's tree, with five extra iterations,
binned by 20 um::

   (220, 60, 'Horizontal') 44
   (220, 80, 'Horizontal') 35
   (220, 60, 'Vertical') 24

The nets there are the read data of every bank, ``g_bank[0]`` to
``g_bank[5]``, and the color converter's pixel terms. The color converter and
the accumulator's write address stand partly in the rows east of the macro
row, so the read data of all six banks crosses the east macro. The macros
block M1 to M4, and M6 is the only horizontal layer above them, with about
eight tracks a global cell.

.. list-table::
   :header-rows: 1

   * - Adjustment (M2, M3, M4 to M7)
     - Extra iterations
     - Overflow
     - Run time
   * - 0.35, 0.20, 0.05
     - 5
     - 196
     - 2 min
   * - 0.35, 0.20, 0.05 on M4 and M5, none on M6 and M7
     - 30, then started again
     - not settled
     - over 10 min, stopped
   * - 0.30, 0.15, none
     - 22
     - 0
     - 9 min, 3 threads

``flow/route.tcl`` now uses 0.30, 0.15 and none above M3. The clock stays on
M4 to M7. No region adjustment was needed. The CUGR router of this release
(``-use_cugr``) ran in 19 s but left 16,519 overflowing tracks, and was not
used. On run A's tree the stage itself routed without overflow::

   M2              673748        302993           44.97%             0 /  0 /  0
   M6             1033176        219495           21.24%             0 /  0 /  0
   Total          5334247       1507457           28.26%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:14:36

At the global routes the setup WNS at SS is -367.7 ps (TNS -363,508 ps) and
the hold WNS at FF is -71.0 ps, before the repair at the global routes.
Pin access and global routing took 19.5 minutes.

The repair at the global routes took setup from -356.4 to -146.3 ps at SS
(endpoint TNS -336,054 to -207,520 ps, 2,584 endpoints left) and hold from
-71.4 to +12.0 ps at FF with 1,007 buffers, in about 23 minutes. The legalization
after it then stopped the stage::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire12010
   [INFO DPL-0035]  wire12018
   [ERROR DPL-0036] Detailed placement failed.

Both are buffers that ``repair_design`` put on long wires. The database was
not written, so their places were not read, but the default reach of 27 um
is less than the distance from parts of the macro row and its channels
without rows to the nearest row (up to about 90 um). The legalization after
the repair at the global routes, and the one in the ECO stage, now reach
120 um. The stage was started again on run B's tree with that change.

Not run or not checked
----------------------

Detailed routing, antenna repair, the final layout, the ECO and the views
were not reached in this pass, because the routing stage on run A's tree
stopped in legalization, so no router DRC count, antenna count or routed
timing is given here. The routing of run B's tree had not finished when this
record was written. The M2 reserve is lower than before,
so detailed routing may meet more pin access trouble on M2. No figure here
rests on extracted parasitics, and every path through a macro uses its
typical view under the 10% derate, so those figures are estimates.
