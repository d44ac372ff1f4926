First placement
===============

The four-lane netlist (80,274 cells, *Lane count synthesis*) was taken through
``make place``: floorplan, scan swap, power grid, global placement with scan
stitching and legalization, then port buffers, repair_design, repair_timing
at both corners and detailed placement. Every stage finished. Clocks are
ideal, and wires are estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 72 s
     - 80,274 cells, 8 macros
   * - floorplan
     - 9 s
     - die 247.104 x 155.250 um, core 244.944 x 153.090 um, 54.0%
   * - scan swap
     - 10 s
     - 7,907 scan flops, 4 synchronizer flops kept
   * - power grid
     - 59 s
     - VDD and VSS connected
   * - global placement, stitching, legalization
     - 55 s
     - 12 chains of 658 or 659 flops, 1 lockup latch
   * - repair and detailed placement
     - 300 s
     - 82,285 cells, 15,319 SLVT (18.6%), 57% of the core

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - after repair_design
     - -763.7
     - -1,030,896
     - not reported
     - not reported
     - -10.6
   * - after repair_timing
     - -338.1
     - -655,611
     - +32.9
     - +12.7
     - +10.1

After repair_timing, 3,810 endpoints still miss setup at SS::

   [WARNING RSZ-0062] Unable to repair all setup violations.

The five worst endpoints all start at the color converter's
``landing_side`` register and end on its output buffer:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack at SS (ps)
   * - ``u_coef.u_color_converter.buffer[2][142]``
     - -338.1
   * - ``u_coef.u_color_converter.buffer[1][137]``
     - -337.7
   * - ``u_coef.u_color_converter.buffer[2][141]``
     - -336.1
   * - ``u_coef.u_color_converter.buffer[2][140]``
     - -335.5
   * - ``u_coef.u_color_converter.buffer[1][138]``
     - -335.4

The worst path has 34 cells between the registers. The select alone reaches
273 ps through five buffers, and the rest is the converter's sums and the
clamp::

     10   39.0  273.2 v _139554_/Y (BUFx4f_ASAP7_75t_SL)
      2   38.5  731.6 ^ _141477_/Y (XNOR2x2_ASAP7_75t_L)
      8   69.2 1171.8 ^ wire351/Y (BUFx12f_ASAP7_75t_SL)
          0.1 1219.0 ^ u_coef.u_color_converter.buffer[2][142]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
              -338.1   slack (VIOLATED)

The lifting slices' ``write_data`` registers miss by as much (-334.9 at
``g_slice[0].u_slice.write_data[95]``).

The accumulator's fixed cycle, from a coefficient macro's ``rd_out`` through
the add to a macro's ``wd_in``, misses by 299.8 ps. Its worst case runs from
component 2 (``g_bank[4]``) to component 0 (``g_bank[0]``)::

   239.8  239.8 v u_coef.u_banks.g_bank[4].u_sram.u_macro/rd_out[65] (fakeram_256x128)
    26.6  999.0 ^ _082555_/Y (OAI22x1_ASAP7_75t_L)
    39.0 1149.7 ^ load_slew450/Y (BUFx4f_ASAP7_75t_L)
    15.1 1164.8 ^ u_coef.u_banks.g_bank[0].u_sram.u_macro/wd_in[79] (fakeram_256x128)
  -299.8   slack (VIOLATED)

The macro's read takes 240 ps as derated, as planned, but the sum and selects
take 760 ps in place of the 450 to 500 ps estimated, and the last 166 ps are
four repeaters across the macro row. A path from ``u_accumulator.keep_select[5]`` to
``g_bank[2]``'s ``wd_in`` misses by as much through a chain of five
``BUFx2`` on the select.

The lane decode loop holds with 8.8 ps at SS, from ``g_lane[1].u_lane.fill[0]``
to ``window[34]``, against at least 100 ps planned at synthesis. Three
repeaters carry the fill count's decode to the window's 96 bits.

Diagnosis
---------

The misses are in the logic, not in the repair. The converter and the
lifting slices put more than 30 gates in one cycle, and the accumulator's row
is not held under the middle pair, so its sums are spread along the band and
cross the macro row. Global placement does not run in its timing mode, which
would pull these cells together, because that mode did not finish at this size
(*Placement convergence*).

Later RTL
---------

The flow was run again, unchanged, on a later RTL with reworked color
converter, lifting slice, chunk buffer and accumulator code (80,551 cells,
64,617 logic cells, 8,298 flops, 11,425 SLVT or 14.2%, 8,922 um2). The core
became 245.808 x 153.630 um at 54.0%, and the repair took 542 s.

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - First RTL
     - Later RTL
   * - setup WNS at SS (ps)
     - -338.1
     - -137.7
   * - setup TNS at SS (ps)
     - -655,611
     - -167,218
   * - endpoints missing setup at SS
     - 3,810
     - 2,197
   * - hold at SS and FF (ps)
     - +32.9, +10.1
     - +30.9, +10.3
   * - setup at FF (ps)
     - +12.7
     - +52.6
   * - lane decode loop at SS (ps)
     - +8.8
     - -58.0
   * - accumulator, ``rd_out`` to ``wd_in`` at SS (ps)
     - -299.8
     - -132.4
   * - cells, SLVT
     - 82,285, 18.6%
     - 82,765, 17.3%

The converter no longer appears among the worst paths. The five worst
endpoints are now the lifting slices' ``write_data`` registers, from the
lifting controller's ``stage[2]`` registers (-137.7 to -135.1 ps). The
accumulator's worst path is from ``g_bank[0]``'s ``rd_out[96]`` to its own
``wd_in[107]``, and again ends in four repeaters (149 ps)::

   239.8  239.8 v u_coef.u_banks.g_bank[0].u_sram.u_macro/rd_out[96] (fakeram_256x128)
    27.5  833.2 ^ _082376_/Y (OAI22x1_ASAP7_75t_L)
    39.2  982.4 ^ load_slew392/Y (BUFx4f_ASAP7_75t_L)
    15.0  997.4 ^ u_coef.u_banks.g_bank[0].u_sram.u_macro/wd_in[107] (fakeram_256x128)
  -132.4   slack (VIOLATED)

The lane loop, whose RTL did not change, lost 67 ps to placement alone: its
worst path (``g_lane[1].u_lane.fill[6]`` to ``window[45]``) now crosses four
``BUFx12`` repeaters (``wire907``, ``wire906``, ``wire785``, ``wire784``),
so the lane's cells are spread too far for the loop. This is the placement's
lack of a timing mode again, and the reason that the loop needs its 100 ps at
synthesis.

Not checked
-----------

No clock tree, routing or extraction. The SRAM is timed by its typical view
under the 10% derate, so every path through a macro is an estimate. Hold at SS
and setup at FF were measured on the stored database in a later session,
with the same constraints.
