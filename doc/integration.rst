Integration notes
=================

The tile decoder is delivered as a flat hard macro for the thin-client SoC. This
document tells you what the hand-off views are, how to place and connect the
block, and what the block expects from the chip around it. The ports and their
behaviour are in the interface document (*Tile decoder interface*).

Hand-off views
--------------

``make views`` builds every view from a clean checkout, after the layout stages.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, with the kit's cells as instances
   * - LEF
     - the abstract for placement and routing at the chip level
   * - Liberty at SS and FF
     - timing of the block's ports, one file a corner, each written in a session
       with that corner alone
   * - Verilog netlist
     - the final netlist, scan included
   * - SPEF
     - the extracted parasitics, one file a corner
   * - SDC
     - the functional and shift constraints (``constraints/func.sdc``,
       ``constraints/shift.sdc``)
   * - south-edge pin order
     - ``views/south_edge_pins.txt``, for the owner of the display-path switch

The SRAM macros have a typical Liberty view only. Every figure that depends on
them is an estimate, and the block's Liberty views carry that estimate.

Placement
---------

The block is a rectangle 1.6 : 1 with its long side south. Both streams are on
the south edge, in the order of ``views/south_edge_pins.txt``, for the
display-path switch to abut. The register port, clocks, resets, scan and
interrupt are on the west edge. Nothing is on the north or east edge, so you can
route over and beside those edges freely above M7.

Signals inside the block use M1 to M7. The supply grid is on M8 and M9, and the
block's supply pins are its M9 straps. Connect the chip's grid to those straps
from above.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its static drop is held to
2% of the supply on each rail at the slow corner, with each SRAM counted at
2.0 mW and the block fed at its M9 straps. The chip's grid drop up to those
straps adds to the block's own drop, so the chip must keep its share within what
is left of the chip's total budget.

Clocks and resets
-----------------

``clk`` (943 ps) and ``reg_clk`` (10 ns) are asynchronous to each other. The
block crosses between them itself, through two-flop synchronizers and a
handshake with held data. Give each clock its own source, and do not relate
them in the chip's constraints.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and act on their own
domains only. The block synchronizes both, so you can drive them from any reset
source. The block takes effect at the third clock edge after a pin falls, and
the interface document gives the exact edges and what each reset alone does.

Port timing
-----------

The budgets outside the block, in functional mode, are 377 ps on ``bs_*``,
425 ps on ``px_*``, 5 ns on ``csr_*`` and 470 ps on ``irq``, each way, counted from
the mean clock arrival at the block's registers. Every stream, register-port
and interrupt signal is registered next to its pin inside the block. The
Liberty views give the block's side of each budget.

Scan
----

Full scan runs in twelve chains balanced to within one flop, from
``scan_in[11:0]`` to ``scan_out[11:0]``. Hold ``scan_en`` at 0 in functional mode.
In shift mode both ``clk`` and ``reg_clk`` must come from one tester clock with
the same waveform at up to 100 MHz, and every scan port has a budget of 5 ns
each way. A chain that passes from one clock domain to the other does so
through a lockup latch. The reset synchronizers are not in the chains, so hold
both reset pins high while you shift.
