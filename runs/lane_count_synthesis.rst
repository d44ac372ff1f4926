Lane count synthesis
====================

The complete RTL was synthesized by ``make synth`` with ``TD_LANES`` = 8 and
``TD_LANES`` = 4, each into its own build folder, with the settings of
``flow/config.mk``. Synthesis took 72 to 97 s. All eight macros are kept at both
lane counts::

   8  1.1E+04   fakeram_256x128

The loss of both chunk RAMs in *Trial synthesis* does not recur now that the
lanes, the front end and the sequencer are complete, so it followed from the
unfinished RTL of that run.

Logic cells are the cells less buffers, inverters and tie cells. The eight
macros are counted in the total and in the logic cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight lanes
     - Four lanes
   * - cells
     - 103,647
     - 80,274
   * - logic cells
     - 83,012
     - 63,933
   * - flops (``DFFHQNx1`` and two ``DFFASRHQNx1``)
     - 9,823
     - 7,913
   * - buffers
     - 6,234
     - 4,444
   * - inverters
     - 14,399
     - 11,895
   * - SLVT cells
     - 16,280 (15.7%)
     - 13,869 (17.3%)
   * - cell area, macros left out
     - 11,393 um2
     - 8,784 um2
   * - core at 54% utilization
     - 260.1 x 162.5 um
     - 244.9 x 153.1 um

The eight-lane figures come from a netlist of a later RTL than the four-lane
ones, which were the first placed run. An earlier eight-lane synthesis of the
same RTL as the four-lane run gave 103,884 cells and 83,140 logic cells.

Four lanes are nearer the estimate of 48,000 cells. Both logic-cell counts lie
under the specification's planned size of 96,000 cells, and the eight-lane total
does not. Neither is near the estimate itself. The four-lane cell area is at the
top of the plan's range of 6000 to 9000 um2 and the eight-lane one 27% above it,
so the core is about 245 x 153 um rather than 226 x 141 um.
