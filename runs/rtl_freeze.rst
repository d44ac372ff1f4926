RTL freeze
==========

The RTL is frozen at commit 39a3685 (*Give each bank pair its own adder row*).
No file under ``rtl/`` and no parameter in ``design.json`` has changed since.
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded here with it.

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
