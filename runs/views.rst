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

Views with the block's OCV (release 1.2)
----------------------------------------

The views above carry no OCV. write_timing_model sets the constraints'
derates aside: on release 1.2's ECO database at SS, a model written with the
functional derates, one written with them unset, and one with a late derate
of 1.05 on every instance were the same file byte for byte. A chip cannot
make up for it. Its cell-delay derates reach the block's clock-to-output arcs
but not the setup and hold arcs, and the one table of each output held the
late delay, which the chip's hold checks then took as the early one. Against
flat timing with the derates, release 1.2's views were optimistic on every
arc of the check (table below): by 23 to 25 ps on the setup and hold of
``bs_tdata[64]`` at SS, and by 46 ps at SS and 27 ps at FF on the early
clock-to-output of ``px_tdata[64]``. Of those 46 ps, 25 ps come without any
derate, because the kit's pin capacitance ranges give the early path smaller
loads.

Each corner now has two Liberty views, both written in the corner's own
session. write_timing_model still gives the pins, the arcs and the tables,
from the model constraints without their port delays (``liberty_model.sdc``
in the views folder), which the tool sets aside in any case and which came
out the same model. Every value in the tables is then timed again flat on the
final database with the derates kept. A setup arc is the late data against
the early clock plus the register's setup, and a hold arc the late clock
against the early data plus the hold, with each input launched at the port by
the clock that captures it. Each clock-to-output is timed at the seven loads
of its table, late into ``tile_decoder_SS.lib`` and early into
``tile_decoder_SS_early.lib`` (and so for FF). Both views carry the same setup
and hold arcs. A chip reads the first with ``read_liberty -max`` and the
second with ``-min``, so its setup checks take late arrivals and its hold
checks early ones, and neither passes a path that flat timing with the
derates fails. The transition tables keep the model's values, since a derate
changes no slew, and so do the clock tree paths, which serve the chip's tree
builder rather than its checks. With the derates unset, the same timing gave
the model's own values to within 0.0001 ps on the checks and 0.01 ps on the
delay tables (SS), so it measures what the tool measures.

The check now times its arcs twice at each corner: as before without the
derates, for the die, ports, straps and mode constraints, and again with them
(``scripts/check_views.tcl`` with ``FLAT_CORNER`` set). It reads the four
views into the chip top with ``-max`` and ``-min`` and compares 32 arcs: the
setup and hold of ``bs_tdata[64]`` and ``csr_addr[0]``, and the late and
early clock-to-output of ``px_tdata[64]`` and ``irq`` at 4 fF, each edge at
each corner. Each must come within 0.5 ps of flat timing with the derates, in
place of the earlier 1% or 0.5 ps.

Commands
~~~~~~~~

The scratch folder ``BUILD`` held links to the final database, GDS, netlist
and pin order of release 1.2's ECO from the eleventh release build. Every
OpenROAD session ran on 4 threads.

.. code-block:: sh

   make -o $BUILD/6_final.odb views VIEW_BUILD=$BUILD VIEWS=$BUILD/views \
     OPENROAD="openroad -no_init -threads 4 -exit"
   make -o $BUILD/6_final.odb check-views VIEW_BUILD=$BUILD VIEWS=$BUILD/views

The views took 4 minutes 27 seconds in five sessions, and the check 2 minutes
31 seconds, of which 71 s and 75 s were the two flat sessions of SS and FF.

.. list-table:: Release 1.2's views against flat timing with the derates
   :header-rows: 1

   * - Arc, rising edge
     - View before (ps)
     - Flat with derates (ps)
     - View after (ps)
   * - SS ``bs_tdata[64]`` setup
     - -112.107
     - -89.390
     - -89.390
   * - SS ``bs_tdata[64]`` hold
     - 151.328
     - 174.451
     - 174.451
   * - SS ``csr_addr[0]`` setup
     - 63.348
     - 69.752
     - 69.752
   * - SS ``px_tdata[64]`` late
     - 449.327
     - 471.510
     - 471.788
   * - SS ``px_tdata[64]`` early
     - 449.327
     - 402.870
     - 403.121
   * - FF ``bs_tdata[64]`` hold
     - 115.122
     - 129.652
     - 129.652
   * - FF ``px_tdata[64]`` late
     - 272.477
     - 285.967
     - 286.096
   * - FF ``px_tdata[64]`` early
     - 272.477
     - 245.551
     - 245.667

The views before are release 1.2's as its check read them in the eleventh
build, where one view served both the late and the early paths. Their input
arcs had matched flat timing without the derates to 0.001 ps.

The check's output
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS check_views gds: top cells tile_decoder, extent 245.808 x 154.440 um at (0.000, 0.000) against the die 245.808 x 154.440 um
   PASS check_views pins: 367 signal pins on the west and south edges, VDD and VSS on 22 and 23 M9 straps, macro 245.808 x 154.440 um
   PASS check_views south_order: 264 south pins in the LEF, 0 positions differ from views/south_edge_pins.txt
   PASS check_views ports: 367 netlist ports, with their directions, in the final database, the LEF and the four Liberty views, and VDD and VSS as supplies
     SS px_tdata[64] late  rise on clk     Liberty   471.788 ps, flat   471.510 ps
     SS px_tdata[64] early rise on clk     Liberty   403.121 ps, flat   402.870 ps
     SS irq          late  rise on clk     Liberty   432.610 ps, flat   432.290 ps
   PASS check_views arcs: 32 of 32 port arcs at SS and FF within 0.5 ps of flat timing with the derates, worst 0.320 ps off
   PASS check_views sdc: func (clk 943.0 reg_clk 10000.0 ps), shift (clk 10000.0 reg_clk 10000.0 ps) read back on the final database without a warning

The input arcs agree to 0.001 ps, and the clock-to-output arcs are 0.11 to
0.32 ps later in the views, as before.

Failing inputs
~~~~~~~~~~~~~~

Each bad input was put into a folder of links to the new views, as in
*Failing inputs* above, and read back by ``scripts/check_views.sh``. Each run
exited with status 1, and every other line passed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing output
   * - release 1.2's ``tile_decoder_SS.lib``, written without the derates, as
       the late SS view
     - ``SS bs_tdata[64] setup fall on clk Liberty -73.635 ps, flat -48.777
       ps, off by -24.858 ps``, ``FAIL check_views arcs: 24 of 32 port arcs
       at SS and FF within 0.5 ps of flat timing with the derates, worst
       24.858 ps off``
   * - ``liberty_arc_shifted.tcl`` on the late FF view
     - ``FF px_tdata[64] late rise on clk Liberty 291.096 ps, flat 285.967
       ps, off by 5.129 ps``, ``FAIL check_views arcs: 31 of 32 port arcs at
       SS and FF within 0.5 ps of flat timing with the derates, worst 5.129
       ps off``
   * - ``lef_south_pins_swapped.tcl``
     - ``FAIL check_views south_order: 264 south pins in the LEF, 2 positions
       differ from views/south_edge_pins.txt``
   * - ``liberty_early_delays_late.tcl``: the early SS view written from the
       late one
     - ``SS px_tdata[64] early rise on clk Liberty 471.788 ps, flat 402.870
       ps, off by 68.918 ps``, ``FAIL check_views arcs: 28 of 32 port arcs at
       SS and FF within 0.5 ps of flat timing with the derates, worst 68.918
       ps off``

With the view written without the derates, the eight SS arcs of setup and of
the late delay failed, and the hold arcs passed, because the chip top takes
hold from the early view.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The hold arcs of the late views and the setup arcs of the early views,
  which a chip that reads both does not use. They are written from the same
  figures as the ones it uses, and are not compared.
- Arcs other than the 32 listed, although every arc of the four views is
  timed in the same way.
- The transition tables of the early views, which keep the late path's
  slews.
- Sign-off on the rebuilt views. Neither ``make signoff`` nor
  ``scripts/check_all.sh`` was run, and the new fault has no entry in the
  sign-off configuration yet.

Hold at the block's outputs, listed above as not checked, is now covered by
the early views.
