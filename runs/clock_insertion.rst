Clock insertion delay
=====================

The integration notes give the chip's clock tree the insertion delay of each
clock from the final tree, at SS and at FF. ``scripts/report_clock_insertion.tcl``
measures it in a session that reads one corner's Liberty only, because with
both corners loaded OpenSTA gives each pin an arrival that mixes them. It was
run on a copy of the fourth release build's final files, which are the
detailed routing without the ECO (*Release build*, section *Fourth build*).
The copy's ``6_final.odb`` has the SHA-256 that sign-off recorded for that
run. The parasitics are sign-off's own extraction of it, and its ``SS.spef``
and ``FF.spef`` are the same file, since ASAP7 has one set of wire models.

Each run took about 100 s and 1.4 GB with 4 threads. The two ran one after
the other, beside the ECO stage of the next build. ``FINAL`` below is the
folder of the copy, with sign-off's parasitics in ``signoff_final4``::

    BUILD_DIR=$FINAL CORNER=SS SPEF=$FINAL/signoff_final4/parasitics/SS.spef \
      openroad -no_init -exit scripts/report_clock_insertion.tcl
    BUILD_DIR=$FINAL CORNER=FF SPEF=$FINAL/signoff_final4/parasitics/FF.spef \
      openroad -no_init -exit scripts/report_clock_insertion.tcl

Printed lines
-------------

At SS::

    report_clock_insertion: reading $FINAL/6_final.odb
    report_clock_insertion: reading SS Liberty from /opt/orfs/flow/platforms/asap7/lib/NLDM
    report_clock_insertion: reading $FINAL/signoff_final4/parasitics/SS.spef
    report_clock_insertion: reading <checkout>/constraints/func.sdc
    report_clock_insertion: 29 unread inputs and 0 other drivers without parasitics
    report_clock_insertion: port delays on clk refer to u_coef.u_color_converter.px_tdata[86]$_DFFE_PP_/CLK
    report_clock_insertion: port delays on reg_clk refer to u_register_port.request_pin$_SDFF_PP0_/CLK
    report_clock_insertion: SS corner, insertion delay in ps from the clock port
    corner clock    sinks       count      min     mean      max
    SS     clk      registers    9478    266.5    302.3    336.9
    SS     clk      macros          8    299.7    305.1    313.1
    SS     reg_clk  registers      54     58.5     60.2     62.3
    report_clock_insertion: SS corner, 9540 clock pins measured

At FF::

    report_clock_insertion: reading $FINAL/6_final.odb
    report_clock_insertion: reading FF Liberty from /opt/orfs/flow/platforms/asap7/lib/NLDM
    report_clock_insertion: reading $FINAL/signoff_final4/parasitics/FF.spef
    report_clock_insertion: reading <checkout>/constraints/func.sdc
    report_clock_insertion: 29 unread inputs and 0 other drivers without parasitics
    report_clock_insertion: port delays on clk refer to u_input.slot_length[1][58]$_DFFE_PP_/CLK
    report_clock_insertion: port delays on reg_clk refer to u_register_port.csr_rdata[6]$_SDFF_PP0_/CLK
    report_clock_insertion: FF corner, insertion delay in ps from the clock port
    corner clock    sinks       count      min     mean      max
    FF     clk      registers    9478    166.3    191.1    228.4
    FF     clk      macros          8    189.7    197.7    206.6
    FF     reg_clk  registers      54     35.9     37.4     39.2
    report_clock_insertion: FF corner, 9540 clock pins measured

The 29 drivers without parasitics are ``csr_wdata[31:3]``, which no register
reads, so their nets have no load. The 9,532 registers are every flop of the
design, as sign-off counts them. The one lockup latch is left out, since its
clock pin is level-sensitive.

Against sign-off
----------------

Sign-off's ``clocks`` check gives the mean arrival at the registers, with the
macros left out, taken the same way. Both agree to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - Mean arrival (ps)
     - This script
     - Sign-off, fourth release build
   * - ``clk`` at SS
     - 302.3
     - 302.3
   * - ``clk`` at FF
     - 191.1
     - 191.1
   * - ``reg_clk`` at SS
     - 60.2
     - 60.3
   * - ``reg_clk`` at FF
     - 37.4
     - 37.5

``reg_clk`` differs by 0.1 ps because sign-off's mean also takes in the
lockup latch, which is clocked by ``reg_clk`` and is active on the falling
edge. A session at SS that listed it found its falling edge 66.2 ps after the
port's and sign-off's mean over 55 pins, which gives 60.17 ps over the 54
flops.

Failures
--------

The script was also run with inputs that must fail. Each printed a FAIL line
and exited with 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Line
   * - no ``CORNER``, and ``CORNER=TT``
     - ``FAIL report_clock_insertion: set CORNER to SS or FF``
   * - no ``FLOW_HOME``
     - ``FAIL report_clock_insertion: set FLOW_HOME to the OpenROAD-flow-scripts flow folder``
   * - a folder without ``6_final.odb``
     - ``FAIL report_clock_insertion: can't read /tmp/6_final.odb``
   * - a SPEF path that does not exist
     - ``FAIL report_clock_insertion: can't read /nonexistent.spef``
   * - a file that is no SPEF
     - ``[ERROR STA-1670] ... syntax error``, then the FAIL line
   * - the first 2,000 nets of the SPEF
     - ``FAIL report_clock_insertion: 86605 drivers have no parasitics in ...``

The last case read without an error, and before the annotation check the
script would have printed insertion delays without wires. The check on a
design with no clock pin was not exercised, because every database of the
project has a tree.

Straps, pins and chains
-----------------------

The strap and pin figures of the integration notes were read from the same
database in a short OpenROAD session that lists the boxes of the VDD and VSS
pins and of every port on the south edge::

    VDD: 22 pin shapes, widths 1.600, {M9 1.071-153.369}
    VDD: steps 10.800
    VSS: 23 pin shapes, widths 1.600, {M9 1.040-153.369} {M9 1.040-153.400}
    VSS: steps 10.800
    south: 264 pins, layers M5, sizes {0.024 x 0.240}
    south: steps 0.720 50.928
    south: 1 bs_tdata[0] at x 3.132
    south: 131 bs_tready at x 96.732
    south: 132 px_tdata[0] at x 147.660
    south: 264 px_tready at x 242.700

The first VSS strap is at x = 3.080 um and the first VDD strap at 8.480 um.
The chain table comes from ``scripts/check_scan_chains.py $FINAL/6_final.v``,
which passed with 12 chains of 793 to 794 flops, chains 10 and 11 inverted.

Not run
-------

The TT corner was not measured. The hand-off views of the fourth release
build were not written, so the LEF's supply pins and the Liberty views'
clock arcs were not compared with these figures. The build with the ECO was
still running, and its figures will replace these.

Fifth build
-----------

The script ran again at SS and FF on the fifth release build's final
database, with that build's sign-off parasitics. The ECO of that build
swapped seven data-path cells and no clock cell, and every figure came out as
above::

    corner clock    sinks       count      min     mean      max
    SS     clk      registers    9478    266.5    302.3    336.9
    SS     clk      macros          8    299.7    305.1    313.1
    SS     reg_clk  registers      54     58.5     60.2     62.3
    FF     clk      registers    9478    166.3    191.1    228.4
    FF     clk      macros          8    189.7    197.7    206.6
    FF     reg_clk  registers      54     35.9     37.4     39.2


Seventh build
-------------

The script ran again at SS and FF, 4 threads each, side by side, on the
seventh release build's final database (*Release build*, section *Seventh
build*), with that build's sign-off parasitics. Its ECO swapped 28 cells, 26
of them launch registers and buffers from LVT to RVT for hold, and no clock
cell. The reference registers and every figure came out as above::

    report_clock_insertion: port delays on clk refer to u_coef.u_color_converter.px_tdata[86]$_DFFE_PP_/CLK
    report_clock_insertion: port delays on reg_clk refer to u_register_port.request_pin$_SDFF_PP0_/CLK
    corner clock    sinks       count      min     mean      max
    SS     clk      registers    9478    266.5    302.3    336.9
    SS     clk      macros          8    299.7    305.1    313.1
    SS     reg_clk  registers      54     58.5     60.2     62.3
    report_clock_insertion: port delays on clk refer to u_input.slot_length[1][58]$_DFFE_PP_/CLK
    report_clock_insertion: port delays on reg_clk refer to u_register_port.csr_rdata[6]$_SDFF_PP0_/CLK
    corner clock    sinks       count      min     mean      max
    FF     clk      registers    9478    166.3    191.1    228.4
    FF     clk      macros          8    189.7    197.7    206.6
    FF     reg_clk  registers      54     35.9     37.4     39.2

A short OpenROAD session on the same database listed the supply pin shapes
and the south-edge pins again, and gave the figures above: VDD 22 shapes,
the first at x = 7.680 um (centre 8.480), VSS 23 shapes, the first at
x = 2.280 um (centre 3.080), and 264 south pins from ``bs_tdata[0]`` at
x = 3.132 um through ``bs_tready`` at 96.732, ``px_tdata[0]`` at 147.660 and
``px_tready`` at 242.700 um.

Eighth build
------------

The script was run again on the eighth release build (release 1.1), on its
final database and sign-off's parasitics of it, with 4 threads, the two
corners side by side after sign-off had finished. Each macro pin now sits
behind its clock gate and pin buffer.

.. code-block:: text

   report_clock_insertion: port delays on clk refer to u_chunks.write_pointer[6][3]$_SDFFCE_PP0P_/CLK
   report_clock_insertion: port delays on reg_clk refer to u_register_reset.rst$_DFF_P_/CLK
   corner clock    sinks       count      min     mean      max
   SS     clk      registers    9476    281.6    331.0    387.2
   SS     clk      macros          8    310.8    320.2    333.5
   SS     reg_clk  registers      54     57.1     58.1     60.1
   report_clock_insertion: port delays on clk refer to u_coef.g_slice[1].u_slice.low_front[120]$_DFF_P_/CLK
   report_clock_insertion: port delays on reg_clk refer to u_register_port.request_address[1]$_SDFF_PP0_/CLK
   FF     clk      registers    9476    173.9    209.0    252.7
   FF     clk      macros          8    193.7    198.9    205.8
   FF     reg_clk  registers      54     35.1     35.9     37.7

The register mean of ``clk`` rose by 28.7 ps at SS and 17.9 ps at FF against
the seventh build, because the tree builder put 12 delay buffers at the root
of the ungated register tree, against 8.

Ninth build
-----------

The script was run on the ninth release build (release 1.1), on its final
database and the parasitics of its first sign-off run, with 3 threads, the
two corners side by side while the second sign-off run was going on. The two
trees that hold port registers were moved to the register mean at the clock
tree stage (run record *Power and area recovery*, section *The clock check*).

.. code-block:: text

   report_clock_insertion: port delays on clk refer to u_coef.u_color_converter.px_tuser[0]$_SDFFE_PP0P_/CLK
   report_clock_insertion: port delays on reg_clk refer to u_register_port.csr_rdata[11]$_SDFF_PP0_/CLK
   corner clock    sinks       count      min     mean      max
   SS     clk      registers    9476    278.5    320.4    352.7
   SS     clk      macros          8    307.4    326.9    339.2
   SS     reg_clk  registers      54     57.2     58.2     60.1
   report_clock_insertion: port delays on clk refer to g_lane[2].u_lane.chunk_slot[58]$_DFFE_PP_/CLK
   report_clock_insertion: port delays on reg_clk refer to u_register_port.request_address[1]$_SDFF_PP0_/CLK
   FF     clk      registers    9476    168.7    203.0    243.3
   FF     clk      macros          8    189.3    206.1    218.1
   FF     reg_clk  registers      54     35.1     36.0     37.7

Against the eighth build, the ``clk`` register mean fell by 10.6 ps at SS and
6.0 ps at FF, and the spread of the register arrivals from 105.6 to 74.2 ps
at SS and from 78.8 to 74.6 ps at FF.

