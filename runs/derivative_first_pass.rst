Eight-lane derivative, first full pass
======================================

The derivative (``TD_LANES`` = 8 on the patched RTL, outline of its own) was
taken from synthesis to its final files in ``build/l8``, and ``signoff run
signoff/tile_decoder_l8.toml`` judged it. This first pass is not signed off.
Its stages ran on 8 threads.

Synthesis and outline
---------------------

``make l8-synth`` gave 99,727 cells (8 of them macros) and 11,458 flops,
against 76,059 and 9,530 for the patched RTL at four lanes. The outline was
first sized from the synthesis report's Liberty areas (11,073.8 um2 of cells),
to a 257.040 x 160.650 um core. The floorplan stage measures the cells from
their LEF sizes, as the base's outline was sized, and that filled the core to
54.6%:

.. code-block:: text

   floorplan: cells 11302.1 um2, macros 11235.8 um2, core 257.040 x 160.650 um at 54.6%

The outline was derived again from that measure, to a 258.336 x 161.460 um
core at 54.03% and a 260.496 x 163.620 um die (1.592 : 1), before any later
stage ran. The specification's *Eight-lane derivative* section gives the
derivation.

Placement
---------

Scan stitched 11,452 flops into 12 chains of 954 and 955 with one lockup
latch. The spare stage placed 80 clusters (1,280 cells, 156.3 um2, 1.29% of
the logic cells), every sampled row site within 14.5 um of a cluster centre.
Setup at SS with OCV, uncertainty and scan flops:

.. list-table::
   :header-rows: 1

   * - Stage
     - Derivative setup, hold (ps)
     - Release 1.2 base setup, hold (ps)
   * - global placement, legalized
     - -68.3, -11.5
     - -31.5, -10.8
   * - placement, repaired
     - +5.4, +10.1
     - +10.4, +10.0

The placement's own reports trace the fixed cycle and its legs:

.. code-block:: text

   5_place_accumulator.rpt  g_bank[4] macro to g_bank[4] macro             14.5 slack (MET)
   5_place_products.rpt     g_lane[6].u_dequantizer.product[0] to g_bank[4] 61.2 slack (MET)
   5_place_lane_loop.rpt    g_lane[4].u_lane.fill[0] to window[0]            5.4 slack (MET)

The product leg, which the plan's review put in the fixed cycle (design
review row 27), has 61 ps more slack than the read leg, so the products need
no second register. The worst path of the placement is the lane's decode loop.

Clock tree and global route
---------------------------

The clock tree stage ran twice on the same placement. The first run used
release 1.2's stage, which balances on late arrivals. Its worst path after
repair was the lanes' fetch handshake, from ``g_lane[6].u_lane.done`` to the
chunk registers of lane 4, with the launch clock 91 ps later than the capture
clock:

.. code-block:: text

   401.5   g_lane[6].u_lane.done$_SDFF_PP1_/CLK (SDFHx2_ASAP7_75t_SL)
   ...
   1072.0  fanout16091/Y (BUFx2_ASAP7_75t_L)   fanout 22, slew 136.9
   1173.0  fanout16090/Y (BUFx2_ASAP7_75t_L)   fanout 24, slew 146.1
   1230.7  g_lane[4].u_lane.chunk_slot[159]$_DFFE_PP_/D
   1253.2  g_lane[4].u_lane.chunk_slot[159]$_DFFE_PP_/CLK, less 943.0
   -13.9   slack (VIOLATED)

The second run used the stage with the leaf split and the midpoint balance
(commit 0a8e0bc, *Clock-pin slew on the color converter's tree*), and that
run went on to routing. It split 40 leaves across the macro row and balanced
the four macro pairs within 2.4 ps of the registers' midpoint mean of
366.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 stage
     - Midpoint stage (routed)
     - Release 1.2 base
   * - tree stage, repaired: setup, hold (ps)
     - -13.9, +12.0
     - +5.1, +12.0
     - +2.7, +12.0
   * - hold buffers after the tree stage
     - 1,528
     - 1,581
     - 1,553
   * - global route, before repair: setup, hold (ps)
     - -43.7, -1.5
     - -42.7, +1.4
     - -43.9, -1.5
   * - global route, repaired: setup, hold (ps)
     - +2.9, +8.1
     - +2.2, +11.5
     - +4.1, +13.7
   * - hold buffers, cells after global route
     - 2,099, 105,658
     - 2,075, 105,633
     - 2,035, 80,929
   * - global route wire, overflow
     - 912,043 um, 0
     - 911,777 um, 0
     - 709,867 um, 0

Global routing of the routed run used 51.7% of M2, 41.0% of M3, 29.2% of M4,
11.2% of M5, 12.4% of M6 and 0.25% of M7, with no overflow on any layer. The
base used 46.9%, 40.6%, 23.6%, 12.4%, 9.2% and 0.6%. The extra lanes load
the lower layers, and M7 stays nearly empty.

Routing, timing ECO and final files
-----------------------------------

Detailed routing took 65 minutes on 8 threads and peaked at 33.5 GB of
memory (the base: about 60 minutes and 25 to 28 GB). Its violations fell
from 21,695 after the first pass to 3,283, 2,675, 109, 18, 1 and 0, and it
ended with no router marker. The timing ECO on its own extraction found setup
+2.0 ps at SS and hold +1.0 ps (functional) and -1.0 ps (shift) at FF, and
one Vt swap of a scan flop (``g_lane[4].u_dequantizer.product[8]`` to RVT)
took the shift hop to +2.2 ps. The final database holds 105,633 cells and
13,690.7 um2 of cells.

Sign-off
--------

The views were written from the final database by ``make views`` with
``VIEW_BUILD=build/l8`` (6 minutes 44 seconds), and then ``signoff run
signoff/tile_decoder_l8.toml -j 8 --record --out build/signoff_l8`` judged it
in 46 minutes:

.. code-block:: text

   PASS  faults       15 of 15 items passed, 591 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=8576 synth_cells=99719 die_area_um2=42622 core_area_um2=41711 cell_area_um2=13691 wire_length_um=7.3704e+05 power_mw=42.392 period_ns=0.943 setup_slack_ns=0.002038 hold_slack_ns=0.002164 timed_endpoints=48370 exceptions=14 excepted_endpoints=812 max_delays_ns=10.943 die_aspect=1.5921
   SIGNOFF PASS tile_decoder_l8: 30 passed; not applicable: frozen, antenna, levels, record

No check failed, so no failure is classed here. The pass is not a signed-off
release: the derivative's die area is not yet a locked goal, and the stages
ran one by one in ``build/l8`` rather than from an empty folder by ``make
signoff-l8``, with the clock tree stage of commit 0a8e0bc, which the later
commits changed (*Clock-pin slew on the color converter's tree*).

.. list-table:: Derivative against the release 1.2 base (eleventh build)
   :header-rows: 1

   * - Figure
     - Derivative, first pass
     - Release 1.2 base
   * - die
     - 260.496 x 163.620 um, 42,622 um2
     - 245.808 x 154.440 um, 37,963 um2
   * - cells, final (synthesis)
     - 105,633 (99,719)
     - 80,929 (76,082)
   * - cell area
     - 13,691 um2
     - 10,580 um2
   * - tile time, workload
     - 8,576 cycles (at most 11,000)
     - 13,239 cycles
   * - setup at SS
     - +2.0 ps
     - +15.6 ps
   * - hold at FF, functional and shift
     - +4.2 ps, +2.2 ps
     - +3.6 ps, +1.6 ps
   * - port skew at SS, TT, FF (bound 47.2 ps)
     - 39.4, 40.7, 42.9 ps
     - 26.7, 25.6, 26.9 ps
   * - clock-pin slew at TT (bound 60 ps)
     - 33.5 ps
     - 42.9 ps
   * - power, workload at SS
     - 42.4 mW (estimate)
     - 36.3 mW (estimate)
   * - static drop at SS, VSS and VDD
     - 1.51%, 1.05%
     - 1.61%, 1.04%
   * - SLVT share
     - 7.99%
     - 6.37%
   * - routed wire
     - 737,040 um
     - 573,841 um
   * - mutants, coverage of lines and branches
     - 29 of 30 (20 of 20 in control), 99.9%, 99.75%
     - the same

The worst paths at sign-off:

.. code-block:: text

   setup/func/SS  0.002038 ns  u_coef.u_color_converter.captured_word[98]/QN to u_coef.u_color_converter.buffer[0][151]/D
   hold/shift/FF  0.002164 ns  u_coef.u_lifting_control.stage[0][66]/QN to u_coef.g_slice[1].u_slice.predict_odd/D
   hold/func/FF   0.004164 ns  the same hop
   port_skew/func/FF/clk 0.042894 ns (at most 0.04715)  u_input.a_data[2]/CLK at 0.2568, mean 0.2139
   port_skew/func/SS/clk 0.039399 ns  u_coef.u_color_converter.output_done/CLK at 0.3798, mean 0.3404

The drop stayed in the macro row, as the plan expected (design review row 28):
9.5 mV on VSS at a register-tree clock buffer in the channel of component 2,
and 6.6 mV on VDD at bank 4's supply pin. The workload drew 42.4 mW, between
the plan's 36 mW of the base and the review's 48 to 50 mW.

Margins and weaknesses
----------------------

* Port skew is the thinnest margin: 42.9 ps at FF against 47.2 ps, where the
  base had 26.9 ps. The farthest registers are the bitstream input's
  ``a_data`` at FF and the color converter's ``output_done`` at SS and TT,
  at the two ends of the south edge. The midpoint balance kept the trees'
  means together, but it does not bound each port register, and the tree
  stage log already showed the color converter's port registers from
  -37.2 to +24.1 ps about the mean.
* Setup is +2.0 ps at SS, in the color converter, and hold +2.2 ps in shift.
* The derivative's tile time for layers at the bound of 64 chunks a
  substream is estimated at 10,000 to 10,800 cycles and is not measured
  (design review row 32).
* The pass used an intermediate clock tree stage. ``make signoff-l8`` from an
  empty folder at a later commit was not run.

Layout
------

.. image:: ../doc/layout_l8.png

The picture (``doc/layout_l8.png``, made by ``scripts/placement_image.tcl``
from the final database) shows the macro row along the north edge and the
chunk channel's read data running south on the upper layers to the lanes in
the west half of the band. From release 1.3 that file shows the release
run's database; the first pass's picture is the file as committed in
a390226.

The project's checks
--------------------

``TD_LANES=8 SIGNOFF_OUT=build/signoff_l8 scripts/check_all.sh build/l8`` on
the final files passed 11 of 11 in 10 minutes, among them:

.. code-block:: text

   PASS check_scan_shift: all 12 chains shift 1976 pattern bits exactly
   PASS check_x_state: no control output unknown after reset, both reads answered
   PASS check_slvt_share: 8441 of 105633 cells SLVT, 7.99% against 25%
   PASS utilization: 54.04% of the core at the floorplan, target 54 +/- 1
   PASS outline: core 258.336 x 161.460 um, 1.600 : 1 with the long side south
   PASS check_views arcs: 32 of 32 port arcs at SS and FF within 0.5 ps of flat timing with the derates, worst 0.314 ps off
   PASS check_spare_cells: 80 clusters of 16 cells, placed, fixed, tied and unloaded, farthest row site 14.5 um
   PASS count_hold_buffers: 2075 hold buffers (hold*) of 105641 instances, at most 4600
   check_all: 11 passed, 0 failed

The starting utilization is the floorplan check's measure on the
floorplan's own database. The hold buffer bound of 4,600 is the base's
release 1.1 goal, which the derivative has no goal of its own for.

Commands
--------

The stages ran in ``build/l8`` on 8 threads, each from the one before:
``make l8-place``, then the clock tree stage and global routing by
``openroad`` directly (``BUILD_DIR=build/l8 TD_LANES=8``), since the clock
tree script changed during the pass and its stamp would have started the
stages again, then ``flow/route.tcl``, ``flow/eco.tcl`` and
``flow/finish.tcl`` the same way, then ``make -o build/l8/6_final.odb
BUILD=build/l8 TD_LANES=8 VIEW_BUILD=build/l8 views``, the sign-off run and
the checks. ``make signoff-l8`` does the same from an empty folder and was
not run.
