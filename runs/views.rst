Hand-off views and their read-back check
========================================

The hand-off views were written by ``make views`` from a copy of the fourth
release build's final database, the one written from the routing without the
ECO (``6_final.odb`` of 2026-12-23 18:14, as sign-off judged it). They were
then read back by ``scripts/check_views.sh``, which ``scripts/check_all.sh``
now runs. The fifth release build then wrote them from its final database
after the ECO, within ``make signoff`` (*Fifth build* below).

Commands
--------

The database, netlist, GDS and pin order lay in a scratch folder, given as
``BUILD``. The ``-o`` keeps make from rebuilding the flow behind the database.
Every OpenROAD session ran on 4 threads.

.. code-block:: sh

   make -o $BUILD/6_final.odb views BUILD=$BUILD VIEWS=$BUILD/views \
     OPENROAD="openroad -no_init -threads 4 -exit"
   make -o $BUILD/6_final.odb check-views BUILD=$BUILD VIEWS=$BUILD/views

The views took 7 minutes 21 seconds in five sessions (SS, FF, the abstract,
and one for each mode's constraints). The check took 2 to 3 minutes, most of
it in the two flat timing sessions.

What the check found
--------------------

The first Liberty views were written from the functional constraints without
their driving cell, as before. Their clock-to-output arcs came out 10 to 12 ps
later than flat timing at SS. write_timing_model counts the SDC's 4 fF output
load in the arrival that it starts each table from, and then adds the load
axis on top, so the load is counted twice. The model constraints
(``func_model.sdc`` in the views folder) now leave out the load as well as the
driving cell.

.. list-table::
   :header-rows: 1

   * - Arc at SS, 4 fF
     - Flat timing (ps)
     - Liberty with the load (ps)
     - Liberty without it (ps)
   * - ``px_tdata[64]`` rise
     - 408.631
     - 420.812
     - 408.893
   * - ``px_tdata[64]`` fall
     - 402.306
     - 412.919
     - 402.524
   * - ``irq`` rise
     - 390.186
     - 401.979
     - 390.509

Two more faults of the raw tool output are mended in the recipe.
write_timing_model lists VDD and VSS as plain input pins, so they are rewritten
as power and ground pins with the corner's voltage, as the kit's own cells give
them. write_abstract_lef gives VDD and VSS as the M9 straps, as they should be,
but its M9 obstruction covers the whole block and so the straps too. The block
has no other M9 shape, so the M9 obstruction is dropped.

The Liberty views carry no OCV, because write_timing_model sets the derates
aside. The arcs are therefore compared with flat timing without the derates.
With the constraints' 5% derates kept, flat timing differs from the views as
below. You must apply the chip's own derates to the block's arcs, and note
that a cell-delay derate does not reach its setup and hold checks.

.. list-table::
   :header-rows: 1

   * - Arc
     - View (ps)
     - Flat with derates (ps)
   * - SS ``bs_tdata[64]`` setup, rise
     - -137.432
     - -119.993
   * - SS ``bs_tdata[64]`` hold, rise
     - 169.748
     - 187.668
   * - SS ``px_tdata[64]`` delay, rise
     - 408.631
     - 429.062
   * - FF ``px_tdata[64]`` delay, rise
     - 245.600
     - 257.880

The check's output
------------------

.. code-block:: text

   PASS check_views gds: top cells tile_decoder, extent 245.808 x 154.440 um at (0.000, 0.000) against the die 245.808 x 154.440 um
   PASS check_views pins: 367 signal pins on the west and south edges, VDD and VSS on 22 and 23 M9 straps, macro 245.808 x 154.440 um
   PASS check_views south_order: 264 south pins in the LEF, 0 positions differ from views/south_edge_pins.txt
   PASS check_views ports: 367 netlist ports, with their directions, in the final database, the LEF and both Liberty views, and VDD and VSS as supplies
   PASS check_views arcs: 24 of 24 port arcs at SS and FF within 1% or 0.5 ps of flat timing, worst 0.323 ps off
   PASS check_views sdc: func (clk 943.0 reg_clk 10000.0 ps), shift (clk 10000.0 reg_clk 10000.0 ps) read back on the final database without a warning

The arcs are the setup and hold of ``bs_tdata[64]`` and ``csr_addr[0]`` and the
clock-to-output of ``px_tdata[64]`` and ``irq``, each edge at each corner. Input
arcs agree to 0.001 ps, and output arcs are 0.12 to 0.32 ps later in the
views. Run through ``check_all.sh`` alone on the same folder, the check
gave ``check_all: 1 passed, 0 failed`` in 159 s.

Failing inputs
--------------

Each fault script writes a bad copy of one view, which was put into a folder of
links to the good views, for example:

.. code-block:: sh

   mkdir $BAD && ln -s $BUILD/views/* $BAD/ && rm $BAD/tile_decoder_FF.lib
   FAULT_SOURCE=$BUILD/views/tile_decoder_FF.lib FAULT_OUTPUT=$BAD/tile_decoder_FF.lib \
     openroad -no_init -exit tests/faults/liberty_arc_shifted.tcl
   BUILD_DIR=$BUILD VIEWS_DIR=$BAD scripts/check_views.sh

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing output
   * - ``liberty_arc_shifted.tcl``: ``px_tdata[64]`` rise table 5 ps later in
       the FF view
     - ``FF px_tdata[64] delay rise on clk Liberty 250.724 ps, flat
       245.600 ps, off by 5.124 ps``, ``FAIL check_views arcs: 23 of 24 port
       arcs at SS and FF within 1% or 0.5 ps of flat timing, worst 5.124 ps
       off``
   * - ``lef_south_pins_swapped.tcl``: ``bs_tdata[10]`` and ``bs_tdata[11]``
       traded in the LEF
     - ``position 10 holds 'bs_tdata[11]' in place of 'bs_tdata[10]'``,
       ``FAIL check_views south_order: 264 south pins in the LEF, 2 positions
       differ from views/south_edge_pins.txt``
   * - the first SS view, written with the output load and with plain VDD
       and VSS pins
     - ``tile_decoder_SS.lib has VDD, which the netlist lacks``, ``FAIL
       check_views ports``, ``FAIL check_views arcs: 20 of 24 port arcs at SS
       and FF within 1% or 0.5 ps of flat timing, worst 12.181 ps off``

Each run exited with status 1, and every other line passed. The first SS view
was read by ``scripts/check_views.tcl`` alone, on the flat figures of the
run above.

What was not checked
--------------------

- Arcs other than the eight listed, the views' clock tree paths, and hold at
  the outputs. The model has only the late clock-to-output, so a chip times
  hold at the block's outputs on the late delay.
- The netlist beyond its port declarations and its scan flop count (9,526), and
  the GDS beyond its top cell and extent. Its SRAM cells are empty, because the
  kit has no SRAM layout.
- The SPEF views other than through the flat timing, which reads them. Both are
  one extraction, because the kit's rules have a single corner. They equal
  sign-off's extraction of the same database apart from the date line.
- The mode constraints beyond reading them on the final database and finding
  both clocks. Their reference pins were chosen at SS (a ``px_tdata`` register
  for ``func``, a ``bs_tdata`` register for ``shift``).
- Whether a chip router reaches the pins from outside. The abstract is read and
  its shapes are compared, but nothing was routed to it.

Fifth build
-----------

``make signoff`` on the fifth release build wrote every view from the final
database after its ECO, in 8 minutes, and ``check_all.sh`` read them back
with the same six lines as above, in 227 s::

    PASS check_views arcs: 24 of 24 port arcs at SS and FF within 1% or 0.5 ps of flat timing, worst 0.323 ps off
    check_all: check_views took 227 s, log in build/flow/checks/logs/check_views.log
    check_all: 8 passed, 0 failed

The ECO changed no port path, so the arcs match those of the fourth build.


Seventh build
-------------

``make signoff`` on the seventh release build, release 1.0, wrote every view
from the final database after its ECO, from an empty build folder, in 3.2
minutes, and ``check_all.sh`` read them back in 85 s::

    PASS check_views gds: top cells tile_decoder, extent 245.808 x 154.440 um at (0.000, 0.000) against the die 245.808 x 154.440 um
    PASS check_views pins: 367 signal pins on the west and south edges, VDD and VSS on 22 and 23 M9 straps, macro 245.808 x 154.440 um
    PASS check_views south_order: 264 south pins in the LEF, 0 positions differ from views/south_edge_pins.txt
    PASS check_views ports: 367 netlist ports, with their directions, in the final database, the LEF and both Liberty views, and VDD and VSS as supplies
    PASS check_views arcs: 24 of 24 port arcs at SS and FF within 1% or 0.5 ps of flat timing, worst 0.323 ps off
    PASS check_views sdc: func (clk 943.0 reg_clk 10000.0 ps), shift (clk 10000.0 reg_clk 10000.0 ps) read back on the final database without a warning

This ECO swapped two cells on input port paths to RVT, the buffer after
``scan_in[10]`` and a hold buffer on ``px_tready``. Neither is among the 24
arcs that the check compares, whose worst difference is the fifth build's.
