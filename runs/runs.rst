Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_
     - synthesis; floorplan stopped
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,829 (cells), 8,427 (six macros)
   * - `Placement convergence <placement_convergence.rst>`_
     - legalization failed, then placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11,603 (cells, eight lanes)
   * - `Lane count synthesis <lane_count_synthesis.rst>`_
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11,393 (eight lanes), 8,784 (four lanes)
   * - `First placement <first_placement.rst>`_
     - placement
     - -338.1 (SS)
     - -655,611 (SS)
     - +10.1 (FF), +32.9 (SS)
     - not run
     - not run
     - 10,030 (cells, four lanes)
   * - `Early sign-off and the flow checks <early_signoff.rst>`_
     - global placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 8,784 (cells at synthesis)
   * - `First placement <first_placement.rst>`_, later RTL
     - placement
     - -137.7 (SS)
     - -167,218 (SS)
     - +10.3 (FF), +30.9 (SS)
     - not run
     - not run
     - 10,244 (cells, four lanes)
   * - `Timing-driven placement <timing_driven_placement.rst>`_, buffers removed, plain placer
     - repair_design
     - -1,167.4 (SS, after repair_design)
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `Timing-driven placement <timing_driven_placement.rst>`_
     - placement
     - -108.8 (SS)
     - -31,384 (SS)
     - +10.0 (FF), +27.1 (SS)
     - not run
     - not run
     - 10,566 (cells, four lanes)
   * - `Clock tree, first pass <clock_tree_first_pass.rst>`_, first placement
     - clock tree
     - -379.6 (SS)
     - -936,405 (SS)
     - +2.0 (FF)
     - not run
     - not run
     - 22,187 (with macros, 59%)
   * - `Clock tree, first pass <clock_tree_first_pass.rst>`_, later placement
     - clock tree, three global-route iterations
     - -194.7 (SS)
     - -454,684 (SS)
     - +11.7 (FF)
     - 343
     - not run
     - 22,445 (with macros, 59%)
   * - `Clock tree, second pass <clock_tree_second_pass.rst>`_, run A
     - global route; legalization after its repair stopped (DPL-0036)
     - -191.6 (SS, tree), -146.3 (SS, global route)
     - -202,295 (SS, tree), -207,520 (SS, global route)
     - +12.0 (FF)
     - 0
     - not run
     - 11,194 (cells), 22,430 with macros (59%)
   * - `Clock tree, second pass <clock_tree_second_pass.rst>`_, run B
     - clock tree
     - -175.0 (SS)
     - -159,964 (SS)
     - +12.0 (FF)
     - not run
     - not run
     - 11,159 (cells), 22,395 with macros (59%)
   * - `Select registers and adder rows <adder_rows.rst>`_, select registers
     - placement
     - -116.0 (SS)
     - -4,126 (SS)
     - not read
     - not run
     - not run
     - not measured
   * - `Select registers and adder rows <adder_rows.rst>`_, adder rows
     - placement
     - -15.4 (SS)
     - -23 (SS)
     - +10.0 (FF)
     - not run
     - not run
     - 21,409 with macros (58%)
   * - `Clock tree on the adder-row placement <clock_tree_adder_rows.rst>`_
     - clock tree
     - -28.5 (SS)
     - not read
     - +12.0 (FF)
     - not run
     - not run
     - 86,200 cells
   * - `Rows in every coefficient channel <channel_rows.rst>`_ (4 threads)
     - clock tree
     - +11.6 (SS, placement), +3.4 (SS, tree)
     - not read
     - +10.1 (FF, placement), +11.7 (FF, tree)
     - not run
     - not run
     - 86,614 cells
   * - `Rows in every coefficient channel <channel_rows.rst>`_, macro clock buffers beside their pins (4 threads)
     - clock tree
     - +10.8 (SS, placement), +5.1 (SS, tree)
     - not read
     - +9.9 (FF, placement), +12.0 (FF, tree)
     - not run
     - not run
     - 84,417 cells
   * - `Layer reserve at global route <route_layer_reserve.rst>`_ (4 threads)
     - global route
     - +4.3 (SS, after repair)
     - not read
     - +11.9 (FF, after repair)
     - 0
     - not run
     - 85,080 cells
   * - `Sign-off checks on an unrouted copy <signoff_unrouted.rst>`_
     - finish on a copy of the clock tree database
     - not timed
     - not timed
     - not timed
     - not run
     - ``M7.W.2`` (2,154 markers), none with four-column stacks
     - 76,288 cells at synthesis
   * - `Release build <release_build.rst>`_
     - detailed routing, stopped after six passes
     - +4.1 (SS, global route)
     - not read
     - +11.9 (FF, global route)
     - 0
     - 3,731 router markers
     - 85,089 cells
   * - `Release build <release_build.rst>`_, second build
     - detailed routing, first pass
     - +5.3 (SS, global route)
     - not read
     - +12.0 (FF, global route)
     - 0
     - 17,646 router markers after the first pass
     - 84,949 cells
   * - `Release build <release_build.rst>`_, third build
     - GDS and full sign-off (ECO stopped); detailed route 100 min, peak
       40.9 GB
     - +11.9 (SS, sign-off)
     - not read
     - -1.7 (FF); -204 (shift, SS)
     - 0
     - pass, 0 router markers
     - 10,862 (84,949 cells)
   * - `Release build <release_build.rst>`_, timing checks after the shift change
     - sign-off of slack, constrained, exceptions and sdc
     - +11.9 (SS)
     - not read
     - -1.7 (FF); -3.7 (shift, FF)
     - 0
     - not run
     - 10,862
   * - `Global-route estimates against extraction <extraction_gap.rst>`_
     - timing of the third build's database, estimated and extracted
     - not read
     - not read
     - gap up to 15.9 (SRAM pins), 11.8 (registers)
     - 0
     - not run
     - 10,862
   * - `Release build <release_build.rst>`_, fourth build
     - GDS and full sign-off (ECO stopped with 172 markers); detailed route
       76 min, peak 28.0 GB; ECO routing 84 min, peak 30.9 GB
     - -6.0 (SS, sign-off)
     - -6.0
     - +0.5 (FF, func); -1.5 (shift, FF)
     - 0
     - pass, 0 router markers
     - 11,094 (87,421 cells)
   * - `Clock insertion delay <clock_insertion.rst>`_
     - insertion delay at SS and FF on the fourth build's final database
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11,094 (87,421 cells)
   * - `Unit size at synthesis <unit_size.rst>`_
     - synthesis with every module kept, frozen RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10,209 (85,375 cells), flat 9,161 (76,296 cells)
   * - `Release build <release_build.rst>`_, fifth build, buffering ECO
     - ECO with detailed routing from the guides, stopped by the kernel out of
       memory in the first stubborn-tile pass (43 GB, 22 markers, 95 min)
     - -6.0 (SS, before)
     - -6.0
     - +0.5 (FF, func, before)
     - 0
     - 22 router markers when stopped
     - not written
   * - `Release build <release_build.rst>`_, fifth build
     - GDS, views and SIGNOFF PASS; ECO by 7 threshold-voltage swaps in
       5.5 min, no routing
     - +10.5 (SS, sign-off)
     - 0
     - +3.3 (FF, func); +1.3 (shift, FF)
     - 0
     - pass, 0 router markers
     - 11,094 (87,421 cells)
   * - `Release build <release_build.rst>`_, sixth build
     - from an empty build folder on 4025221: GDS, views and SIGNOFF PASS in
       1 h 38 min, every figure equal to the fifth build's
     - +10.5 (SS, sign-off)
     - 0
     - +3.3 (FF, func); +1.3 (shift, FF)
     - 0
     - pass, 0 router markers
     - 11,094 (87,421 cells)
   * - `Release build <release_build.rst>`_, sixth build, ECO at 8 ps hold
     - the ECO alone with a hold target of 8 ps on a copy of the sixth
       build's routing: 2 setup and 26 hold swaps in 184 s
     - +10.5 (SS, the stage's extraction)
     - 0
     - +7.9 (FF, func, the stage's extraction)
     - 0
     - not run
     - not written
   * - `Release build <release_build.rst>`_, seventh build (release 1.0)
     - from an empty build folder on 146744a: GDS, views and SIGNOFF PASS in
       1 h 44 min; ECO by 28 threshold-voltage swaps, hold target 8 ps
     - +10.5 (SS, sign-off)
     - 0
     - +5.7 (FF, func); +3.7 (shift, FF)
     - 0
     - pass, 0 router markers
     - 11,094 (87,421 cells)
   * - `Power and area recovery <power_recovery.rst>`_, the ECO on release
       1.0's routing
     - the ECO timed by corner and mode, target 1 ps: 5 swaps in 14 min
     - +10.5 (SS, the stage's extraction)
     - 0
     - +1.3 (shift, FF, the stage's extraction)
     - 0
     - not run
     - not written
   * - `Power and area recovery <power_recovery.rst>`_, trial build
     - macro and header slot gates, chains by leaf, hold cells: to GDS and
       sign-off in a side folder; SIGNOFF FAIL on ``clocks`` and two router
       markers
     - +1.4 (SS, sign-off)
     - 0
     - +3.2 (shift, FF)
     - 0
     - pass, 2 markers (M3 against VSS)
     - 10,510 (80,544 cells)
   * - `Power and area recovery <power_recovery.rst>`_, eighth build
     - from an empty build folder on 99d087d: GDS, views, 36.3 mW, 2,247 hold
       buffers; SIGNOFF FAIL on ``clocks`` (port skew at SS, clock-pin slew
       at TT), OPEN with them pending
     - +4.9 (SS, sign-off)
     - 0
     - +3.6 (FF, func); +1.6 (shift, FF)
     - 0
     - pass, 0 router markers
     - 10,493 (80,274 cells)
   * - `Power and area recovery <power_recovery.rst>`_, second clock fix
       (side run)
     - the two port-register trees moved to the mean, on the eighth build's
       placement, to global routing with 6 threads: port registers -27.1 to
       +48.5 ps at SS on the stage's estimates (eighth build +4.1 to +75.7)
     - +3.5 (SS, global route)
     - 0
     - +13.6 (FF, global route)
     - 0
     - not routed
     - not written
   * - `Power and area recovery <power_recovery.rst>`_, ninth build
       (release 1.1)
     - from an empty build folder on 0bc651b: GDS, views, 36.3 mW, 2,288 hold
       buffers, port skew 39.1 ps at FF, clock-pin slew 24.0 ps; failed only
       on the stale pending rows, then SIGNOFF PASS on the same folder with
       the list empty (0fe9a98)
     - +2.8 (SS, sign-off)
     - 0
     - +4.7 (FF, func); +2.7 (shift, FF)
     - 0
     - pass, 0 router markers
     - 10,496 (80,306 cells)
   * - `Spare cells and the CTRL reset ECO <spare_cells_eco.rst>`_, tenth
       build
     - a tie cell for each row of a spare cluster: placement, clock tree and
       global route; detailed routing killed by the out-of-memory killer
       beside an ECO trial
     - -60.8 (SS, global route repair)
     - not read
     - +12.9 (FF, global route repair)
     - 0
     - not routed
     - not written
   * - `Spare cells and the CTRL reset ECO <spare_cells_eco.rst>`_, eleventh
       build (release 1.2 base)
     - from an empty build folder: 57 spare clusters, GDS, views; SIGNOFF
       PASS, 30 checks
     - +15.6 (SS, sign-off)
     - 0
     - +3.6 (FF, func); +1.6 (shift, FF)
     - 0
     - pass, 0 router markers
     - 10,580 (80,929 cells)
   * - `Spare cells and the CTRL reset ECO <spare_cells_eco.rst>`_, ECO
       first routing
     - one spare ``AND2x2`` connected, 4 nets rerouted; two corner-spacing
       markers on M3 in sign-off's routing check
     - +15.6 (SS, sign-off)
     - 0
     - +3.6 (FF, func); +1.6 (shift, FF)
     - 0
     - fail, 2 markers
     - 10,580 (80,929 cells)
   * - `Spare cells and the CTRL reset ECO <spare_cells_eco.rst>`_, ECO
       second routing (release 1.2)
     - the flop's other nets left to the router; 4 nets rerouted, no cell
       changed; SIGNOFF PASS, 31 checks
     - +15.6 (SS, sign-off)
     - 0
     - +3.6 (FF, func); +1.6 (shift, FF)
     - 0
     - pass, 0 markers
     - 10,580 (80,929 cells)
   * - `Clock-pin slew on the color converter's tree <clock_pin_slew.rst>`_,
       trials on the eleventh build's placement
     - clock tree stage: leaf split alone, then with the midpoint balance
     - +2.7, then -1.6 (SS, estimates)
     - not read
     - +12.0 (FF, estimates)
     - not run
     - not run
     - 80,327 and 80,913 cells
   * - `Eight-lane derivative, first full pass <derivative_first_pass.rst>`_,
       release 1.2's tree stage
     - clock tree and global route; not routed
     - -13.9 (tree), +2.9 (global route, repaired)
     - not read
     - +8.1 (FF, global route)
     - 0
     - not run
     - 105,658 cells
   * - `Eight-lane derivative, first full pass <derivative_first_pass.rst>`_
     - from synthesis to GDS and views, stage by stage in ``build/l8``;
       SIGNOFF PASS, 30 checks, not a release
     - +2.0 (SS, sign-off)
     - 0
     - +4.2 (FF, func); +2.2 (shift, FF)
     - 0
     - pass, 0 router markers
     - 13,691 (105,633 cells)
   * - `Closure for release 1.3 <derivative_closure.rst>`_, tree stage
       trials a to f on the first pass's and the eleventh build's placements
     - clock tree stage
     - derivative +2.6 (trial e), base -16.4 (trial f) (SS, estimates)
     - not read
     - +12.0, +11.3 (FF, estimates)
     - not run
     - not run
     - 104,867 and 80,883 cells
   * - `Closure for release 1.3 <derivative_closure.rst>`_, derivative
       validation pass
     - global route to GDS and views in ``build/l8`` from trial e; SIGNOFF
       FAIL on ``electrical`` alone
     - +11.2 (SS, sign-off)
     - 0
     - +7.8 (FF, func); +5.8 (shift, FF)
     - 0
     - pass, 0 router markers
     - 13,695 (105,677 cells)
   * - `Closure for release 1.3 <derivative_closure.rst>`_, base validation
       pass
     - global route to the final files in ``build/flow`` from trial f;
       sign-off without faults, mutants, coverage and views, ``slack``
       failed
     - +6.5 (SS, after the timing ECO; -14.5 before)
     - 0
     - -0.2 (shift, FF)
     - 0
     - pass, 0 router markers
     - 10,611 (81,236 cells)
   * - `Closure for release 1.3 <derivative_closure.rst>`_, base release
       run at 37541da
     - ``make signoff`` on a fresh clone: base SIGNOFF PASS, 30 checks; ECO
       SIGNOFF FAIL on ``routing`` (two corner spacings)
     - +17.6 (SS, sign-off)
     - 0
     - +8.8 (FF, func); +6.8 (shift, FF)
     - 0
     - pass, 0 router markers (base); ECO 0 router markers, 2 in sign-off
     - 10,550 (80,632 cells)
   * - `Closure for release 1.3 <derivative_closure.rst>`_, derivative
       release run at 37541da
     - ``make signoff-l8`` on a fresh clone: detailed routing stopped by the
       kernel out of memory in the first stubborn-tile pass (49 GB)
     - +2.5 (SS, global route estimate)
     - not read
     - +11.5 (FF, global route estimate)
     - 0
     - 22 router markers when stopped
     - not written
   * - `Closure for release 1.3 <derivative_closure.rst>`_, base release
       run at 3a02585 (f881779)
     - ``make signoff`` on a fresh clone: base SIGNOFF PASS, 30 checks; ECO
       SIGNOFF PASS, 31 checks (5 nets rerouted)
     - +17.9 (SS, sign-off)
     - 0
     - +8.6 (FF, func); +6.6 (shift, FF)
     - 0
     - pass, 0 router markers (base and ECO)
     - 10,550 (80,632 cells)
   * - `Closure for release 1.3 <derivative_closure.rst>`_, derivative
       release run at 3a02585 (f881779)
     - ``make signoff-l8`` on a fresh clone: SIGNOFF PASS, 30 checks
     - +7.0 (SS, sign-off; -12.9 before the timing ECO)
     - 0
     - +8.5 (FF, func); +6.5 (shift, FF)
     - 0
     - pass, 0 router markers
     - 13,721 (105,914 cells)
   * - `Port mends for release 1.4 <port_mends.rst>`_, base release run at
       f2c4f0c (e83327d)
     - ``make signoff`` on a fresh clone: SIGNOFF PASS, 30 checks
     - +15.5 (SS, sign-off; -2.2 before the timing ECO)
     - 0
     - +8.7 (FF, func); +6.7 (shift, FF)
     - 0
     - pass, 0 router markers
     - 10,567 (80,535 cells)
   * - `Port mends for release 1.4 <port_mends.rst>`_, derivative release run
       at f2c4f0c (e83327d)
     - ``make signoff-l8`` on a fresh clone: SIGNOFF PASS, 30 checks
     - +5.4 (SS, sign-off; -8.7 before the timing ECO)
     - 0
     - +8.7 (FF, func); +6.7 (shift, FF); +6.3 (shift, SS)
     - 0
     - pass, 0 router markers
     - 13,679 (105,269 cells)
