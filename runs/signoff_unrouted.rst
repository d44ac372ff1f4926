Sign-off checks on an unrouted copy
===================================

While the release build (*Release build*) was in detailed routing, the
finish stage ran on a copy of its clock tree database, with the routing
and antenna faults of the stage turned into messages, so that the fill, the
netlist, the DEF and the GDS could be tried before the routed database
existed. `signoff` then ran the checks that need no routing on the result,
with 4 jobs::

    signoff run signoff/tile_decoder.toml --only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,drc -j 4

The first finish run stopped in the fill::

    [ERROR DPL-0050] No fillers found for SLVTN.

The placer fills a gap with cells of its neighbours' threshold voltage, and
the stage named only the LVT fill and decap cells. Both flavours are now
given, in the finish and the ECO stages. The second run placed 118,506 fill
cells and wrote the DEF, netlist and GDS, and the drop analysis ran.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - placement
     - PASS, 4 of 4
     - 75
   * - size
     - PASS, 2 of 2 (76,288 cells at synthesis)
     - 80
   * - structure
     - FAIL, 6 of 7: 32 constant outputs
     - 94
   * - crossings
     - PASS, 5 of 5
     - 205
   * - grid
     - PASS, 7 of 7
     - 239
   * - macros
     - PASS, 7 of 7
     - 248
   * - equiv
     - PASS, 6 of 6 (scan_en = 0)
     - 298
   * - gatesim
     - PASS, 18 of 18
     - 1193
   * - drc
     - FAIL, 3 of 4: ``M7.W.2``
     - 1678
   * - rtl
     - PASS, 6 of 6
     - 1801

The 32 constant outputs are bits 31:24 of each pixel of ``px_tdata``, which
the pixel format holds at zero (specification, *Color conversion and pixel
format*). They are now listed under ``[[allow]]`` with that reason.

The deck found one rule that stock blocks do not break::

    fail rule/M7.W.2: 2154 of 'Max. horizontal width of M7 : 640nm' at (224.48, 38.61) in tile_decoder, ...
    note: 111484 markers lie in 15 rules that stock blocks break too, and are not judged

Every marker lies on a via stack from the M2 rails to the M9 straps. Each
stack had fourteen cut columns across the 1.6 um strap, so its M7 pad was
about 1.54 um wide. The stacks of the core grid and of the SRAM grid are now
limited to four columns, which gives an M7 pad of 0.37 um, measured on a
grid built with the change. The grid's own check passed with it.

Not covered
-----------

The copy has no signal routing, so routing, antenna, power, drop, LVS and
timing were not run, and the deck ran on 80 of the die's 400 windows.

Grid with four-column stacks
----------------------------

The grid was then built again on a second copy of the clock tree database,
with its old shapes removed and the four-column stacks, and the same finish
run and ``signoff run ... --only grid,drc -j 4`` followed::

    PASS  drc          3 of 3 items passed, 957 s
            note: 32036 markers lie in 10 rules that stock blocks break too, and are not judged
    FAIL  grid         6 of 7 items passed, 157 s
            fail connected/VSS: 55 pins and shapes are cut off: PHY_EDGE_ROW_563_2_Left_2551/VSS, FILLER_563_774/VSS, ...

``M7.W.2`` is gone, and the stock markers fell from 111,484 to 32,036. The
grid failure comes from building the grid over placed cells. The top row's
VSS rail in three channel segments gets no stack then, and the same six end
cells were cut off with the old fourteen-column stacks built the same way.
Built in the flow's order, before placement, the grid with four-column
stacks passed its check in the power grid stage (``VDD and VSS checked``).
This grid change has not yet been through a full build.
