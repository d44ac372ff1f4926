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
of 24.6 to 25.2 ps.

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
