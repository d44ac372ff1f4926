Placement convergence
=====================

Detailed placement on the stand-in netlist had first left cells unplaced and,
after blockages in the channels and a legalizer search of 1000 x 400 um, ran
for over five minutes without an end::

   [INFO DPL-0005] Max displacement: +/- 18518 sites horizontally, +/- 1481 rows vertically.
   Terminated

The same floorplan was then run on the eight-lane netlist, with the default
search of 500 sites and 100 rows. The legalizer stopped at once and named the
cells::

   [INFO DPL-0034] Detailed placement failed on the following 1145 instances:
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

All 1145 cells lay in the middle coefficient pair's channel (x 148 to 164 um,
y 80 to 164 um). Global placement had honoured the channel's partial blockage
(50%): the channel held 1824 cells of 208 um2 against 1020 um2 of rows. The
legalizer, however, takes a blockage with a density limit as a full one. The
channel is flanked by macros, so from most of its height no legal site lies
within the search window, and with the window widened to the whole core every
one of these cells searched the core site by site. That was the stall. With the
blockage removed, the same database legalized in under a minute.

A second fault of the stand-in's floorplan did not show on the real design.
The stand-in's core was 216 um wide, which left 9 um beside the 198 um macro
row, and the rows there were under the 14 um that the tap rule needs once the
2 um halo is cut away.

Fix
---

- The chunk, component 0 and component 2 channels lose their rows, so neither
  placer puts cells there and no taps stand in them. The middle channel keeps its
  rows under the 50% partial blockage for the adder row's bit slices.
- The placement stage drops the partial blockage after global placement, and the
  legalizer runs with its default search.
- The floorplan stops when the rows beside the macro row would be shorter than
  16 um.
- Global placement runs without its timing mode. On 105,000 cells its virtual
  repair handled about 10,000 pins a minute and had not finished the first of
  two iterations after ten minutes. Plain global placement took 30 to 50 s, and
  repair_design and repair_timing follow it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Legalization
     - Unplaced cells
   * - stand-in, search 1000 x 400 um
     - finished
     - stopped after 5 min
     - not known
   * - eight lanes, middle blockage kept
     - 78 s
     - failed
     - 1145
   * - eight lanes, middle blockage dropped
     - 51 s
     - 16 s
     - 0
   * - four lanes, final scripts
     - 37 s
     - 11 s
     - 0

Timing and repair of the four-lane run are in *First placement*.
