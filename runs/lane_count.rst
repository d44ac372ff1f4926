Lane count at the first synthesis
=================================

The requirements accept four to eight lanes after trial synthesis and give the
block about 48,000 cells. The whole RTL was synthesized by ORFS (ABC with the
area script, LVT and SLVT, no adder map) at both legal values of ``LANES`` on
the same sources, and the cell counts were read from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Area with macros (um2)
     - Tile cycles (workload run)
   * - 8
     - 105,748
     - 9,821
     - 22,726
     - 8,568 (limit 11,000)
   * - 4
     - 80,274
     - 7,911
     - 20,020
     - 13,231 (limit 16,000)

Four lanes come nearer the estimate, so ``LANES`` is 4 (the define
``TD_LANES`` in ``design.json``, the Makefile and the flow settings). Both counts
are well above the estimate. The difference gives about 6,400 cells for a lane
with its dequantizer, so the rest of the design is about 55,000 cells; how those
split among the units was not measured. The design was neither padded nor cut to reach the estimate.

The locked goal on ``bench_tile_cycles`` holds the eight-lane figure of
11,000 cycles. At four lanes the requirements allow 16,000, and the workload run
gives 13,231, so the goal is listed in ``signoff/pending`` as a limit that does
not match the chosen lane count.
