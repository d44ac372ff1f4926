Global-route estimates against extraction
=========================================

The third release build met hold with 12 ps and slew with the Liberty limit
on global-route estimates, and missed both once extracted: hold by 1.7 ps at
FF on SRAM write data pins, slew on 73 to 82 pins. To set the repair margins
from figures rather than by trial, ``scripts/extraction_gap.tcl`` was run on
the build's final database. It routes the design globally as the flow does,
times it on ``estimate_parasitics -global_routing``, then reads sign-off's
extraction (``SS.spef`` and ``FF.spef`` of that run) into the same session and
times it again::

    DATABASE=build/flow/6_final.odb PARASITICS=build/signoff_final/parasitics \
      openroad -no_init -threads 2 -exit scripts/extraction_gap.tcl

Hold
----

The script compares the 2,000 worst hold endpoints at FF. 1,555 are in both
lists. The median gap is 0.7 ps and the 90th percentile 4.2 ps, but the
endpoints near the SRAMs and the coefficient slice of component 2 lose
11 to 16 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ps)
     - Extracted (ps)
     - Gap (ps)
   * - ``u_chunks.u_ram0.u_macro/wd_in[124]``
     - 14.11
     - -1.74
     - 15.85
   * - ``u_chunks.u_ram0.u_macro/wd_in[126]``
     - 13.86
     - -0.30
     - 14.16
   * - ``u_register_port.request_pin/D``
     - 23.44
     - 9.56
     - 13.88
   * - ``u_coef.u_banks.g_bank[0].u_sram.u_macro/wd_in[33]``
     - 16.09
     - 3.35
     - 12.74
   * - ``u_coef.g_slice[2].u_slice.partial_level[0]/D``
     - 12.88
     - 1.09
     - 11.79
   * - ``u_coef.g_slice[2].u_slice.low_front[59]/SI``
     - 12.75
     - 1.50
     - 11.25

On the worst path (``u_input.write_data[124]`` to the chunk RAM), the shared
clock trunk is about 10% faster extracted, the launch leaf 5.4 ps faster and
the data path 6.2 ps faster. The macro's own branch, one BUFx16f driving 25 fF
of M4 and M5 to the pin, is 4.0 ps slower, and the pessimism removed on the
shared trunk is 1.9 ps smaller. The global-route estimate of the clock wires
(``set_wire_rc -clock`` on M4 and M5) is close on the trunk and low on the
macro branches. The macro clock pins themselves arrive 11 to 19 ps earlier
extracted, as the whole tree does.

Shift carries 10 ps of hold uncertainty against 8 ps in ``func``, so a pin
needs its gap plus 2 ps. The flow now repairs hold at global route to 14 ps
(register pins, gap up to 11.8 ps, 13.8 ps with shift), and gives the macro
clock pins 18 ps of hold uncertainty in the clock tree and global-route
stages, 10 ps above the constraint, so the SRAM pins are repaired to 24 ps
against a gap of up to 15.9 ps (17.9 ps with shift). The ECO repairs what
remains on the routed database's own extraction, to 4 ps.

Slew
----

None of the 82 slew misses of the extraction shows on the estimate. They are
on four nets:

.. list-table::
   :header-rows: 1

   * - Net driver
     - Loads
     - Estimate (ps)
     - Extracted (ps)
   * - ``place9645`` (BUFx10)
     - 74
     - 302.4
     - 359.5
   * - ``place6799`` (BUFx10)
     - 68
     - 287.8
     - 354.7
   * - ``place6971`` (BUFx10)
     - 68
     - 235.7
     - 320.4
   * - ``_138817_`` (NOR2x1, 119 um)
     - 2
     - 301.9
     - 366.4

The extracted slew is 19 to 36% above the estimate on these nets. The flow
now keeps a slew margin of 25% in ``repair_design`` at placement, clock tree
and global route, and bounds the fanout to 24 in
``constraints/flow_repair.sdc``, so that no buffer drives a whole slot decode.
The registers behind the three buffers were not duplicated in the RTL,
because the fanout bound splits the loads in the layout.
