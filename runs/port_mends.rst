Port mends for release 1.4
==========================

Release 1.3 carried two defects at the ports, in the base with its CTRL reset
ECO and in the eight-lane derivative alike. This record covers their causes,
the RTL patch that mends them, the bench runs that show them, and the new
layout runs of both configurations.

Layer numbers after layer 255
-----------------------------

A tile with layers 0 to 255, none with the last-layer flag, followed by a
layer 0 header of the same tile number came out as one unmarked tile with all
258 layers summed, ``ERR_SEQUENCE`` at 0 and ``TILE_COUNT`` at 1. The
specification (*Errors and recovery*) makes that header a sequence error that
ends the tile and starts a new one.

The input's ``next_layer`` term compared ``header_layer`` with
``current_layer + 8'd1`` at eight bits, so after layer 255 the expected number
was 0. ``eco/port_mend_rtl.patch`` makes the compare nine bits wide. The other
header fields were read for the same wrap: the tile number is only compared
for equality, the lengths are flagged from their bits, and the layer number is
the only counted field. The reference model compares Python integers and
already gave the specified result.

Core-register answers across a core reset
-----------------------------------------

``td_core_registers`` performs a transfer in the first cycle of its
synchronized request and raises ``acknowledge``, and ``td_register_block``
raised ``csr_ack`` once its synchronizer showed that level, two to three
``reg_clk`` cycles later. A core reset acting in that window cleared
``control``, ``read_data`` and ``acknowledge``, but the level was already in
the synchronizer and the register block had no view of the core reset, so it
answered a transfer whose write was gone, and could load ``read_data`` into
``csr_rdata`` while the reset changed it.

No synchronized view of the core reset can reach the register domain in
time: the reset acts at E3, two to three ``clk`` cycles after the pin falls,
while a two-flop synchronizer on ``reg_clk`` takes two to three 10 ns cycles,
and a reset whose pin is low for less than a cycle acts for one ``clk`` cycle
only. The patch therefore adds a hold to the core reset synchronizer:

* ``hold`` rises with ``rst``, one ``clk`` edge before the reset acts, from
  the synchronizer's second stage, and stays high until 32 ``clk`` cycles
  after ``meta`` falls (31 after the core leaves reset). 32 cycles are 30.2 ns,
  more than the two ``reg_clk`` cycles in which an acknowledge from before the
  reset can still stand in the register block's synchronizer.
* The ``csr_ack`` flop alone samples the hold and withholds the answer to a
  core transfer while it is high. ``request`` stays raised, so the core
  performs the transfer again once it leaves reset, and the answer then
  carries the reset values.
* The rest of the port (``state``, ``request``) follows ``csr_ack`` one cycle
  later, so a sample taken as the hold changes moves an answer by a cycle and
  never splits the handshake. ``csr_rdata`` is ``answer_data`` gated by
  ``csr_ack``, so it is zero unless ``csr_ack`` is high, whatever the held data
  register took in a withheld cycle.

The hold's path to the ``csr_ack`` flop is bounded in ``constraints/flow.sdc``
to one core period with both clock latencies counted, since it must arrive
before the ``reg_clk`` edge that follows E3. At synthesis it read 96.9 ps of
arrival against 726.9 ps required, before clock latencies. The sign-off
settings list the hold as a crossing of its own (scheme ``other``, with this
reason) and the ``qualified`` crossing of ``read_data`` now gives the hold as
the reason it is stable when sampled.

The scan stage's reset synchronizer search still finds two flops after each
capture flop, because ``meta`` drives only ``rst`` directly and reaches the
hold through gates.

Bench runs
----------

The bench file is locked, so ``eco/port_mend_tb.patch`` adds the runs to the
patched copy, after the CTRL reset bench patch and before the derivative's
dense patch. The base runs ``layer_wrap`` and ``csr_core_reset`` (twelve runs
in all). The derivative, whose bench already had eleven runs against the
limit of twelve, runs both cases in turn as ``port_mend``.

On the RTL of release 1.3 (the frozen RTL with the CTRL reset patch), both
runs failed at four and eight lanes:

.. code-block:: text

   ERROR layer_wrap: layer_wrap: TILE_COUNT read 0x00000001, expected 0x00000002
   ERROR layer_wrap: layer_wrap: ERR_SEQUENCE read 0x00000000, expected 0x00000001
   ERROR csr_core_reset: 42 of 140 core-register transfers were answered while the core was in reset
   BENCH FAIL

The sweep's misses lay at fall offsets of 28 to 48 ``clk`` cycles, answered
0.18 to 19.2 ns after E3. The bench sweeps whole-cycle offsets only, so
falls at other phases within a cycle were not tried. On the mended RTL both runs
pass at four and eight lanes, with 0 answers during the reset (41 answered
before E3, 99 after the reset), and every earlier run still passes.

The same bench patch closes a hole in the locked bench's reset windows. The
edge three or four after a pin's rise was counted from ``NEVER`` while the pin
was still low, which overflowed, so the checks that no stream beat, ``irq`` or
core-register answer comes during a reset acted only from the rise to the
domain's leaving reset. The windows now stay open while a pin is low, and
every run passes with them.

Each configuration has two new faults, each a patch of its copy that must fail
its run: the layer compare at eight bits (``layer_wrap`` or ``port_mend``) and
``csr_ack`` given without the hold (``csr_core_reset`` or ``port_mend``). The
base also takes over the CTRL reset ECO's two faults, now against its own
copy.

``make function`` on the mended copy: bench 16 of 16 items, coverage 99.90%
of lines and 99.75% of branches, mutants 29 of 30 and 20 of 20, the same
survivor as before.

Release runs
------------

``make l8-finish`` with the derivative's views, and ``make finish`` with the
base's views, were started at 10:20 on 2026-12-26 on two fresh clones of
commit f2c4f0c, each in an empty build folder with the routing lock beside
it. At 12:02, before any sign-off, both clones were moved to commit e83327d,
which adds the bench patch, its case and faults, the configurations' new runs
and documents; no input of a layout stage changed, so no stage ran again.
``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff-l8
SIGNOFF_FLAGS=--record`` then found every stage up to date and ran sign-off
and the project's checks. CI ran on a third clone beside the base's detailed
routing for 13 of its 47 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Base (``build/flow``)
     - Derivative (``build/l8``)
   * - tree, repaired (estimates)
     - setup +5.0 ps, hold +12.0 ps, 1,303 hold buffers
     - setup -2.5 ps, hold +12.0 ps, 1,647 hold buffers
   * - global route, repaired (estimates)
     - done 11:05; setup +4.2 ps, hold +13.9 ps, 1,957 hold buffers, 80,535
       cells
     - done 11:22; setup +4.8 ps, hold +13.2 ps, 2,169 hold buffers, 105,269
       cells
   * - detailed routing
     - 47.0 min, peak 26.9 GB; markers after each pass 17,891, 2,595, 1,906,
       104, 12, 8, 5, 5, 2, 1, 1 and 0
     - waited for the lock until the base's routing ended; 48.0 min, peak
       32.4 GB; 20,479, 2,197, 1,288, 45, 4, 4 and 0
   * - timing ECO
     - routed setup -2.2 ps and hold +5.0 ps; 3 changes; after it +15.5 ps
       and +6.7 ps
     - routed setup -8.7 ps and hold +3.2 ps; 14 changes; after it +5.4 ps
       and +6.3 ps
   * - sign-off
     - 12:48 to 13:16, **SIGNOFF PASS**, 30 checks, faults 17 of 17
     - 13:16 to 13:56, **SIGNOFF PASS**, 30 checks, faults 17 of 17
   * - project checks
     - 11 of 11
     - 11 of 11

Sign-off's figures against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 base
     - Release 1.4 base
     - Release 1.3 derivative
     - Release 1.4 derivative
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
   * - port skew at SS, TT, FF
     - 18.2, 19.0, 23.6 ps
     - 30.1, 36.4, 41.5 ps
     - 35.4, 37.3, 37.4 ps
     - 23.1, 21.1, 26.7 ps
   * - clock-pin slew at TT
     - 30.2 ps
     - 25.7 ps
     - 35.2 ps
     - 48.1 ps
   * - mean insertion delay of ``clk`` at SS and FF
     - 326.8, 206.9 ps
     - 322.1, 204.4 ps
     - 339.0, 212.8 ps
     - 346.0, 221.2 ps
   * - power in the workload at SS (estimate); leakage
     - 36.28 mW; 2.24 mW
     - 36.41 mW; 2.39 mW
     - 42.40 mW; 2.77 mW
     - 42.78 mW; 3.00 mW
   * - static drop at SS, VSS and VDD
     - 1.66%, 1.04%
     - 1.64%, 1.04%
     - 1.62%, 1.10%
     - 1.56%, 1.03%
   * - cells at synthesis, final; cell area
     - 76,082, 80,632; 10,550 um2
     - 75,953, 80,535; 10,567 um2
     - 99,719, 105,914; 13,721 um2
     - 99,525, 105,269; 13,679 um2
   * - hold buffers
     - 1,722
     - 1,957
     - 2,275
     - 2,169
   * - SLVT share
     - 6.32%
     - 10.09%
     - 7.99%
     - 12.32%

Both configurations now carry the hold and the nine-bit compare, so their
netlists differ from release 1.3's, and placement, tree and routing differ
with them. The two figures that moved most are the base's port skew and the
derivative's clock-pin slew, both within their limits:

* The base's farthest port register is ``u_input.a_data[18]``, 41.5 ps late
  at FF against 47.2 ps. The tree stage found the bitstream input's leaves
  ``clkbuf_leaf_75`` to ``clkbuf_leaf_81`` of ``clk_regs`` 32 to 39 ps late
  at its estimate, all on one branch (``clknet_3_2_0_clk_regs``), and left
  them there through its four passes. The branch also feeds leaves near the
  mean (``clkbuf_leaf_61`` and ``clkbuf_leaf_69`` at +5 to +6 ps), so it does
  not count as a branch with every port register late, and the log shows no
  move of the late leaves: no branch net of the register tree within the leaf
  reach of 30 um arrived inside the window that a move needs (12 ps early to
  4 ps late of the leaf's target). A wider reach or a new branch for these
  leaves was not tried.
* The derivative's worst clock-pin slew is 48.1 ps at TT against 60 ps, on a
  lane flop (``g_lane[1].u_lane.chunk_slot[208]``).

The SLVT share rose with the timing repair of the new placement (base 10.1%
against 6.3%), within the cap of 25%.
