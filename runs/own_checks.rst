Project checks
==============

The project's own checks cover the targets that the sign-off command does not
measure. Each prints its progress, ends with a PASS or FAIL line and exits
non-zero on a failure. Without arguments each reads the final files of
``$BUILD_DIR`` (default ``build/flow``), and ``scripts/check_all.sh BUILD``
runs them all, with the floorplan check, on the latest database of a build and
prints how many passed and failed. Work files go to ``$BUILD_DIR/checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - How to run it
     - Fails when
   * - scan chain trace
     - ``scripts/check_scan_chains.py build/flow/6_final.v``
     - a chain does not run from ``scan_in[i]`` to ``scan_out[i]``, forks, has
       a net with more or less than one driver, misses a scan flop, or the
       twelve lengths differ by more than one flop
   * - scan shift
     - ``scripts/check_scan_shift.sh build/flow/6_final.v`` (or an ``.odb``)
     - any ``scan_out`` bit differs from its ``scan_in`` bit delayed by the
       traced chain length and inverted by the traced inversion count
   * - four-state reset
     - ``scripts/check_x_state.sh build/flow/6_final.v`` (or an ``.odb``)
     - ``bs_tready``, ``px_tvalid``, ``px_tlast``, ``px_tuser``, ``irq``,
       ``csr_ack`` or ``csr_rdata`` is X or Z at a clock edge from the fourth
       edge after reset, or a read of ``ID`` or ``STATUS`` is not answered
   * - SLVT share
     - ``DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_slvt_share.tcl``
     - more than 25% of the cells are SLVT
   * - clock tree
     - ``DATABASE=build/flow/6_final.odb SPEF_SLOW=... SPEF_FAST=... openroad -no_init -exit scripts/check_clock_tree.tcl``
     - the database has no clock tree, or a macro clock pin is further than
       30 ps or 5% of the period, whichever is larger, from the mean register
       arrival at either corner
   * - south-edge pins
     - ``DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_south_pins.tcl``
     - the south pins, west to east, differ from ``views/south_edge_pins.txt``,
       or a stream pin is off the south edge
   * - shift crossings
     - ``DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_shift_crossings.tcl``
     - no path from one clock ends on an ``SDFH`` D pin of the other in
       ``shift``, the ``next_state`` of such a flop's Liberty cell cannot be
       read or depends on D with SE at 1, or its SE pin is driven from
       anything but ``scan_en`` through buffers
   * - macro clocks
     - ``scripts/check_macro_clocks.py build/signoff_final``
     - a ``fakeram_256x128`` instance was never enabled in the workload, or its
       ``clk`` pin has more rising edges than cycles with ``ce_in`` high by
       more than 1% of the workload's cycles
   * - hold buffers
     - ``scripts/count_hold_buffers.py build/flow/6_final.v [MAX]``
     - the netlist has more than MAX instances named ``hold*`` (default 4600)

The shift simulation drives both clocks from one 10 ns tester clock with
``scan_en`` high. The pattern is a walking one, then alternating bits, then 64
pseudo-random bits, two chain lengths and 64 bits in all, and every bit is
checked as it leaves the chain. Cell models come from the ASAP7 SS Liberty
through Yosys ``read_liberty``, the clock gate's model is written by the
script, and the macros use the kit's ``fakeram_256x128`` model. Verilator
builds the bench in about two minutes. The four-state run uses Icarus with the
same models, starts every flop and memory word at X, holds both resets low for
60 ns with both clocks running, and then reads two registers.

The clock tree check reads each corner in an OpenROAD session of its own
(SS or FF Liberty, ``constraints/func.sdc``, clocks propagated). A pin's
arrival is taken midway between the early and the late arrival of the rising
edge. The bound on the macro clock pins is the one that the sign-off timing
notes give for port registers with macros on ASAP7, because the specification
(*Clocking*) balances the macro clock pins to the flops. Utilization is
printed and not judged. Without ``SPEF_SLOW`` and ``SPEF_FAST`` the wires are
estimated from placement.

The shift constraints give every functional path from one clock to the other
that ends on the D pin of an ``SDFH`` scan flop a bound of one shift period and
no hold check. Both clock pins carry the one tester clock in ``shift``, so this
is a false path inside one clock, and the shift crossings check proves it. It
reads the libraries through ``flow/setup.tcl`` and then
``constraints/shift.sdc``, lists the D pins by the rule of the constraints,
and keeps those that a timed path from the other clock reaches. For every
Liberty cell of those flops' masters, at both corners, it reads ``next_state``
from the cell's own ``ff`` group and evaluates it with SE at 1 and D at 0 and
1, for every value of the other inputs. It then follows each flop's SE pin
back through the single driver of each net and accepts only ``BUF`` and
``HB`` cells up to the ``scan_en`` port. With ``scan_en`` held at 1, such a
flop loads SI, so a value that reaches its D pin in shift is not captured.

Results on the clock tree database
----------------------------------

The checks ran on a copy of ``build/flow/6_cts.odb`` (four lanes, ``ID`` reads
``0x54440104``). There was no routed or final database yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chain trace
     - FAIL: chains of 659 flops (11) and 658 (1), one lockup latch, 7907 of
       7907 scan flops, but every ``scan_out`` net has two drivers
   * - scan shift
     - not simulated on the database as written (the trace fails first); PASS
       on a scratch copy with the twelve stray buffers removed, 1384 bits on
       every chain
   * - four-state reset
     - PASS: no control output unknown in 484 core and 43 register edges;
       ``px_tdata`` and ``scan_out`` hold X bits (not judged)
   * - SLVT share
     - PASS: 17,578 of 92,205 cells (19.06%); 3541 physical cells and 8 macros
       not counted
   * - clock tree
     - FAIL: 5 macro clock pins outside 47.2 ps at SS and 4 at FF
   * - south-edge pins
     - PASS: 264 pins in the committed order
   * - floorplan (``check_floorplan.tcl``)
     - FAIL on ``keepouts``, other items PASS

The two drivers of each ``scan_out`` net come from the scan stitching. The
synthesized ports are tied low through a ``BUFx2``. When the chain's last flop
takes the port, the old net keeps its name (``scan_out[0]`` and so on) and its
buffer, so the netlist written from the database drives the port bit twice::

    chain 0: scan_out[0] has 2 drivers (_150041_/Y, output293/Y)
    ...
    FAIL check_scan_chains: 12 faults; lengths 658 to 659

The fix is to remove the old net's driver and the net when the port is moved.
The floorplan check's own chain walk does not look at drivers, so it passes.

Clock arrivals in ps, placement estimates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Count
     - Min
     - Max
     - Mean
     - Skew
   * - SS
     - ``clk``
     - registers
     - 7859
     - 321.6
     - 558.0
     - 375.6
     - 236.4
   * - SS
     - ``clk``
     - macros
     - 8
     - 325.4
     - 453.7
     - 401.9
     - 128.3
   * - SS
     - ``reg_clk``
     - registers
     - 54
     - 69.1
     - 72.6
     - 71.0
     - 3.5
   * - FF
     - ``clk``
     - registers
     - 7859
     - 227.8
     - 430.4
     - 271.2
     - 202.6
   * - FF
     - ``clk``
     - macros
     - 8
     - 242.6
     - 351.6
     - 304.2
     - 109.0
   * - FF
     - ``reg_clk``
     - registers
     - 54
     - 43.3
     - 46.3
     - 45.0
     - 3.0

Banks 2 to 5 arrive 53 to 78 ps after the mean register arrival at SS and
bank 1 50 ps before it. Utilization is 58.89% of the core with the macros
(41.31% of the core outside them), against 56.44% at placement.

Results on the final database
-----------------------------

``make signoff`` ran the checks on the final database of the third release
build (*Release build*, commit d2e253b), the finish stage's database, since
that build's ECO stopped. The clock tree check read sign-off's extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chain trace
     - PASS: 12 chains of 793 to 794 flops, 9526 of 9526 scan flops, 1 lockup
       latch
   * - scan shift
     - PASS: all 12 chains shift 1654 pattern bits exactly (288 s)
   * - four-state reset
     - PASS: no control output unknown after reset, both reads answered
   * - SLVT share
     - PASS: 5193 of 84,949 cells SLVT, 6.11% against 25%
   * - clock tree
     - PASS: every macro clock pin within 47.2 ps of the mean register
       arrival at both corners (FF: +1.4 to +15.3 ps; register skew 55.3 ps)
   * - south-edge pins
     - PASS: 264 south pins in the committed order
   * - floorplan
     - every item PASS up to ``scan_chains``, then the script stopped on the
       ``layers`` item (``dbWire getShapes`` does not exist in this OpenROAD),
       so ``check_all`` counted it as failed

The ``layers`` item now walks each wire's paths with ``dbWirePathItr``. On
the same database it passes (signals on M7 and below, 86,132 nets in 13 s),
and on a copy made by ``tests/faults/signal_above_m7.tcl`` it fails.

Shift crossings on the final database
-------------------------------------

The shift crossings check was run by hand on the final database of the third
release build (commit d2e253b, finish stage), with the shift constraints of
commit 1ca05d3, which bound the crossings. It took about 25 s with 4 threads::

    TD_THREADS=4 DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_shift_crossings.tcl

It printed::

    check_shift_crossings: 167 of 9475 SDFH D pins on clk are reached from reg_clk
    check_shift_crossings: 1 of 51 SDFH D pins on reg_clk are reached from clk
    check_shift_crossings: SDFHx1_ASAP7_75t_L in asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib: next_state "(!D * !SE) + (!D * !SI) + (SE * !SI)", with SE = 1 D = 0/1 gives 1/1 at SI=0, 0/0 at SI=1
    check_shift_crossings: SDFHx1_ASAP7_75t_L in asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib: next_state "(!D * !SE) + (!D * !SI) + (SE * !SI)", with SE = 1 D = 0/1 gives 1/1 at SI=0, 0/0 at SI=1
    check_shift_crossings: 2 of 2 Liberty cells of SDFHx1_ASAP7_75t_L hide D with SE = 1
    check_shift_crossings: 168 of 168 SE pins reach scan_en through buffers only (15 through 13, 38 through 14, 86 through 15, 28 through 16, 1 through 20)

The crossing endpoints are these:

.. list-table::
   :header-rows: 1

   * - Direction
     - Registers
     - D pins
   * - ``reg_clk`` to ``clk``
     - ``u_core_registers.error_count``
     - 96
   * - ``reg_clk`` to ``clk``
     - ``u_core_registers.read_data``
     - 32
   * - ``reg_clk`` to ``clk``
     - ``u_core_registers.tile_count``
     - 32
   * - ``reg_clk`` to ``clk``
     - ``u_core_registers.control``
     - 3
   * - ``reg_clk`` to ``clk``
     - ``u_core_registers.irq_status``
     - 2
   * - ``reg_clk`` to ``clk``
     - ``u_core_registers.u_request_sync.meta``
     - 1
   * - ``reg_clk`` to ``clk``
     - ``u_input.bs_tready``
     - 1
   * - ``clk`` to ``reg_clk``
     - ``u_register_port.u_acknowledge_sync.meta``
     - 1

Every endpoint is an ``SDFHx1_ASAP7_75t_L``. The SE paths are 13 to 20
buffers long. The one traced by hand passes five ``BUFx2`` hold buffers
(``hold*``) and the input buffer before nine slew buffers.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - final database as built
     - ``PASS check_shift_crossings: 168 crossing endpoints on
       SDFHx1_ASAP7_75t_L, D hidden by SE in 2 of 2 Liberty cells, 168 SE pins
       on scan_en through buffers; with scan_en high none of them captures D``
   * - copy made by ``scan_enable_tied_low.tcl``
     - ``FAIL check_shift_crossings: 1 fault; 168 crossing endpoints on
       SDFHx1_ASAP7_75t_L, D hidden by SE in 2 of 2 Liberty cells, 167 SE pins
       on scan_en through buffers``

A scratch copy with one endpoint's SE pin left open and another's behind a
new ``INVx2`` also failed, and named both pins. ``scripts/check_all.sh`` now
runs the check last. It was run on these two databases with the other checks
left out, and gave ``1 passed, 0 failed`` and ``0 passed, 1 failed``. The
whole of ``check_all.sh`` has not been run with the new check.

Macro clocks and hold buffers
-----------------------------

Both checks read what sign-off and the flow have already written. The macro
clock check takes a sign-off folder and reads the workload's pin activity
(``activity/activity.tcl``), its clock period and cycle count
(``activity/run.log``), ``workload_ns`` from ``report.json`` and the macro
instances from ``power/instances.tsv``. An access is a cycle with ``ce_in``
high, counted as the pin's duty times the workload's cycles. A clock edge is
a rising edge at the macro's ``clk`` pin, counted as half the pin's toggle
rate times the workload's length. A gate in front of a macro lets exactly the
accessed cycles through. The tolerance of 1% of the cycles allows for edges
while the core is in reset and at the ends of the recorded window. The hold
buffer count reads the final Verilog netlist, takes escaped names without
their backslash, and lists the ``hold*`` instances by cell master. Both are
run by ``scripts/check_all.sh``, the first on ``$SIGNOFF_OUT`` (default
``build/signoff_final``) and the second on ``6_final.v`` of the build.

``scripts/power_report.py SIGNOFF_FOLDER`` prints where the workload's power
goes, from the same files. It is not a check, but it stops with a FAIL line
when a file, a line or a figure is missing, or when the instance table does
not add up to sign-off's ``power_mw`` and ``macro_power_mw``. Sign-off adds
the fixed 2.0 mW of ``[power] macro_mw`` to each macro, so
``macro_power_mw`` is the eight macros' Liberty power plus 16 mW.

Both checks were run on release 1.0, on the seventh build's sign-off folder
``build/signoff_record`` (the record check in *Release build*) and its
``build/flow/6_final.v``. Release 1.0 clocks every macro on every cycle, and
it has twice the hold buffers that the default limit allows, so both fail.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Result
   * - release 1.0 sign-off folder
     - macro clocks
     - ``FAIL check_macro_clocks: 8 of 8 macros unaccessed or with more than
       497 clock edges beyond their accesses (1% of 49739 cycles)``
   * - doctored copy, ``g_bank[3]`` clock left free
     - macro clocks
     - ``FAIL check_macro_clocks: 1 of 8 macros unaccessed or with more than
       497 clock edges beyond their accesses (1% of 49739 cycles):
       u_coef.u_banks.g_bank[3].u_sram.u_macro``
   * - doctored copy, every macro gated
     - macro clocks
     - ``PASS check_macro_clocks: 8 macros, clock edges within 497 of
       accesses (1% of 49739 cycles)``
   * - release 1.0 ``6_final.v``
     - hold buffers
     - ``FAIL count_hold_buffers: 9222 hold buffers (hold*) of 87429
       instances, at most 4600``
   * - release 1.0 ``6_final.v`` with MAX 10000
     - hold buffers
     - ``PASS count_hold_buffers: 9222 hold buffers (hold*) of 87429
       instances, at most 10000``

Release 1.0's macro clocks, over 49,739 workload cycles:

.. list-table::
   :header-rows: 1

   * - Macros
     - Accesses
     - Clock edges
     - Extra edges
   * - ``u_chunks.u_ram0``, ``u_ram1``
     - 2060, 2058
     - 49,740
     - 95.9% of the cycles
   * - ``u_coef.u_banks.g_bank[0]`` to ``[5]``
     - 20,480 each
     - 49,740
     - 58.8% of the cycles

The 9222 hold buffers are 9221 ``BUFx2_ASAP7_75t_L`` and one
``BUFx2_ASAP7_75t_R``. They draw 0.455 mW of the workload's 54.109 mW.

The two doctored inputs are copies of the four files that the check reads from
release 1.0's sign-off folder. Only the ``clk`` lines of the macros in
``activity/activity.tcl`` were edited, each to a toggle rate of twice its
``ce_in`` accesses over the workload's length. In the first copy
``u_coef.u_banks.g_bank[3].u_sram.u_macro`` kept the free clock's rate, as if
its gate were tied open. The copies show the check's verdicts and do not come
from a simulation. With ``SIGNOFF_OUT`` set to each folder in turn,
``scripts/check_all.sh`` counted the two new checks as failed on release 1.0
(``0 passed, 2 failed``) and the macro clock check as passed on the fully
gated copy (``1 passed, 1 failed``). In those runs the other checks were left
out of a scratch copy of the script, so OpenROAD did not run.

Failing inputs
--------------

Each file in ``tests/faults`` is an OpenROAD script that makes a bad copy of a
database, for example
``FAULT_SOURCE=build/flow/6_cts.odb FAULT_OUTPUT=/tmp/bad.odb openroad -no_init -exit tests/faults/scan_hop_cut.tcl``.
The copies were made from the clock tree database with the stray ``scan_out``
buffers removed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Failing output
   * - ``scan_hop_cut.tcl``: one flop's scan input left open
     - scan shift
     - ``chain 7: after 264 flops, _006295_ reaches no scan input or
       scan_out``, ``FAIL check_scan_shift: the chains do not trace from
       scan_in to scan_out``
   * - ``scan_gate_closed.tcl``: lane 0's clock gate test enable tied low
     - scan shift
     - ``shift: chain 0, 659 flops, inverted, 171 of 1384 bits wrong``,
       ``FAIL check_scan_shift: SHIFT FAIL in 8 chains``
   * - ``reset_tie_open.tcl``: core reset capture flop's data input open
     - four-state reset
     - ``64.664 ns core edge 69 bs_tready x``, ``FAIL check_x_state: 674 core
       edges with an unknown control output; 44 register edges with unknown
       csr_ack or csr_rdata; 1 of 2 reads answered, 1 wrong``
   * - ``slvt_swap.tcl``: LVT cells swapped to SLVT up to 30%
     - SLVT share
     - ``FAIL check_slvt_share: 27658 of 92193 cells SLVT, 30.00% against 25%``
   * - ``build/flow/6_cts.odb`` as built
     - clock tree
     - ``FAIL check_clock_tree: slow corner, 5 macro clock pins outside the
       bound``
   * - ``build/flow/5_place.odb`` (no tree)
     - clock tree
     - ``FAIL check_clock_tree: no clock tree buffers (clkbuf_*)``
   * - ``south_pin_moved.tcl``: ``bs_tdata[5]`` moved to x = 150 um
     - south-edge pins
     - ``position 5 holds 'bs_tdata[6]' in place of 'bs_tdata[5]'``,
       ``FAIL check_south_pins: 264 south pins, 128 positions differ``
   * - ``signal_above_m7.tcl``: a new net with a 10 um wire on M8, made
       from the third release build's final database
     - floorplan, ``layers``
     - ``FAIL layers: fault_above_m7 is routed above M7``,
       ``check_floorplan: 1 failed``
   * - ``scan_enable_tied_low.tcl``: the SE pin of the worst crossing
       endpoint from ``reg_clk`` moved to a new ``TIELOx1``, made from the
       third release build's final database
     - shift crossings
     - ``u_core_registers.error_count\[3\]\[15\]$_SDFFCE_PN0P_/SE is
       driven by fault_tie (TIELOx1_ASAP7_75t_L) on net fault_low``,
       ``FAIL check_shift_crossings: 1 fault; ... 167 SE pins on scan_en
       through buffers``

Not covered
-----------

* The scan checks test shift only. Capture, stuck-at coverage and shift at
  speed are not simulated, and the simulation has no delays, so hold on the
  chain hops is left to sign-off timing in ``shift``.
* The trace follows buffers, inverters and latches by cell name (``BUF``,
  ``HB``, ``INV``, ``DLL``, ``DHL``). A chain through any other cell is
  reported as broken.
* The four-state run keeps the inputs idle apart from two register reads, and
  it does not judge ``px_tdata`` or ``scan_out``. Gate-level X pessimism can
  show an unknown that the silicon would not have.
* The shift crossings check proves only that a crossing's D pin is not
  captured while ``scan_en`` is high. It takes the cell's function from
  Liberty, knows buffers by name (``BUF``, ``HB``), and lists only the
  crossings that the timer finds in ``shift``.
* The clock tree check uses placement estimates unless SPEF is given, and
  judges only the macro clock pins. Register skew is printed but not judged.
* The macro clock check counts edges and accesses from the toggle rate and
  duty that sign-off recorded for each pin, not cycle by cycle, so it cannot
  tell whether the edges fall on the accessed cycles.
* The scan and four-state checks ran on the final netlist of the finish
  stage. The netlist after the ECO is checked by the run that
  *Release build* reports last.

Faults in the sign-off configuration
------------------------------------

From release 1.2, each own check that reads the final files has a
``[[fault]]`` in ``signoff/tile_decoder.toml``: a build command writes a
damaged copy of the file that it reads into the fault's copy of the project,
and the check must fail with the line that the entry names. The eleventh
build's sign-off run caught all 12 (``PASS faults 12 of 12 items passed,
246 s``): a cut scan hop and a closed lane gate (``check_scan_shift``), an
open reset tie (``check_x_state``), an SLVT share over the cap
(``check_slvt_share``), a late macro clock pin (``check_clock_tree``), a
moved south pin (``check_south_pins``), a wire on M8 (``check_floorplan``), a
scan enable tied low (``check_shift_crossings``), swapped pins in the LEF and
a shifted Liberty arc (``check_views``), hold buffers over the goal
(``count_hold_buffers``), and a loaded spare gate (``check_spare_cells``).

``check_macro_clocks`` has no fault, because it reads the sign-off folder of
the same run, which the fault's copy does not hold whole. ``check_flow`` and
``check_floorplan`` on the placed database run in CI, not in sign-off, and
were each seen to fail by hand as the sections above say.
