Mutants
=======

``signoff run signoff/tile_decoder.toml --only mutants,coverage`` on the RTL of
the adder-row commit drew 50 mutants and passed both bars (29 of 30 over all
modules, 19 of 20 in control logic). Coverage was 99.9% of lines and 99.75% of
branches; the one line not reached is the ``default`` arm of the input
parser's phase decode, which no legal state reaches.

Earlier draws left six and then four survivors. Each got a test: a header cut
by ``bs_tlast`` (``error_header_cut``), ``LAST_TILE`` and ``STATUS`` read during
every tile against the model's per-tile values, a decode error in every lane
(``error_decode_lanes``), a substream padded to 64 chunks (``padded``), and
longer source gaps that reach the sequencer's wait for a header.

Two survivors remain, and no test at the ports can show them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``td_bitstream_in``: bit 0 of the reset value of ``slot_length``
       inverted
     - header beats 1 and 2 write all 24 lengths of a slot before the slot can
       be committed or routed, so the reset value is never read
   * - ``td_rlgr_lane``: ``outstanding_after[ack] == '0`` stuck at 1 in
       ``done_after`` (lane 1)
     - in a cycle without a fetch, the lane raises ``done`` while its last
       dropped chunk is still in flight. The next set then starts in the cycle
       in which that chunk arrives, and the start discards it as the lane would
       have. Pixels, registers and marks are unchanged and the tile ends one
       cycle earlier, but the specification gives tile time only as an
       estimate and a bound.

Lane done against chunks in flight
----------------------------------

Yosys unrolls the ``ack`` loop of ``td_rlgr_lane`` into two copies, and only
the copy for a cycle without a fetch (``ack`` = 0) survives. If you apply the
mutation to the source line, both copies change and the bench catches it. With
``done`` raised in the cycle of the last fetch, the next set starts before the
chunk arrives, the chunk lands in the new substream, and ``padded`` stops
making progress.

To check this, the mutation was applied to scratch copies of ``rtl/`` outside
the checkout, once on the source line and once on each copy alone (for the
idle copy, ``(ack == 0) | (outstanding_after[ack] == '0)``). Each was named by a
scratch copy of ``design.json`` and run with::

   signoff run signoff/tile_decoder.toml --only design,bench -j 6 -D design=SCRATCH.json --out SCRATCH_DIR

The lane check in the table counts each lane's ``fetch_ack`` against its
``chunk_valid`` and fails when ``lane_done`` is high with a chunk in flight. It
was tried in a scratch copy of the testbench.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - Result
   * - unchanged
     - ``tb/tile_decoder_tb.sv``
     - pass, 13 of 13 runs, ``tile_cycles`` 13239
   * - source line mutated
     - ``tb/tile_decoder_tb.sv``
     - fail in ``extremes`` (``padded`` stops at input beat 407 of 2213) and
       ``errors``
   * - fetch copy mutated
     - ``tb/tile_decoder_tb.sv``
     - fail in ``extremes`` and ``errors``, as for the source line
   * - idle copy mutated
     - ``tb/tile_decoder_tb.sv``
     - pass, 13 of 13 runs, ``tile_cycles`` 13239
   * - idle copy mutated
     - with the lane check
     - fail in ``extremes`` and ``errors`` (``lane 0 done with 1 chunks in
       flight``)
   * - unchanged
     - with the lane check
     - bench passes, design check fails on ``bench/inside``

The lane check catches the surviving copy, but it reads signals inside
``dut``. The design check refuses that, and the signals do not exist in the
flattened netlists that gatesim and the mutants check simulate. Every check
compiles the testbench with the same defines, so no define can keep the check
out of those builds. It was therefore not added to ``tb/``.

A check at the ports would need the cycle of a set start or the exact tile
time, and the specification gives neither (*Tile decoder specification*,
*Tile sequencing and throughput*). The mutant stays a survivor until the
specification fixes one of these figures.

Run on the RTL of 39a3685
-------------------------

``signoff run signoff/tile_decoder.toml --only lock,design,bench,mutants,coverage -j 6``
on the RTL of 39a3685 and the testbench of ca9fff7 gave these results. Survivors 24 (the lane mutant above) and 94 (the
``slot_length`` reset value) are the two in the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - pass
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 13 of 13 items, ``tile_cycles`` 13239
   * - coverage
     - pass, 99.9% of lines (996 of 997), 99.75% of branches (395 of 396)
   * - mutants
     - pass, 29 of 30 over all modules and 19 of 20 in control logic

Gatesim was not run, because it needs the netlists of the flow. The testbench
itself is unchanged.
