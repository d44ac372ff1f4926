Releases
========

Release 1.4
-----------

Release 1.4 mends two defects at the ports of release 1.3, in the base and
the eight-lane derivative alike. A layer 0 header after layer 255 of a tile
now ends the tile as a sequence error and starts a new one, because the input
compares layer numbers at nine bits. No core register is answered from the
edge at which a core reset acts until the core has left reset and performed
the transfer again, because the core reset synchronizer drives a hold that the
register port's ``csr_ack`` flop samples (run record *Port mends for release
1.4*). The base is laid out from the patched RTL, as the derivative is, so the
CTRL reset ECO of releases 1.2 and 1.3 is no longer part of the build. Its
scripts stay in the tree and run at commit e46085a.

The bench adds the runs ``layer_wrap`` and ``csr_core_reset`` to the base and
``port_mend`` (both cases in one run) to the derivative. Each fails on release
1.3's RTL and passes on release 1.4's, and the bench's reset windows now stay
open while a reset pin is low. Each configuration has four RTL faults in its
sign-off settings.

The release runs started on two fresh clones of commit f2c4f0c in empty build
folders and were moved to e83327d before any sign-off; that commit adds the
bench patch, its case, the faults and documents, and no layout stage ran
again. ``make signoff`` and ``make signoff-l8`` gave SIGNOFF PASS for the base
and the derivative (30 checks each, faults 17 of 17 each), and the project's
checks passed 11 of 11 on each database.

.. list-table:: Release 1.4 against release 1.3 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.3 base (ECO)
     - Release 1.4 base
     - Release 1.3 derivative
     - Release 1.4 derivative
   * - layer 0 after layer 255 of a tile
     - taken as the next layer
     - ends the tile, marked
     - taken as the next layer
     - ends the tile, marked
   * - core-register answers during a core reset (bench sweep of 140)
     - 42
     - 0
     - 43
     - 0
   * - setup at SS
     - +17.9 ps
     - +15.5 ps
     - +7.0 ps
     - +5.4 ps
   * - hold at FF, functional and shift
     - +8.6, +6.6 ps
     - +8.7, +6.7 ps
     - +8.5, +6.5 ps
     - +8.7, +6.7 ps
   * - port skew at FF (at most 47.2 ps)
     - 23.6 ps
     - 41.5 ps
     - 37.4 ps
     - 26.7 ps
   * - power in the workload at SS (estimate)
     - 36.26 mW
     - 36.41 mW
     - 42.40 mW
     - 42.78 mW
   * - static drop at SS, worst rail
     - 1.66%
     - 1.64%
     - 1.62%
     - 1.56%
   * - tile time, workload
     - 13,239 cycles
     - 13,239 cycles
     - 8,576 cycles
     - 8,576 cycles
   * - bench items; faults
     - 14 of 14; 2 of 2
     - 16 of 16; 17 of 17
     - 15 of 15; 15 of 15
     - 16 of 16; 17 of 17

Open items
~~~~~~~~~~

- The base's port skew rose to 41.5 ps at FF, on bitstream input leaves that
  the tree stage left late, since their branch also feeds leaves near the mean
  and no earlier branch net lay within its 30 um leaf reach. It passes, with
  5.7 ps to spare.
- The derivative's setup margin of +5.4 ps comes from its timing ECO; the
  routed database read -8.7 ps at SS.
- The hold crossing is taken by sign-off on its reason alone. The bench is
  zero-delay, so a sample of the hold as it changes is argued, not simulated.

Release 1.3
-----------

Release 1.3 adds the eight-lane derivative (``TD_LANES`` = 8, release 1.2's
function, a die of 260.496 x 163.620 um) beside the four-lane base and its
CTRL reset ECO, all three signed off from commit f881779. The derivative
decodes a sustained three-layer tile in 8,576 cycles and a tile whose every
substream is at the 64-chunk bound in 9,871, against 11,000 (*Tile decoder
specification*, *Eight-lane derivative*).

Its scripts add the derivative's dense run; the tree stage's balancing of
the port registers' branches and leaves after the macro feeds, on the
midpoint arrival for the derivative and the late one for the base
(``TD_CTS_ARRIVAL``); the timing ECO's targets of 5 ps of setup and 6 ps of
hold, with slew and load read as slack; a 30% load margin at global route;
two-column grid stacks for the derivative (``TD_STACK_COLUMNS``); a rule
check by the router's own checker after each routing round of the CTRL reset
ECO; and a lock that keeps the detailed routings and sign-off runs of two
builds apart (run record *Eight-lane derivative, closure for release 1.3*).

The release runs started on two fresh clones of commit 3a02585 in empty build
folders with the lock beside them, and were moved to f881779 before any
sign-off; that commit changes only documents and the pending list. ``make
signoff`` gave SIGNOFF PASS for the base (30 checks) and the ECO (31 checks,
5 nets rerouted against 8), and ``make signoff-l8`` gave SIGNOFF PASS for the
derivative (30 checks, with its outline and both tile-time goals). The
project's checks passed 11 of 11 on each database, and each configuration's
hand-off views were written and read back.

.. list-table:: Release 1.3 against release 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.2 ECO
     - Release 1.3 ECO
     - Release 1.3 derivative
   * - ``CTRL`` after a core reset
     - ``0x00000000``
     - ``0x00000000``
     - ``0x00000000``
   * - power in the workload at SS (estimate)
     - 36.24 mW
     - 36.26 mW
     - 42.40 mW
   * - cells in the final database, cell area
     - 80,929, 10,580 um2
     - 80,632, 10,550 um2
     - 105,914, 13,721 um2
   * - hold buffers in the final database
     - 2,035
     - 1,722
     - 2,275
   * - setup at SS
     - +15.6 ps
     - +17.9 ps
     - +7.0 ps
   * - hold at FF, functional and shift
     - +3.6 ps, +1.6 ps
     - +8.6 ps, +6.6 ps
     - +8.5 ps, +6.5 ps
   * - port skew at SS, TT, FF
     - 26.7, 25.6, 26.9 ps
     - 18.2, 19.0, 23.6 ps
     - 35.4, 37.3, 37.4 ps
   * - clock-pin slew at TT
     - 42.9 ps
     - 30.2 ps
     - 35.2 ps
   * - static drop at SS, worst rail
     - 1.61%
     - 1.66%
     - 1.62%
   * - tile time, workload and dense runs
     - 13,239 cycles, not run
     - 13,239 cycles, not run
     - 8,576 and 9,871 cycles
   * - faults caught
     - 2 of 2
     - 2 of 2
     - 15 of 15

The base's hold rose because the timing ECO now keeps 6 ps, its port skew
and clock-pin slew fell with the port-register balancing and the leaf split
of the tree stage, and its hold buffers fell with the new tree. The
derivative's port skew is the widest of the three, at one color converter
register by the west edge that the tree stage cannot reach, and its setup
margin of +7.0 ps comes from two SLVT swaps of its timing ECO. Both are
listed open in the README.

Release 1.2
-----------

Release 1.2 changes one rule of the register map: ``CTRL`` resets to
``0x00000000``, so that after a core reset the decoder takes no tile until
software sets ``ENABLE`` (*Tile decoder interface*, *Core reset alone*). The
RTL stays frozen. The base of release 1.2 is the frozen RTL built with 57
clusters of spare cells (*Tile decoder specification*, *Spare cells*), and
the change is a metal-only ECO on that base's routed database, which connects
one spare ``AND2x2`` in front of the ENABLE flop (*CTRL reset ECO*). The base
and the ECO each have a sign-off configuration of their own, and the hand-off
views come from the ECO's database.

The eleventh release build (commit 6c0b084 for the base, 1ffed7c for the ECO)
built the base with ``make finish`` on a fresh clone in an empty build folder
with the lock beside it, and ``make signoff SIGNOFF_FLAGS=--record`` then ran
on the same folder. The first such run's ECO failed sign-off's routing check
on a corner spacing between the new wire and a clock net that the router had
been given as fixed shapes. Commit 1ffed7c left the nets on the ENABLE flop's
other pins to the router and set the bound on rerouted nets to 8 before the
second run, whose results are below (run record *Spare cells and the CTRL
reset ECO*).

Both configurations gave SIGNOFF PASS: the base with 30 checks, the ECO with
31, each with the goals of release 1.1, and the ECO with its own goals of no
cell added, removed, moved or resized and 4 nets rerouted against a bound of
8. The project's checks ran on both databases, and ``make views`` wrote the
hand-off views from the ECO's database and read them back.

.. list-table:: Release 1.2 against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 base
     - Release 1.2 ECO
   * - ``CTRL`` after a core reset
     - ``0x00000001``
     - ``0x00000001``
     - ``0x00000000``
   * - power in the workload at SS (estimate)
     - 36.28 mW
     - 36.27 mW
     - 36.24 mW
   * - cells in the final database, cell area
     - 80,306, 10,496 um2
     - 80,929, 10,580 um2 (912 spare cells)
     - the same
   * - hold buffers in the final database
     - 2,288
     - 2,035
     - 2,035
   * - project checks on the final files
     - 10 of 10
     - 11 of 11
     - 11 of 11
   * - setup at SS
     - +2.8 ps
     - +15.6 ps
     - +15.6 ps
   * - hold at FF, functional and shift
     - +4.7 ps, +2.7 ps
     - +3.6 ps, +1.6 ps
     - +3.6 ps, +1.6 ps
   * - port skew at SS, TT, FF
     - 31.3, 35.6, 39.1 ps
     - 26.7, 25.6, 26.9 ps
     - the same
   * - clock-pin slew at TT
     - 24.0 ps
     - 42.9 ps
     - 42.9 ps
   * - static drop at SS
     - 1.45%
     - 1.61%
     - 1.61%
   * - tile time
     - 13,239 cycles
     - 13,239 cycles
     - 13,239 cycles

The two hold figures are thinner than release 1.1's. Both worst paths are
the same scan hop, from ``g_lane[2].u_dequantizer.delta_held[11]`` to the scan
input of ``g_lane[3].u_lane.chunk_slot[123]``, which the timing ECO left at
+1.6 ps because it repairs hold only below its target of 1 ps. The spares
moved the placement, and with it the scan order and the tree, so the hop is
a new one. The setup figure is thicker than release 1.1's.

Release 1.1
-----------

Release 1.1 recovers power and area on release 1.0's outline, function and
tile time. Each SRAM's clock is gated on its own accesses and the bitstream
input's header slots on header beats (*Design review*, rows 9 to 15), the scan
chains are reordered by clock leaf after the tree, hold is repaired with the
kit's hold cells, and the ECO times both modes at each corner as sign-off
does, and the two clock trees that hold port registers are moved whole to
the register mean (run record *Power and area recovery*). It is commit
0bc651b, and it is signed off. ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of that commit, in an empty build folder with the lock beside it
(the ninth release build), passed every check of sign-off but failed on the
three rows that the pending list still held for the eighth build's clock
items, which now passed. Commit 0fe9a98 emptied the list, and ``make signoff
SIGNOFF_FLAGS=--record`` on the same build folder, where every stage was up
to date, gave SIGNOFF PASS; the project's checks passed 10 of 10, and ``make
views`` wrote and read back every view. The eighth build, on commit 99d087d,
failed the clock check on port skew at SS and clock-pin slew at TT. Later
commits change only documents, run records, the layout picture and the
record file.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power in the workload at SS (estimate)
     - 54.1 mW
     - 36.3 mW (goal at most 48.7)
   * - hold buffers in the final database
     - 9,222
     - 2,288 (goal at most 4,600)
   * - cells in the final database, cell area
     - 87,421, 11,094 um2
     - 80,306, 10,496 um2
   * - leakage at SS
     - 2.38 mW
     - 2.22 mW
   * - tile time, three layers, sustained
     - 13,239 cycles
     - 13,239 cycles
   * - worst setup at SS, func and shift
     - +10.5 ps, +4.29 ns
     - +2.8 ps, +4.28 ns
   * - worst hold at FF, func and shift
     - +5.7 ps, +3.7 ps
     - +4.7 ps, +2.7 ps
   * - port register skew on clk, clock-pin slew
     - 33.0 ps, 36.4 ps
     - 39.1 ps at FF (at most 47.2), 24.0 ps at TT (at most 60)
   * - static IR drop at SS, VDD and VSS
     - 1.57%, 1.45%
     - 1.04%, 1.45%
   * - SLVT share of cells
     - 5.98%
     - 6.14%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

Open items of release 1.1:

- Setup at SS (+2.8 ps) and hold at FF are thinner than in release 1.0.
- Port skew at FF (39.1 ps) has 8 ps left to its bound; the trees are
  balanced at SS only.
- One lane mutant survives (``runs/mutants.rst``), as in release 1.0.
- The power, the IR drop and every path through an SRAM are estimates.
- The Liberty views carry no OCV.

Release 1.0
-----------

Release 1.0 is the tile decoder as a flat hard macro on ASAP7 at 1.06 GHz,
with four decode lanes, eight 256x128 SRAM macros and a die of 245.808 x
154.440 um. It is commit 146744a, and it is signed off: ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, in an empty build
folder, gave SIGNOFF PASS in 1 h 44 min, and the project's checks passed on
its final database (the seventh release build in the run record *Release
build*). Its figures were compared line by line with the README. Later
commits change only documents, run records, the layout picture and the
picture's recipe in the Makefile.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at commit 39a3685 with ``LANES`` = 4
     - ``rtl/``
   * - testbench, reference model and cases
     - ``tb/``, ``model/``, ``tests/``
   * - constraints of the functional and scan shift modes
     - ``constraints/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing,
       ECO and finish stages
     - ``flow/``, ``Makefile``
   * - sign-off configuration and the specification's limits
     - ``signoff/``
   * - the project's own checks
     - ``scripts/``, run by ``scripts/check_all.sh``
   * - specification, interface, integration notes, design review
     - ``doc/``
   * - run records and the table of runs
     - ``runs/``

The hand-off views are built, not committed. ``make views`` writes them into
``build/flow/views`` from the final database: the GDS, the abstract LEF with
its supply pins on the M9 straps, Liberty and SPEF at SS and at FF, the final
netlist with scan, the SDC of the functional and the shift mode, and the
south-edge pin order, which is also committed as ``views/south_edge_pins.txt``.

Figures
~~~~~~~

All figures are from the seventh release build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis, in the final database
     - 76,296, 87,421
   * - tile time, three layers, sustained
     - 13,239 cycles (at most 16,000)
   * - worst setup at SS, func and shift
     - +10.5 ps, +4.29 ns
   * - worst hold at FF, func and shift
     - +5.7 ps, +3.7 ps
   * - slew, capacitance and fanout misses
     - 0 at SS, TT and FF
   * - port register skew, clk at FF
     - 33.0 ps (at most 47.2)
   * - static IR drop at SS, VDD and VSS
     - 1.57%, 1.45% (at most 2%)
   * - power in the workload at SS
     - 54.1 mW (estimate)
   * - SLVT share of cells
     - 5.98% (at most 25%)
   * - detailed routing
     - 0 markers after 17 passes, 45 min, router peak 27.6 GB
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 99.9%, 99.75%

Open items
~~~~~~~~~~

- Hold at FF passes by 3.7 ps in shift and 5.7 ps in func, on the port path
  from ``scan_in[10]`` into the first flop of chain 10, where the ECO has no
  cell left to swap.
- One lane mutant survives (``runs/mutants.rst``).
- The power, the IR drop and every path through an SRAM are estimates,
  because the SRAM has a typical Liberty view only.
- The Liberty views carry no OCV (*Integration notes*, section
  *Hand-off views*).
