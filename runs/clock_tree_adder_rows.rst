Clock tree on the adder-row placement
=====================================

``flow/cts.tcl`` (the second pass's settings) was run on the placed database of
*Select registers and adder rows* (RTL commit 39a3685), with 8 threads. It
took 336 s to the end of repair. Wires are estimated with the flow's clock
wire model, because the design was not routed.

The stage's own lines::

   clock tree: worst setup slack at slow -143.185577 ps
   clock tree: worst hold slack at fast -70.711716 ps
   clock tree repair: worst setup slack at slow -28.456238 ps
   clock tree repair: worst hold slack at fast 12.000053 ps
   clock tree repair: 86200 cells, 5049 SLVT (5.9%), 336 s into the stage

The macro clock pins came to 338 to 378 ps at SS against a mean register
arrival of 351 ps. ``scripts/check_clock_tree.tcl`` on the database passes at
both corners, the farthest pin being +27.3 ps from the mean at FF against the
bound of 47.2 ps. The earlier pass on an older placement had failed that check
by 10 to 12 ps on the east pair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS after repair (ps)
     - Hold at FF (ps)
     - Macro clock pins from the mean
   * - second pass, run B (older placement)
     - -175.0
     - +12.0
     - +56.7 and +59.0 ps on the east pair (fails)
   * - adder-row placement
     - -28.5
     - +12.0
     - within 27.3 ps at both corners (passes)

Setup still misses by 28.5 ps after the tree. Routing, extraction and the
sign-off run were not made on this database.
