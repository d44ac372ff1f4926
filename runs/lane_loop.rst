Lane decode loop at synthesis
=============================

One td_rlgr_lane and one td_dequantizer were synthesized alone with Yosys
0.69 (read_slang, synth -flatten, dfflibmap, abc) on the ASAP7 LVT SS
libraries, with the platform's dont_use cells (*x1p*, *xp*, SDF*, ICG*)
and DFFHQx4 left out. ABC ran the flow's speed script (abc_speed.script,
ABC_AREA = 0) and, as a check, its area script (abc_area.script). Every
DFFHQNx1 in the netlist was then replaced by SDFHx1 with SE and SI tied
low, so that the scan flop's setup (18 to 31 ps at SS) and clock-to-output
are in the figures.

OpenSTA timed each netlist with a 943 ps clock, set_clock_uncertainty 28,
set_timing_derate -late 1.05, BUFx2 driving the inputs, 2 fF on the
outputs, input and output delays of 0, and `advance` arriving at 150 ps.
The clock is ideal and there is no wire load.

Note that ABC's &nf, buffer, upsize and stime stopped with a segmentation
fault on the merged library that Yosys hands to ABC. The scripts therefore
begin with read_lib of the four Liberty files (with -X for the dont_use
cells), after which they run as written.

Results
-------

Slack in ps with scan flops, 943 ps clock, SS, 28 ps uncertainty, 5% late derate.

::

   | path                                   | speed script                        | area script                          |
   |----------------------------------------|-------------------------------------|--------------------------------------|
   | decode loop (window, fill, k, kr, mode)| 175.3  window[85] -> window[36]     | 181.2  run_mode -> window[80]        |
   | worst register to register in the lane | 146.4  word_index[0] -> window[61]  | 164.7  window[93] -> delta[8]        |
   | advance (150 ps) to a register         | 453.2  -> given[9]                  | 483.2  -> window[85]                 |
   | ready, arrival at the port             | 162 ps (busy -> BUFx2, AND4, NOR2)  | 176 ps                               |
   | dequantizer, register to register      | 223.4  -> product[14]               | 268.8  -> product[15]                |
   | dequantizer, inputs to held step       | 593.5  -> step_held[5]              | 356.1  -> step_held[5]               |


::

   | unit         | script | cells | flops | area (um2) |
   |--------------|--------|-------|-------|------------|
   | lane         | speed  | 5148  | 449   | 599.7      |
   | lane         | area   | 4971  | 449   | 567.6      |
   | dequantizer  | speed  | 863   | 36    | 96.8       |
   | dequantizer  | area   | 785   | 36    | 85.5       |


The lane count includes one ICGx1 and, with the speed script, 484 BUFx2.

Worst decode loop path, speed script::

    52.5   52.5 ^ window[85]_reg/QN (SDFHx1_ASAP7_75t_L)
   ...     297.2 v _5348_/Y (AO22x1_ASAP7_75t_L)     quotient, mode select
   ...     458.8 v _7939_/Y (BUFx2_ASAP7_75t_L)      code length, fanout
   ...     721.7 v window[36]_reg/D (SDFHx1_ASAP7_75t_L)
         -18.0  library setup time
         175.3  slack (MET)

Cause and fix
-------------

The first netlist had 113.7 ps on its worst loop path with the area
script, from the window through the code length into the fill count. Three
changes brought it to the figures above. The fill count subtracts the part
of the code length that comes from registers first, so that only the
quotient is left on the path from the window. The quotient is counted in
groups of four for both code alignments and selected by the mode after the
count. The code length adds the quotient to a base from k and kr, and the
escape and full-run lengths are chosen after that sum. A version that
shifted the window in two steps, by the base and then by the quotient,
was tried and dropped, because the refill word then passed both shifters
and the lane grew by 15%.

::

   | netlist                                | worst loop path (area script) |
   |----------------------------------------|-------------------------------|
   | first RTL, one adder chain for length  | 113.7 ps                      |
   | final RTL                              | 164.7 ps (181.2 decode loop)  |


Not checked
-----------

The figures have no placement, wire or clock tree, and the slack moved by
up to 30 ps between ABC runs for small edits of the RTL. The flow's own
synthesis of the whole design was not run.

In the whole design
-------------------

The placed design of the whole block times the same loop with wire estimated
from the placement (*First placement*). There the loop had +8.8 ps
(``fill[0]`` to ``window[34]``) on the first RTL and -58.0 ps (``fill[6]`` to
``window[45]``) on the later RTL, with four BUFx12 repeaters on the path,
because global placement without its timing mode spread the lane's cells.
The RTL of the lane was the same in both runs.
