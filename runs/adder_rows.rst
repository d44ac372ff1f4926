Select registers and adder rows
===============================

Two RTL rounds were placed with the committed flow (``make place``, four
lanes, SS, ideal clocks, wires estimated from the placement, scan flops and the
5% derate in), after the *Timing-driven placement* run had left 715 endpoints
failing at -108.8 ps.

Select registers
----------------

The placement reports showed single select registers fanning out to hundreds
of loads through buffer trees: the lifting slices' operand and edge selects,
the lane's chunk-word read address (an unnamed register that Yosys made from
the chunk slot array), the sequencer's sweep into the lanes' fetch state, and
the accumulator's bank and write selects. Each was given a copy per position,
kept from merging. Every family but the accumulator then met. The
accumulator's fixed cycle was left with 115 failing endpoints::

   239.80  239.80 v u_coef.u_banks.g_bank[0].u_sram.u_macro/rd_out[64] (fakeram_256x128)
    ...    697.32 v _074992_/Y (XOR2x2_ASAP7_75t_SL)
    73.83  771.15 v place7223/Y (BUFx6f_ASAP7_75t_SL)
    52.48  823.63 v wire11928/Y (BUFx16f_ASAP7_75t_SL)
   132.11  955.74 ^ _076539_/Y (AOI21x1_ASAP7_75t_SL)
    25.25  980.99 ^ u_coef.u_banks.g_bank[0].u_sram.u_macro/wd_in[78] (fakeram_256x128)
           -116.0  slack (VIOLATED)

About 284 ps of that path was wire and drivers between an outer pair and the
one shared adder row.

Adder rows
----------

Each bank pair now has its own adder row (design review, row 8). The products
and the row's select registers arrive a cycle earlier, and the fixed cycle
holds only the pair's two-way bank select, the prefix adds and the write-data
select. The bench passes at four and eight lanes with the same tile cycles
(13,239 and 8,576).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold at FF (ps)
     - Cells at synthesis
   * - timing-driven placement (before)
     - -108.8
     - -31,384
     - 715
     - +10.0
     - 80,551
   * - select registers
     - -116.0
     - -4,126
     - 115
     - not read
     - 74,766
   * - adder rows
     - -15.4
     - -23
     - 2
     - +10.0
     - 76,296

The two endpoints left are ``g_bank[0]/wd_in[47]`` (-15.4 ps) and
``g_bank[1]/wd_in[47]`` (-8.1 ps). The component 0 row's adder cells and its
write-data select were pulled west towards lifting slice 0, which placement put
at the west edge, and the outer channels have no rows, so the select drives
about 72 um of wire to its pin. Rows in the outer channels or a region for each
pair's row are the next step. The lane decode loop has +9.7 ps after placement
and repair to a 10 ps margin.

Lane loop at synthesis
----------------------

On the synthesized netlist of this run (ORFS, ABC against 700 ps), timed at SS
with 28 ps uncertainty and the 5% derate and no wire, the worst lane loop path
(``g_lane[0].u_lane.run_mode`` to ``window[53]``) has 286.4 ps of slack with the
plain flop's setup of 8.3 ps. A scan flop's setup is up to about 25 ps at SS,
which leaves about 269 ps against the 100 ps that review finding 3 asks for.

The RTL is that of commit 39a3685. Clock tree and routing were not run on it.
