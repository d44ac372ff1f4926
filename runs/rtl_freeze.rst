RTL freeze
==========

The RTL is frozen at commit 39a3685 (*Give each bank pair its own adder row*).
Release 1.0 was built from it. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded here with it. Release 1.1 has two,
both for power, and ``design.json`` is unchanged.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
     - Review and tests
   * - a clock gate in ``td_sram_256x128`` before each macro's clock pin,
       enabled by its ``ce``, test enable ``scan_en``
     - *Power and area recovery*: the macros draw 24.0 mW from their clock
       pins while idle in 58.8% (banks) and 95.9% (chunk RAMs) of the
       workload's cycles
     - *Design review* rows 9 to 13; every bench run, 13,239 tile cycles
       unchanged
   * - a clock gate on the bitstream input's header slot data, open on header
       beats, the push and reset
     - *Power and area recovery*: 854 flops, 17.7% of the register power,
       clocked in every cycle and changing in almost none
     - *Design review* rows 14 and 15; every bench run

The rest of this record gives the frozen state as release 1.0 had it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Where it was measured
   * - ``LANES``
     - 4 (``TD_LANES`` in ``design.json``)
     - *Lane count* record: 80,274 cells at four lanes against 105,748 at
       eight, nearest the 48,000-cell estimate
   * - Cells at synthesis
     - 76,296 (20,168.7 um2 with the eight macros)
     - ``synth_stat.txt`` of the release build, the same as the side builds
   * - Die outline
     - 245.808 x 154.440 um; core 243.648 x 152.280 um, 1.6 : 1, long side
       south
     - the core that 54% utilization of cells and macros gives on the frozen
       netlist (8,828.4 um2 of cells after the synthesis buffers are removed,
       11,235.8 um2 of macros): 54.1% after rounding to rows and sites
   * - Bench
     - 9 of 9 runs pass at four lanes; 9 of 9 at eight
     - ``make function``, ``make bench-l8``
   * - Mutants
     - 29 of 30, and 19 of 20 in control logic
     - ``make function``; survivors in the *Mutants* record
   * - Coverage
     - 99.9% of lines (996 of 997), 99.75% of branches (395 of 396); no
       exclusions
     - ``make function`` at commit 00b3f37, which added coverage to CI

The one line and branch not reached is the ``default`` arm of the bitstream
input's phase decoder (``td_bitstream_in.sv``, ``default: phase_next =
PHASE_HUNT``): every phase code is named by an item, so no input reaches it.
It stands without an exclusion, since the totals are above 90%.

``flow/floorplan.tcl`` now fixes the core at the frozen outline and stops if
the netlist fills it outside 52% to 56%.
