Timing-driven placement
=======================

The netlist of the later RTL in *First placement* (80,551 cells, 8,298 flops)
was placed again with four changes to the flow. The floorplan stage gives every
tie load its own tie cell and then removes the synthesis buffers, and the core
is sized without them. Global placement runs in its timing mode. The scan
stitching removes the tie of each ``scan_out`` port that it moves to a chain.
Placement repairs setup to a margin of 10 ps. Clocks are ideal, and wires are
estimated from the placement.

Cause
-----

ABC buffers its nets without wires. In the earlier placement the wide selects
of the accumulator and the lanes kept chains of ``BUFx2`` at a fanout of ten,
which repair_timing only worked around. The stock floorplan step unbuffers
critical paths with ``repair_timing -sequence "unbuffer,sizeup,swap,vt_swap"``,
but on the netlist without wires no path fails, so that step changes nothing::

   wns max 0.00

The floorplan stage therefore runs ``remove_buffers``, as the stock flow does
ahead of timing-driven placement, after ``repair_tie_fanout`` for both tie
cells::

   [INFO RSZ-0042] Inserted 44 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 4 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0026] Removed 4506 buffers.

The core is sized from the area without these buffers, so that the floorplan
holds 54.0% as built. It became 243.648 x 152.280 um in place of 245.808 x
153.630 um. Sized from the synthesized area, the same database measured 53.06%.

With the buffers gone the placer's timing mode took 304 s, where it had not
finished one iteration in ten minutes on 105,000 cells. It weights the nets at
two overflows only (64% and 29%) and keeps the repair that it makes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 1418.228 um^2 (+11.19%)
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 264.010 um^2 (+1.92%)

The first timing-driven run, on the core sized with the buffers, stopped in
legalization::

   [INFO DPL-0035]  u_coef.g_slice\[1\].u_slice.write_data\[93\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The timing weights pull some cells towards the macro pins. In the next run,
313 cells stood outside every row after global placement, over the macros or
in the three channels without rows. The middle of the component 0 and
component 2 channels lies about 43 um from the nearest row, and the default
search of the legalizer reaches 27 um (500 sites, 100 rows). The search is now
60 x 30 um in global placement and in the three legalizations of the
placement stage.

In *Project checks*, the netlist written from the database drove each
``scan_out`` bit twice, from the chain's last flop and from the old tied net
that kept the port's name. The stitching now destroys the tie cell and its net when it moves
the port, and stops if the old net has any other driver or load.
``scripts/check_scan_chains.py`` passes on a netlist written after global
placement::

   PASS check_scan_chains: 12 chains of 691 to 691 flops, 8292 of 8292 scan flops, 1 lockup latches

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement, later RTL
     - Buffers removed, plain placer
     - Buffers removed, timing mode
   * - setup WNS at SS after repair_design (ps)
     - -741.8
     - -1,167.4
     - -246.8
   * - setup WNS at SS after repair_timing (ps)
     - -137.7
     - not run
     - -108.8
   * - setup TNS at SS (ps)
     - -167,218
     - not run
     - -31,384
   * - endpoints missing setup at SS
     - 2,197
     - not run
     - 715
   * - hold at FF and SS (ps)
     - +10.3, +30.9
     - not run
     - +10.0, +27.1
   * - lane decode loop at SS (ps)
     - -58.0
     - not run
     - -82.0
   * - accumulator, ``rd_out`` to ``wd_in`` at SS (ps)
     - -132.4
     - not run
     - -67.1
   * - setup at FF (ps)
     - +52.6
     - not run
     - +172.4
   * - cells, SLVT
     - 82,765, 17.3%
     - 79,928, 10.2%
     - 86,692, 12.8%
   * - utilization at placement
     - 57%
     - not run
     - 59%
   * - global placement, placement (s)
     - 56, 542
     - 65, not run
     - 332, 779

The last column is the run of the scripts as they stand, from the floorplan
on. An earlier run of the same flow, with the default legalizer search in
global placement, placed the same cells and ended at -95.9 ps (709
endpoints, -31,250 ps). Only the lifting path differed, so repair_timing
settles that path 13 ps apart from one run to the next.

With the buffers removed, the plain placer and repair_design alone end far
worse than before, because repair_design buffers for slew and load only. The
timing mode is what turns the buffer removal into a gain. No synthesis
buffer is left in the placed database. Its buffers are the placer's repair
(9,797, of which 6,589 are ``BUFx2``), the port buffers and the repair buffers
of the placement stage. The machine was shared with other runs, so the times
are long by an unknown amount.

Worst paths
-----------

The 715 failing endpoints at SS fall into a few groups:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_coef.u_lifting_control.stage[2]``
     - ``u_coef.g_slice[*].u_slice.write_data``
     - 265
     - -108.8
   * - lane 0's read slot (``_149935_``, which lost its name in synthesis) and ``g_lane[*].u_lane.word_index``
     - ``g_lane[*].u_lane.window``
     - 250
     - -82.0
   * - ``u_sequencer.sweep``
     - ``g_lane[*].u_lane`` control (``stream_ended``, ``fetch_req``,
       ``done``, ``to_fetch``)
     - 14
     - -80.5
   * - ``u_coef.u_banks.g_bank[*]`` ``rd_out``
     - ``u_coef.u_banks.g_bank[*]`` ``wd_in``
     - 178
     - -67.1
   * - others (color converter, chunk buffer)
     - 
     - 8
     - -9.3

The lifting path still fans ``stage[2]`` out to all three slices' 128-bit
``write_data``, through a tree of six buffers and an inverter that reaches the
first gate of the slice at 344 ps, ahead of 27 more gates. On the netlist
without wires it had 185.6 ps of slack, so the fanout is the RTL's to split.

The lane loop had 239.1 ps of slack on the netlist without wires, and it loses
all of it in placement. The read slot and the word index select the next word
out of the two 128-bit chunk slots, and the read slot reaches its 128 loads
through a ``BUFx24`` at fanout 62 and a ``BUFx2`` at fanout 13 (131 ps). Lane 1's
chunk slots stand at x 5 to 49 um next to the chunk channel, while its window
registers stand at x 123 to 177 um on the south edge, near the lane's
dequantizer and the accumulator. The placer pulls the window towards the
dequantizer and stretches the refill path across 150 um::

     62   60.9   31.4   44.6  205.1 ^ wire23211/Y (BUFx24_ASAP7_75t_L)
     13   11.4   76.5  130.9  336.0 ^ place21064/Y (BUFx2_ASAP7_75t_L)
                30.0    0.0  973.6 v g_lane[0].u_lane.window[67]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                             -82.0   slack (VIOLATED)

The accumulator's cycle had 73.5 ps on the netlist without wires, which is
less than the wire to the outer pairs needs. Its worst path now ends on bank
0's own write pins through a weak ``AO21x1`` on a long wire (171 ps slew)::

   239.8  239.8 v u_coef.u_banks.g_bank[0].u_sram.u_macro/rd_out[16] (fakeram_256x128)
    89.0  781.0 ^ _081781_/Y (AO21x1_ASAP7_75t_L)
    30.2  932.1 v u_coef.u_banks.g_bank[0].u_sram.u_macro/wd_in[31] (fakeram_256x128)
   -67.1   slack (VIOLATED)

The sequencer's ``sweep`` register had 231.9 ps on the netlist without wires.
It drives the control registers of all four lanes, which stand as far apart as
their windows, and the six buffers on its path take 316 ps.

Checks
------

The steps of continuous integration were run on the database after global
placement of the last run. check_flow and check_floorplan passed (0 failed),
with utilization at 54.01% and twelve chains of 691 flops, and the early
sign-off run gave SIGNOFF PARTIAL with 5 of 5 checks passed. The stages to
global placement took 10, 11, 69 and 332 s, check_flow 89 s, check_floorplan
2 s and the early run 82 s, so the flow part of the run grows by about
4.5 minutes.

Not checked
-----------

No clock tree, routing or extraction. The SRAM is timed by its typical view
under the 10% derate, so every path through a macro is an estimate. The plain
placer was taken only through repair_design. The whole of ``.ci/run`` was not
run, and neither was synthesis of the RTL changed since this netlist. Placement regions for the lanes
were not tried. The netlist is flat, so only the registers carry a lane's name,
and a fence would need the lanes' gates assigned by their connections and every
repair buffer added to the fence before each legalization.
