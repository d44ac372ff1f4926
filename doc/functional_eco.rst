CTRL reset ECO
==============

This ECO made releases 1.2 and 1.3 of the base. From release 1.4 the base is
laid out from the patched RTL, so the ECO's scripts, patches and configuration
are no longer part of the build or CI. They run as described here at commit
e46085a.

Release 1.2 changes one rule of the register map in metal only: ``CTRL`` resets
to ``0x00000000``, so after a core reset the decoder takes no new tile until
software sets ``CTRL.ENABLE``. The frozen RTL, its scripts and its database stay
as they are. The change is a patch that is applied to a copy of the RTL and the
testbench, and a script that edits the routed database of the base.

Base and patch
--------------

The base of release 1.2 is the frozen RTL of release 1.1 built with the spare
cells of the specification (*Floorplan*, *Spare cells*). ``make`` builds it in
``build/flow`` as before.

``eco/`` holds two patches, which ``make eco-source`` applies to a copy of
``rtl/`` and ``tb/`` in ``build/eco/source``:

* ``ctrl_reset_rtl.patch`` changes the reset value of ``control`` in
  ``td_core_registers`` from ``3'b001`` to ``3'b000``.
* ``ctrl_reset_tb.patch`` makes every test that needs the decoder enabled
  write ``CTRL`` after each core reset, expects the new reset value, and adds
  the run ``+test=ctrl_reset``.

``eco/design.json`` names the patched copy as the ECO's design. ``make
eco-synth`` synthesizes the patched RTL with the flow's settings into
``build/eco/synth``, for equivalence.

Logic change
------------

``CTRL.ENABLE`` is held by the flop ``u_core_registers.control[0]``. In the
base, its next state is driven by a ``NAND2`` whose other input is the core
reset, low in reset, so the flop loads 1 in reset. The ECO puts one spare
``AND2x2`` between that gate and the flop's D pin, with the same reset net on
its other input. In reset the flop then loads 0, and out of reset it loads
what it loaded before. The script finds the flop, the gate and the reset net by
query, and stops if the gate is not a ``NAND2`` or no gate input comes from the
core reset synchronizer through buffers.

.. list-table:: Cells and nets of the ECO
   :header-rows: 1

   * - Object
     - Change
   * - spare ``AND2x2`` of the cluster nearest the flop
     - inputs taken off the cluster's tie net, output connected
   * - next-state net of the flop
     - drives the spare's B input instead of the flop's D pin
   * - core reset net at the ``NAND2``
     - gains the spare's A input
   * - new net ``eco_enable_next_state``
     - from the spare's Y to the flop's D pin
   * - the cluster's tie net
     - loses the spare's two inputs

No cell is added, removed, moved or resized, and the four nets above are the
only ones whose wires are destroyed and routed again. The database refuses to
change the pins of a protected cell, so the script clears the do-not-touch mark
on the spare and its tie net for the edit and sets it again afterwards. The
spare is the free ``AND2x2`` with the least sum of distances from the gate and
the flop, and its name is written to ``build/eco/spares_used.txt`` for the
spare check.

Routing and timing
------------------

``make eco-layout`` runs ``flow/functional_eco.tcl`` on
``build/flow/6_final.odb``. Each step runs in an OpenROAD session of its own,
started by that script:

#. ``flow/pin_access.tcl`` makes the router's pin access points, because a
   session that made them routes the whole block again.
#. ``flow/eco_edit.tcl`` opens incremental global routing, makes the edit,
   destroys the wires of the four nets and ends the incremental global route.
   It writes the edited database with the list of touched nets, the nets on
   the ``ENABLE`` flop's other pins (clock leaf, scan input, scan enable and
   output) and the area that the touched nets' guides cover.
#. ``flow/eco_route.tcl`` routes one round. The detailed router reroutes any
   regular net it meets, and given the base's guides it routes the whole block
   again, so for its run every other routed net is made special, with its
   shapes as special wires, and its own wire is set aside. The nets on the
   flop's other pins, and any that earlier rounds added, stay regular. The
   router then routes the four nets among fixed shapes and must leave no
   marker. Afterwards the special wires are removed and each net takes its own
   wire back unchanged.
#. ``flow/eco_check.tcl`` runs the router's own rule checker
   (``drt::check_drc``) over that area with every net regular, once on the
   base and once after each round.

The router does not check corner spacing against special wiring: release
1.3's first run of the ECO (commit 37541da) ended with two corner spacings of
the rerouted core reset net against held nets at sign-off. A marker of a round
that the base does not have, and that names a rerouted net and a held one,
therefore leaves the held net to the router in the next round, which starts
from the edited database again. A marker that names no rerouted net, names a
supply net, or lies between two rerouted nets stops the stage, and so do new
markers after four rounds. On the base at 37541da the first round found
exactly the two corner spacings that sign-off had reported, and the second
round, with those two nets left to the router, found none.
``make eco-finish`` then runs ``flow/finish.tcl``, which writes the ECO's database,
DEF, netlist and GDS into ``build/eco``, with the same checks as the base. No
threshold-voltage swap or resize is allowed, because either changes the base
layers, so timing after the ECO rests on the spare's place and the routing.

The new gate adds one AND2 delay (about 20 ps at SS) and the wire from the
gate through the spare to the flop, at most about 48 um, to the paths into the
flop's D pin. Those paths start at core-clock registers, the reset synchronizer
among them, and end at a flop on the gated register-block clock. The reset
net is routed again whole, so its other sinks see new wire too. Sign-off times
every path of the ECO's database on its own extraction.

Sign-off
--------

``signoff/tile_decoder_eco.toml`` includes the specification's limits and the
settings shared with the base. It reads the patched copy as its design and the
patched RTL's synthesis for equivalence, and judges ``build/eco``. Its
``[frozen]`` table starts from the base's final database and keeps the base
layers (cells, places and fill), ports, pin shapes, pin order, outline and
clock tree, and the grid layers M8, M9, V7 and V8. Only the signal metals M1 to
M7 and their vias may change. Its goals are:

.. list-table:: Goals of the ECO
   :header-rows: 1

   * - Figure
     - Bound
   * - cells added, removed, moved, resized
     - 0
   * - nets rerouted
     - at most 8: the four nets of the edit and the four on the flop's other
       pins
   * - workload power
     - at most 48.7 mW
   * - tile time
     - at most 13,239 cycles

Hold buffers (at most 4,600), the SLVT share (at most 25%) and the spare cells
are held by the project's own checks on ``build/eco``. Two faults in the
configuration must fail the run ``test=ctrl_reset``: one reverses the RTL
patch in a copy, and one lets the input ignore ``ENABLE`` while it hunts.
