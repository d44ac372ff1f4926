Rows in every coefficient channel
=================================

The clock tree on the adder-row placement (*Clock tree on the adder-row
placement*) left setup at -28.5 ps at SS. Its ten worst paths all ended on a
coefficient macro's write data, from the other bank's read data or from a
lane's product register, in component 0 and component 2. The worst::

     239.8  617.7 v u_coef.u_banks.g_bank[1].u_sram.u_macro/rd_out[32] (fakeram_256x128)
    ...
      23.1  905.3 v rebuffer10787/Y (BUFx12f_ASAP7_75t_SL)
      76.8  982.1 v _078604_/Y (AO21x2_ASAP7_75t_SL)
    ...
     107.4 1223.0 ^ _139234_/Y (AOI21x1_ASAP7_75t_SL)      19.6 fF, 210.6 ps slew
      33.9 1256.9 ^ u_coef.u_banks.g_bank[0].u_sram.u_macro/wd_in[47] (fakeram_256x128)
                  -28.5  slack (VIOLATED)

The floorplan had rows only in the middle pair's channel. The component 0 and
component 2 adder rows therefore stood south of the macro row, and the last
gate of each slice drove its write pin through up to 84 um of channel. The
fix gives all three coefficient channels rows under the same 50% partial
blockage as the middle one; the chunk channel keeps no rows. Nothing else
changed (RTL commit 39a3685, netlist of 76,296 cells).

The stages were run with ``TD_THREADS=4`` in a side build folder, so the
figures differ slightly from an 8-thread run. Each stage's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rows in the middle channel only (8 threads)
     - Rows in every coefficient channel (4 threads)
   * - global placement, legalized: setup at SS
     - -278.1 ps
     - -110.0 ps
   * - repair design: setup at SS
     - -268.4 ps
     - -40.8 ps
   * - placement: setup at SS / hold at FF
     - -15.4 ps / +10.0 ps
     - +11.6 ps / +10.1 ps
   * - clock tree repair: setup at SS / hold at FF
     - -28.5 ps / +12.0 ps
     - +3.4 ps / +11.7 ps
   * - cells after the clock tree, SLVT share
     - 86,200, 5.9%
     - 86,614, 5.6%

The accumulator report (``5_place_accumulator.rpt``) met with +19.2 ps after
placement. A release build from the commit reproduced these figures exactly at
8 threads, to the clock tree and the global route (-66.9 ps at SS before its
repair, +4.4 ps after).

Macro clock buffers beside their pins
-------------------------------------

The same database showed 166 ps of slew at SS (160 ps at FF) on every macro
clock pin, with the flow's estimates. Sign-off allows 60 ps at typical. Each
macro's clock buffer stood 3 um below the macro row in the column of its pin,
and the pin is at the top of the macro's channel edge (``clk`` at y = 83.6 um of
84 um in the macro's LEF), so the buffer drove 85 um of wire into a 25 fF pin.
The buffer now stands in the channel beside the pin, and the chunk channel
keeps its rows under the same 50% blockage as the others, so that both chunk
buffers find a row there.

.. list-table::
   :header-rows: 1

   * - Figure (4 threads)
     - Buffers below the macro row
     - Buffers beside the pins
   * - macro clock pin slew at SS / FF
     - 166 to 168 ps / 159 to 161 ps
     - 25 to 27 ps / 16 to 18 ps
   * - placement: setup at SS / hold at FF
     - +11.6 ps / +10.1 ps
     - +10.8 ps / +9.9 ps
   * - clock tree: macro pins from the mean register arrival (first pass)
     - up to +41.6 ps
     - -2.4 to +11.7 ps
   * - clock tree repair: setup at SS / hold at FF
     - +3.4 ps / +11.7 ps
     - +5.1 ps / +12.0 ps
   * - cells after the clock tree
     - 86,614
     - 84,417

Fewer macro arrivals far from the mean left 2,200 fewer hold buffers. Routing
was not run in the side folder. The release build was restarted from this
commit.
