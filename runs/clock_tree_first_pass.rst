Clock tree and global route, first pass
=======================================

``flow/cts.tcl`` was run twice on the placed four-lane database, first on the
placement with 338 ps of setup slack missing and then on the later RTL's
placement (*First placement*). Global routing was then judged on the clock
tree databases without detailed routing, because setup was still far from
met. Wires are estimated from the placement or from the global routes.

Clock tree
----------

The first try stopped in the tree builder on the SLVT dummy load::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx6_ASAP7_75t_SL.

The tree is now built with ``-dont_use_dummy_load``. ``-balance_levels`` is
obsolete in this release (CTS-0132) and was dropped, and the sink clustering
is left to the tool (CTS-0205).

The eight macro clock pins are taken off ``clk`` before the tree and each is
hung on a copy of the nearest leaf buffer of the ungated register tree. A pin
lies about 87 um above the row that the copy stands in, and that wire alone
made the macros 40 to 110 ps later than the flops at SS::

   cts: pass 1, u_coef.u_banks.g_bank\[2\].u_sram.u_macro/clk at 471.8 ps
   cts: mean flop arrival on clk 363.4 ps

Each copy is therefore fed one level further up the tree while that brings
the macro nearer the flops' mean arrival, and the design is timed afresh after
each pass. The loop is run again after the hold repair and legalization. At
the end of the second run the macros stood at 336 to 416 ps against a mean of
352 ps. Several copies end on one upper net, which then spans the macro row,
so the loop does not settle on every macro.

The first run's stage figures were read from the first path group only, which
is not the worst. The figures are now taken from the worst path of all
groups, so the first run's lines are replaced below by a fresh report of its
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - placed database, setup WNS at SS (ps)
     - -338.1
     - -137.7
   * - after the tree, setup WNS at SS (ps)
     - not read
     - -1,348.1
   * - after repair, setup WNS at SS (ps)
     - -379.6
     - -194.7
   * - after repair, setup TNS at SS (ps)
     - -936,405
     - -454,684
   * - after repair, hold WNS at FF (ps)
     - +2.0
     - +11.7
   * - hold buffers
     - 7,346
     - 9,531
   * - flop insertion delay at SS (ps)
     - 276 to 519
     - 260 to 488
   * - flop insertion delay at FF (ps)
     - 172 to 331
     - 167 to 330
   * - design area (um2) and utilization
     - 22,187, 59%
     - 22,445, 59%
   * - run time
     - 8.4 min
     - 8.9 min

The worst setup path of both runs starts at ``scan_en``. The flow
constraints time it on ``clk`` with no outside delay, and its 7,900 scan-enable
pins are driven by a chain of about 18 ``BUFx24`` buffers from ``repair_design``, so
it arrives 1.1 ns after the port. Between registers the worst path runs from a
coefficient macro's read data through the color converter (-302 ps in the
first run), and the macro clock arrived 124 ps after the capturing flop's.

Most flops lie within 325 to 375 ps at SS, and about 50 in the lanes'
dequantizers and the accumulator's write select arrive after 450 ps. The
tree was not tuned further.

Global route
------------

Global routing of the first run's tree with the adjustments first chosen
(0.50 on M2, 0.30 on M3, 0.15 on M4 to M7) overflowed, and 100 extra
iterations were projected at about an hour. With three iterations the report
was::

   M4              799418        367486           45.97%             4 /  0 / 349
   M6              790696        269357           34.07%             3 /  0 / 475
   Total          4217129       1560719           37.01%             8 /  7 / 1040

Of the 1,040 overflowing tracks, 830 lie between x = 200 and 240 um and
y = 60 and 140 um, over the component 2 pair and in the rows east of it. The
macros block M1 to M4, so the read and write data wires that leave the pair's
channel eastward cross the east macro on M6 alone. With 0.35 on M2, 0.20 on M3
and 0.05 on M4 to M7 the same three iterations left 160::

   M3              772249        373280           48.34%             0 /  2 / 72
   M4              882574        352962           39.99%             7 /  0 / 49
   Total          4782706       1535848           32.11%            10 /  5 / 160

``flow/route.tcl`` now uses the lower adjustments. On the second run's tree
the same three iterations left 343, about 300 of them in the same place::

   M4              892836        358836           40.19%             7 /  1 / 117
   M6              914694        242608           26.52%             2 /  0 / 128
   Total          4812432       1517368           31.53%            10 / 10 / 343

The full stage, with 100 iterations, was stopped after 21 of them and 14
minutes, still overflowing. The overflow is local, since the layers are at
most 46% used overall, so it calls for fewer cells in the rows east of the
macro row or a wider core there rather than for other adjustments.

Not run
-------

Detailed routing, the final layout and the ECO were not run, because setup
misses by about 200 ps at SS after the tree and global routing overflows. The
GDS streaming step was tried on the power grid database's DEF only, and the
view session (Liberty at SS, LEF and SDC) on the second run's tree with
estimated wires in place of the extraction. No figure here rests on extracted
parasitics.
