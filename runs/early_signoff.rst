Early sign-off and the flow checks
==================================

``signoff run signoff/tile_decoder.toml --early`` was run on the four-lane
database after global placement (``5_1_global_place.odb``), and
``scripts/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` on the same
database.

First results
-------------

check_flow found the reset pins without an input delay::

   Warning: There are 2 input ports missing set_input_delay.
     reg_rst_n
     rst_n
   FAIL constrained: Warning: There are 2 input ports missing set_input_delay.

check_floorplan took the supply pins for misplaced signal pins, and the via
stacks' minimum-area patches on M5 and M6 for straps::

   FAIL west_pins: VSS is on M9; VSS is neither south nor west; VDD is on M9; VDD is neither south nor west
   FAIL layers: supply straps on M6 M5

The early run failed sdc in the functional mode, because no port entry covered
the scan ports, the clocks and the resets there::

   fail input_delay/func: scan_in[10], scan_in[11], scan_in[1] and 8 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 9 more: no [[timing.port]] gives output_ns (the SDC has [0, 0] ns as written at SS)
   fail driver/func: clk, reg_clk, reg_rst_n and 13 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail load/func: scan_out[0], scan_out[10], scan_out[11] and 9 more: no [[timing.port]] gives load_ff (the SDC has 4)

With entries for them, a budget of zero was refused::

   fail input_delay/func: scan_in[10], scan_in[11], scan_in[1] and 8 more: [0, 0] ns as written at SS (max above 0)

Fixes
-----

- Each reset pin gets an input delay on its own domain's clock, 0 in the
  functional constraints and half the shift period in the shift constraints,
  where the bound up to the synchronizer becomes one shift period.
- The scan ports get a tenth of the core period (94 ps) outside in the flow and
  functional constraints, and ``signoff/tile_decoder.toml`` gives the functional
  mode entries for the scan ports, clocks and resets, which the specification
  leaves without a functional budget.
- check_floorplan holds supply pins to M9 and skips the via stacks' patches.
  check_flow gained a check that every supply pin of every instance is on a net
  of its kind, and that every macro is on the manufacturing grid.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - early sign-off
     - SIGNOFF FAIL (sdc, 17 of 21)
     - SIGNOFF PARTIAL (lock, placement, constrained, exceptions, sdc)
   * - check_flow
     - 1 failed
     - 0 failed
   * - check_floorplan
     - 2 failed
     - 0 failed

The early run on the repaired database (``5_place.odb``) also gives SIGNOFF
PARTIAL, with 21 of 21 sdc items and 19 of 19 constrained items.

Checks on bad inputs
--------------------

A copy of the placed database with ``bs_tdata[5]`` moved to x = 150 um made
check_floorplan fail and exit with 1::

   FAIL south_pins: 264 south pins against 264 in views/south_edge_pins.txt
        first difference: bs_tdata[6] in place of bs_tdata[5]
   check_floorplan: 1 failed

A copy with the flow constraints' irq output delay named on a missing port, the
chunk RAM 1 macro moved onto chunk RAM 0 and unfixed, and one cell's VDD pin
disconnected made check_flow fail on each::

   FAIL sdc: 1 names that match nothing
   FAIL constrained: Warning: There is 1 output port missing set_output_delay.
   FAIL macros: u_chunks.u_ram1.u_macro is not fixed; u_chunks.u_ram1.u_macro overlaps u_chunks.u_ram0.u_macro
   FAIL grid_VDD: PSM-0069
   FAIL supply_pins: 1 supply pins off their nets, first _082702_/VDD
   check_flow: 6 failed

Continuous integration
----------------------

``.ci/run`` ran on a copy of the working tree without its build folder, with
HOME set to an empty folder, on eight threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - bench (lock, design, bench)
     - 27
   * - synthesis
     - 72
   * - floorplan
     - 9
   * - scan swap
     - 10
   * - power grid
     - 59
   * - global placement
     - 70
   * - check_flow
     - 85
   * - early sign-off
     - 55
   * - check_floorplan
     - 3

It ended with ``9 passed, 0 failed`` after 6 min 30 s. Mutants and coverage are
not in the run.
