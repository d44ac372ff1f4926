Integration notes
=================

The tile decoder is a flat hard macro on ASAP7 for the thin-client SoC, a
rectangle of 245.808 x 154.440 um with its long side south. It takes layered
tiles on one AXI4-Stream and sends pixels on another, both on its south edge,
and it is controlled through a register port on the west edge. This document gives what
you need to place the block, feed it, clock it and test it. The ports and
their behaviour are in the interface document (*Tile decoder interface*).

Release 1.4 lays out the base and the eight-lane derivative (*Eight-lane
derivative* below) from the patched RTL, which mends the layer-number compare
and withholds core-register answers while the core is in reset. The base's
outline, pins, grid and port budgets are release 1.2's. Its tree, insertion
delays, port skew, power and drop are those of release 1.4's run of ``make
signoff`` (run record *Port mends for release 1.4*, *Release runs*), which gave
SIGNOFF PASS, and its views come from that run's database. Where a figure
below names an earlier build, it was not read again on release 1.4's.

Release 1.3 rebuilt the base and its CTRL reset ECO on the scripts of that
release and added the derivative.

Release 1.2 adds spare cells to the base and changes the reset value of
``CTRL`` by a metal-only ECO (*Clocks and resets* below). Its outline, pins,
grid and port budgets are those of release 1.1, and its views come from the
eleventh release build's ECO database, which gave SIGNOFF PASS (run record
*Spare cells and the CTRL reset ECO*); the figures below that name an earlier
build were not read again on it, except where a table says so.

Release 1.1 gates each SRAM's clock on its own accesses and the bitstream
input's header slots on header beats, and keeps the outline, the pins, the
grid and the port budgets of release 1.0. Its insertion delays, power and drop
come from the ninth release build, which gave SIGNOFF PASS (run record *Power
and area recovery*, section *Ninth release build*). The eighth build had
failed sign-off's clock check on port skew at SS and clock-pin slew at TT;
the ninth moved the two clock trees that hold port registers to the register
mean (*Port timing*). The
other figures below come from the seventh release build, release 1.0, which
gave SIGNOFF PASS from an empty build folder (run record *Release build*,
section *Seventh build*), and were not read again on the ninth build. Its ECO swapped the threshold voltage of 28 cells
and moved no wire. Its floorplan, power grid and routing repeat those of the
fourth and sixth builds line for line: the pin and strap positions below were
read on its final database and equal the fourth build's, and the insertion
delays were measured on it with the same result as on the fourth. Each
table of measured figures names the run that made it.

Hand-off views
--------------

``make views`` builds every view from the base's final database into
``build/flow/views`` (``make VIEW_BUILD=build/l8 l8-views`` gives the
derivative's in ``build/l8/views``). ``scripts/check_views.sh`` reads them back as you will,
and ``make signoff`` runs it (run record *Hand-off views and their read-back
check*).

The Liberty views carry the block's own OCV, the 5% derate of its constraints
(10% on the SRAM): every setup, hold and clock-to-output value is flat timing
of the final database with those derates. A table holds one value, so each
corner has two views. Read ``tile_decoder_SS.lib`` with ``read_liberty -max``
and ``tile_decoder_SS_early.lib`` with ``read_liberty -min``, and the FF views
in the same way. Your setup checks then take the late clock-to-output and
your hold checks the early one. Both views give setup as late data against
the early clock and hold as the reverse. A chip that reads only the late view
makes its hold checks at the block's outputs on the late delay, which at SS
is about 68 ps later than the early one on ``px_tdata[64]``.

Do not derate the block's arcs again. Your global cell-delay derate also
reaches the block's instance, so set the block's cell back to 1.0:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */tile_decoder]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */tile_decoder]

What you add is your own OCV and uncertainty on the clock and data paths up
to the block's pins, the clock tree to its ``clk`` and ``reg_clk`` pins
included.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, with the kit's cells as instances
   * - LEF
     - the abstract for placement and routing at the chip level
   * - Liberty at SS and FF
     - timing of the block's ports with its OCV, a late and an early view a
       corner, each corner written in a session with that corner alone
   * - Verilog netlist
     - the final netlist, scan included
   * - SPEF
     - the extracted parasitics, one file a corner
   * - SDC
     - the functional constraints as the tool read them, and
       ``constraints/shift.sdc`` for scan shift
   * - south-edge pin order
     - ``views/south_edge_pins.txt``, for the owner of the display-path switch

Placement
---------

Place the block with its long side south, so that the streams face the
display-path switch. The register port, clocks, resets, scan and interrupt
are on the west edge, on M4. Nothing is on the north or east edge.

Signals inside the block use M1 to M7. The supply grid is on M8 and M9, with
M9 straps across the whole block and M8 straps over the macro row, and the
via stacks of the grid pass through M3 to M8 everywhere. Keep the chip's
routing off the block below the pad layer.

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

``views/south_edge_pins.txt`` gives the order of the 264 south-edge pins for
the owner of the display-path switch. Its first line is a comment that starts
with ``#``. Every other line holds one port name, in the netlist's spelling
with the bit index in brackets (``bs_tdata[0]``), from west to east. Skip the
comment lines and count the rest from 1. The order follows the two stream
definitions, as the specification gives it (*Tile decoder specification*,
section *South-edge pin order*).

Every south pin is on M5, 0.024 um wide and 0.240 um deep from the south
edge, and the pins of a stream are 0.720 um apart (15 M5 tracks). The pin on
line n has its centre at x = 3.132 + 0.720 (n - 1) um for n up to 131, and at
x = 147.660 + 0.720 (n - 132) um from n = 132 on, counted from the block's
west edge.

.. list-table:: South-edge pins, seventh release build, final database
   :header-rows: 1

   * - Lines
     - Ports
     - Pin centres, x (um)
   * - 1 to 131
     - ``bs_tdata[0]`` to ``bs_tdata[127]``, ``bs_tvalid``, ``bs_tlast``,
       ``bs_tready``
     - 3.132 to 96.732
   * - 132 to 264
     - ``px_tdata[0]`` to ``px_tdata[127]``, ``px_tvalid``, ``px_tlast``,
       ``px_tuser[0]``, ``px_tuser[1]``, ``px_tready``
     - 147.660 to 242.700

The floorplan places these pins by rule and writes the file in the same
stage, and sign-off compares the rebuilt file with the committed one.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are its
M9 straps. Connect the chip's grid to every strap from above, through V9
from the pad layer. The block's own drop was computed with every strap held
at the supply along its whole length, so a strap that is left unconnected
raises the drop inside the block.

The straps run north to south, 1.600 um wide, with 3.800 um between a VDD and
a VSS strap, so each net repeats every 10.800 um. They run the height of the
core, from y = 1.04 um (VSS) or 1.07 um (VDD) to y = 153.37 um.

.. list-table:: M9 supply straps, seventh release build, final database
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres, x (um)
   * - VSS
     - 23
     - 3.080 + 10.800 k, k = 0 to 22 (3.080 to 240.680)
   * - VDD
     - 22
     - 8.480 + 10.800 k, k = 0 to 21 (8.480 to 235.280)

The requirements allow a static drop of 2% of the supply on each rail at SS
(0.63 V), which is 12.6 mV. The block's drop and the chip's drop up to the
straps add, so the chip's grid may take only what the block leaves on each
rail. Measure the chip's share as the largest difference between the chip's
supply and any point of a strap, with the block drawing its current.

.. list-table:: Static IR drop at SS, each SRAM at 2.0 mW, release 1.4, sign-off ``ir``
   :header-rows: 1

   * - Rail
     - Budget
     - Block's drop from its straps
     - Left for the chip's grid
   * - VDD, base
     - 12.6 mV (2%)
     - 6.55 mV (1.04%), at ``u_coef.u_banks.g_bank[3].u_sram.u_macro``
     - 6.05 mV (0.96%)
   * - VSS, base
     - 12.6 mV (2%)
     - 10.3 mV (1.64%), at ``clkbuf_3_6_0_clk_regs``
     - 2.3 mV (0.36%)
   * - VDD, derivative
     - 12.6 mV (2%)
     - 6.51 mV (1.03%), at ``u_coef.u_banks.g_bank[4].u_sram.u_macro``
     - 6.1 mV (0.97%)
   * - VSS, derivative
     - 12.6 mV (2%)
     - 9.82 mV (1.56%), at ``clkbuf_3_6_0_clk_regs``
     - 2.8 mV (0.44%)

Release 1.1 (ninth release build) dropped 9.15 mV (1.45%) on VSS, at
``clkbuf_2_2_0_clk_regs``, and 6.56 mV on VDD. The VSS drop of release 1.4
sits at a clock buffer of the tree in the macro row, and leaves the chip's
grid 2.3 mV on that rail for the base.

Release 1.4's base draws 36.4 mW in the sustained workload at SS (sign-off
``power``), 2.39 mW of it leakage. Release 1.1 drew 36.3 mW (36.28),
about 58 mA at 0.63 V, of which 24.4 mW in the SRAMs (16.0 mW of it the fixed
2.0 mW a macro). Release 1.0 drew 54.1 mW, and its drop was 1.57% on VDD and
1.45% on VSS. Both the drop and the power are estimates, as
*Estimates* explains.

Clocks and resets
-----------------

``clk`` (943 ps) and ``reg_clk`` (10 ns) are asynchronous to each other. The
block crosses between them itself, through two-flop synchronizers, a
handshake with held data and a core reset hold that the register port samples
to withhold its answers while the core is in reset. Give each clock its own source, and do not relate
them in the chip's constraints.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and act on their own
domains only. The block synchronizes both, so you can drive them from any reset
source. The block takes effect at the third clock edge after a pin falls, and
the interface document gives the exact edges and what each reset alone does.

From release 1.2, ``CTRL`` resets to ``0x00000000``. After every core reset the
decoder takes no beat until software writes ``CTRL`` with ``ENABLE`` set, so
your boot sequence must program the decoder, including any interrupt enables,
before it lets traffic through, and must write ``CTRL`` again after each later
core reset. A ``CTRL`` write that is acknowledged before the edge at which a
core reset acts can be lost with the reset. One that the reset overtakes is
acknowledged only after the core has left reset and performed it. While the
decoder waits, ``STATUS`` reads ``0x00000009`` (``HUNTING`` and ``INPUT_HOLD``)
and ``bs_tready`` stays low. Release 1.1 and the base of release 1.2 reset
``CTRL`` to ``0x00000001``.

Insertion delay
~~~~~~~~~~~~~~~

Balance the chip's clock tree to each clock pin of the block with that
clock's mean insertion delay below, since the port budgets count from it
(*Port timing*). The insertion delay of a clock pin inside the block is the
arrival of the rising edge from the block's clock port, midway between its
early and late arrival, so that the early and late 5% derates cancel. The
registers are every flop of the clock, and the single lockup latch is left
out. SS and FF use the same extraction, because ASAP7 has one set of wire
models.

.. list-table:: Insertion delay from the clock port (ps), release 1.4's base, ``scripts/report_clock_insertion.tcl`` with sign-off's parasitics
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk``
     - registers
     - 9483
     - 288.8
     - 322.1
     - 354.2
     - 185.3
     - 204.4
     - 247.6
   * - ``clk``
     - SRAM clock pins, behind their gates (estimate)
     - 8
     - 307.9
     - 314.3
     - 320.4
     - 194.8
     - 200.2
     - 206.1
   * - ``reg_clk``
     - registers
     - 54
     - 58.1
     - 59.9
     - 61.3
     - 35.5
     - 37.1
     - 38.2

The ``clk`` register means equal sign-off's of the same run (322.1 and
204.4 ps). Release 1.3 had 326.8 and 206.9 ps, release 1.1 (ninth release
build) 320.4 and 203.0 ps, and release 1.0 302.3 and 191.1 ps. The tree stage
balances on the late arrival and then moves the port registers' branches and
leaves to the register mean. The figures above were measured on the release
run's database (``build/flow`` of the clone at e83327d) with the parasitics
that its sign-off extracted, one corner a session.

The run record *Clock insertion delay* gives the commands and the printed
lines.

Port timing
-----------

Every stream, register-port and interrupt signal is registered next to its pin
inside the block, except ``csr_rdata``, which is a registered word gated by the
registered ``csr_ack``. The budgets below are the time left outside the block,
in functional mode. Each is counted from the clock edge at the block's
registers on average, that is the clock at the block's pin plus the mean
insertion delay. The constraints take that edge from the register whose arrival
is nearest the mean at each corner, as the reference pin of every port delay.

An input must reach its pin at most its budget after that edge and must not
change before it. An output leaves its pin in time for the chip to have its
budget before the next edge, and holds until that edge. If the chip's flops
see the clock at the block's mean, the budget holds the chip's own
clock-to-output and wire, or its wire and setup, less the skew between them
and the block's mean.

.. list-table:: Budgets outside the block, each way
   :header-rows: 1

   * - Ports
     - Clock
     - Latest
     - Earliest
   * - ``bs_tdata``, ``bs_tvalid``, ``bs_tlast`` in, ``bs_tready`` out
     - ``clk``
     - 377 ps
     - 0
   * - ``px_tdata``, ``px_tvalid``, ``px_tlast``, ``px_tuser`` out,
       ``px_tready`` in
     - ``clk``
     - 425 ps
     - 0
   * - ``irq`` out
     - ``clk``
     - 470 ps
     - 0
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata`` in, ``csr_ack``,
       ``csr_rdata`` out
     - ``reg_clk``
     - 5 ns
     - 0
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out, in shift mode
     - tester clock
     - 5 ns
     - 0

Sign-off holds the port registers within 5% of the period (47.2 ps) of the
mean on ``clk``. In release 1.0 the farthest was 33.0 ps from it. In release
1.1 the farthest is the sequencer's ``outputting``, 31.3 ps late at SS,
35.6 ps at TT and 39.1 ps at FF (ninth release build). The eighth build had
two color converter port registers 56.2 ps late at SS; the ninth moved the
color converter's clock tree and the register tree whole to the mean. In
release 1.3 the tree stage also moves the port registers' own branches and
leaves, and its farthest port register was 18.2, 19.0 and 23.6 ps from the
mean at SS, TT and FF. In release 1.4 the farthest is ``u_input.a_data[18]``,
30.1, 36.4 and 41.5 ps late at SS, TT and FF (sign-off ``clocks`` of the
release run), on one of the bitstream input's leaves that the tree stage left
32 to 39 ps late at its estimate. The derivative's figures are in
*Eight-lane derivative*.

Time the block's ports one corner at a time, as sign-off does. A session
with the slow and the fast corner loaded picks one reference register for
both, and at FF the one it picked was clocked 2.2 ps later than sign-off's,
which read the hold of ``px_tready`` into ``px_tvalid`` 2.2 ps better (run
record *Release build*, section *The thin shift hold margin*).

.. list-table:: Port registers and reference registers, seventh release build, sign-off ``clocks`` and ``scripts/report_clock_insertion.tcl``
   :header-rows: 1

   * - Clock
     - Corner
     - Farthest port register from the mean
     - Reference register
   * - ``clk``
     - SS
     - 30.5 ps
     - ``u_coef.u_color_converter.px_tdata[86]``
   * - ``clk``
     - FF
     - 33.0 ps
     - ``u_input.slot_length[1][58]``
   * - ``reg_clk``
     - SS
     - 2.1 ps
     - ``u_register_port.request_pin``
   * - ``reg_clk``
     - FF
     - 1.7 ps
     - ``u_register_port.csr_rdata[6]``

Scan
----

Full scan runs in twelve chains, from ``scan_in[11:0]`` to
``scan_out[11:0]``. Hold ``scan_en`` at 0 in functional mode.

To shift, raise ``scan_en``. It selects the scan input of every flop and
forces every clock gate open, so every flop shifts. Drive ``clk`` and
``reg_clk`` from one tester clock at up to 100 MHz, with the same edge at both
pins, because the shift constraints time both pins as one clock and the
chains cross from one domain to the other through a lockup latch. Every scan
port has 5 ns outside the block each way. The reset synchronizers are not in
the chains, so hold both reset pins high while you shift.

Shift 795 cycles to load or unload every chain of the base. Each scan flop
passes its bit on inverted, so a chain with an odd number of flops delivers its
bits inverted at ``scan_out``. The lockup latch does not invert.

.. list-table:: Scan chains of the base, release 1.4's run of ``make signoff``, final netlist, scan chain check (``scripts/check_scan_chains.py``)
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0 to 2
     - 795 (chain 0 also holds the lockup latch)
     - inverted
   * - 3 to 11
     - 794
     - as shifted in

In the ninth release build (release 1.1) shift met setup by 4.28 ns at SS
and hold by 2.7 ps at FF (sign-off ``slack``), from
``u_coef.u_color_converter.captured_word[102]`` into
``u_coef.g_slice[1].u_slice.write_data[22]``. In release 1.0 shift hold was
3.7 ps, on ``scan_in[10]`` into the first flop of chain 10.

Eight-lane derivative
---------------------

The derivative is the same decoder with eight lanes (``TD_LANES`` = 8) and
the base's function, so ``CTRL`` resets to ``0x00000000``. Its ports, pin
order, pin layers, grid, port budgets, modes, scan protocol and clock bounds are
the base's, and the sections above apply to it except where this one differs.
Inside the block, the via stacks from the cell rails to the M9 straps have two
cut columns against the base's four, which leaves more M3 tracks to its denser
logic (*Tile decoder specification*, *Eight-lane derivative*, *Power grid*).
The straps, the supply pins and the way to connect them are the same.
``make signoff-l8`` builds it in ``build/l8`` and writes its views in
``build/l8/views``, with the same files as the base's.

Its scan chains are longer: shift 955 cycles to load or unload every chain.

.. list-table:: Scan chains of the derivative, release 1.4's run of ``make signoff-l8``, final netlist, scan chain check (``scripts/check_scan_chains.py``)
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0 to 10
     - 955 (chain 0 also holds the lockup latch)
     - inverted
   * - 11
     - 954
     - as shifted in

The figures below come from release 1.4's run of ``make signoff-l8`` (run
record *Port mends for release 1.4*, *Release runs*), which gave SIGNOFF PASS,
and from sign-off's report of that run.

Its outline was sized from the first synthesis at eight lanes, whose cells
the floorplan measures at 11,302.1 um2 from their LEF sizes, to a core at 54%
starting utilization with the base's 1.6 : 1 shape and macro row
(*Tile decoder specification*, *Eight-lane derivative*).

.. list-table:: Outline and pins of the derivative, release 1.4, final database
   :header-rows: 1

   * - Figure
     - Derivative
     - Base
   * - die
     - 260.496 x 163.620 um, 42,622 um2, 1.592 : 1
     - 245.808 x 154.440 um, 37,962 um2
   * - core
     - 258.336 x 161.460 um
     - 243.648 x 152.280 um
   * - ``bs_`` pins on the south edge
     - from x = 3.132 um at a pitch of 0.720 um
     - the same
   * - ``px_`` pins on the south edge
     - x = 162.348 to 257.388 um at a pitch of 0.720 um
     - x = 147.660 um onwards
   * - west-edge pins
     - 103 from y = 160.5 down to 3.9 um at a pitch of 1.536 um, ``clk`` at
       y = 76.044 um
     - the base's positions
   * - M9 supply straps
     - 24 VDD and 24 VSS
     - 22 VDD and 23 VSS

.. list-table:: Derivative with sign-off's parasitics, release 1.4
   :header-rows: 1

   * - Figure
     - Derivative
     - Base
   * - mean insertion delay of ``clk`` at the registers, SS and FF
     - 346.0 and 221.2 ps
     - 322.1 and 204.4 ps
   * - mean insertion delay of ``reg_clk``, SS and FF
     - 59.4 and 36.8 ps
     - 59.9 and 37.1 ps
   * - power in the sustained workload at SS (estimate)
     - 42.8 mW, of which 25.4 mW in the SRAMs
     - 36.4 mW, of which 24.4 mW in the SRAMs
   * - static drop at SS, worst rail
     - 1.56% (VSS), 1.03% (VDD)
     - 1.64% (VSS), 1.04% (VDD)
   * - port skew at SS, TT, FF (at most 47.2 ps)
     - 23.1, 21.1, 26.7 ps
     - 30.1, 36.4, 41.5 ps
   * - tile time, workload and dense runs
     - 8,576 and 9,871 cycles
     - 13,239 cycles (workload)

For the chip, the derivative differs in its outline and its ``px_`` and west
pin positions, so the chip's routing to it and its grid connection over the
48 straps change. Its clock arrives about 24 ps later at the registers at SS
and 17 ps later at FF than the base's, and the chip's tree must balance to
that mean, since the port budgets count from it. Its port registers lie
within 26.7 ps of that mean at FF, inside the 47.2 ps that the port budgets
allow for. It draws about 17% more power for 1.5 times the tiles a second.

Estimates
---------

The SRAM macros have a typical Liberty view only, which the constraints use at
both corners under a 10% derate. Every figure that depends on that view is an
estimate. Every port is registered next to its pin or, for ``csr_rdata``, gated
from two registers, so no port path passes through an SRAM, and the port
budgets, the register insertion delays, the pin positions and the straps do not
depend on it. The timing of paths that start or end at an SRAM, such as the
accumulator's fixed cycle, is an estimate as well. The worst setup path of the
seventh release build (+10.5 ps at SS) runs between two flops of a lifting
slice and passes no SRAM.

.. list-table:: Figures that rest on the SRAM's typical view, ninth release build (release 1.1)
   :header-rows: 1

   * - Figure
     - Value
     - Why it is an estimate
   * - insertion delay to the SRAM clock pins
     - 326.9 ps mean at SS, 206.1 ps at FF
     - the last stage of the tree drives the clock pin's load from the typical
       view
   * - power in the sustained workload at SS
     - 36.3 mW, of which 24.4 mW in the SRAMs (sign-off ``power``)
     - the SRAMs' power is only what their typical view states
   * - static IR drop at SS
     - 1.04% on VDD, 1.45% on VSS (sign-off ``ir``)
     - each SRAM is taken as 2.0 mW, as the requirements state
