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
   * - ``td_rlgr_lane``: ``outstanding_after[ack] == 0`` stuck at 1 in
       ``done_after``
     - the lane raises ``done`` one cycle early while its last dropped chunk is
       still in flight; that chunk arrives in the cycle of the next start and is
       dropped as it would be, so the next substream starts one cycle earlier and
       pixels, registers and marks are unchanged. The specification gives tile
       time only as a bound, so the bench does not pin it to the cycle.
