Tile decoder specification
==========================

The tile decoder is a flat hard macro on ASAP7. It takes the layered bitstream of
64 x 64 desktop tiles in three components from a 128-bit AXI4-Stream, decodes each
layer with ``LANES`` adaptive run-length Golomb-Rice lanes, dequantizes the deltas
and accumulates them into six coefficient banks, runs a three-level inverse 5/3
wavelet in place after the last layer, converts YCoCg-R to RGB and sends four
32-bit pixels a cycle out on a second 128-bit AXI4-Stream. The core clock ``clk``
runs at 1.06 GHz (943 ps). A register port on its own clock ``reg_clk`` (100 MHz)
carries enables, status and error counts.

The ports, the register map and the reset behaviour are given in the interface
document (*Tile decoder interface*). This document gives the bitstream, the
arithmetic, the units, the floorplan and clocking, and the derivation of the main
sizes. A reference model that follows this document exactly is in ``model/``.

Bitstream
---------

Tiles and layers
~~~~~~~~~~~~~~~~

A tile is 64 x 64 pixels in three components: component 0 is Y, 1 is Co and 2 is
Cg. A tile is sent as a sequence of layers, and each layer is one AXI4-Stream
packet, with ``bs_tlast`` on its last beat. The first layer (layer number 0) is the
lossy base layer. Each later layer refines the coefficients, and the encoder makes
the last layer of a lossless tile carry the exact residual, so the tile is rebuilt
exactly. A tile can also end on a lossy layer. The header of every layer carries a
last-layer flag, and the tile ends after the layer that has it set.

A packet is a header of six beats followed by the chunk beats of the layer. Bit
127 of ``bs_tdata`` is the most significant bit of a beat, and fields are listed
from bit 127 down.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 127:64
     - Sync word, ``64'hD57A_C31E_964B_E02F``
   * - 0
     - 63:48
     - Tile number
   * - 0
     - 47:40
     - Layer number, 0 for the base layer
   * - 0
     - 39:32
     - Flags: bit 32 is the last-layer flag, bits 39:33 are reserved
   * - 0
     - 31:0
     - Reserved
   * - 1
     - 127:64
     - Lengths of substreams 0 to 7 of component 0, one byte each, substream 0
       in bits 127:120
   * - 1
     - 63:0
     - Lengths of substreams 0 to 7 of component 1, substream 0 in bits 63:56
   * - 2
     - 127:64
     - Lengths of substreams 0 to 7 of component 2, substream 0 in bits 127:120
   * - 2
     - 63:0
     - Reserved
   * - 3, 4, 5
     - 127:48
     - Steps of subbands 0 to 9 of component 0, 1 and 2 (beat 3, 4 and 5), one
       unsigned byte each, subband 0 in bits 127:120
   * - 3, 4
     - 47:0
     - Reserved
   * - 5
     - 47:16
     - Reserved
   * - 5
     - 15:0
     - Header check

A length is the number of 16-byte chunks of the substream in this layer, from 0
to 64. A length of 0 means that all 512 deltas of the substream are zero. Reserved
fields are ignored by the decoder and sent as zero by the encoder. The header
check is chosen so that the exclusive OR of all 48 16-bit halfwords of the six
header beats, the check included, is zero.

Chunks
~~~~~~

The header is followed by the chunks of component 0, then those of component 1,
then those of component 2, one chunk a beat. Within a component the chunks are
sent in rounds. Round r holds chunk r of every substream whose length exceeds r,
in substream order. The number of chunk beats of a packet is therefore the sum
of its 24 lengths, and the decoder routes every chunk from the header lengths
alone. The last beat of the packet, header or chunk, carries ``bs_tlast``.

The bits of a substream are packed into its chunks in order, the first bit at bit
127 of the first chunk. The encoder pads the last chunk of a substream with zero
bits. A length can exceed the chunks that the substream's 512 deltas need. The
extra chunks are routed like the others and their bits are ignored, with no
error.

Substreams and coefficient order
--------------------------------

Each component is held as 64 x 64 16-bit coefficients, word (r, g) holding the
eight coefficients of row r and columns 8g to 8g+7, coefficient j of the word
being column 8g+j. Substream j of a component holds the deltas of word position j,
that is of every column c with c mod 8 = j, which is 512 deltas.

The words of a component are visited in this row order, and within a row in
order g = 0 to 7:

#. rows 0, 8, 16, ..., 56
#. rows 4, 12, 20, ..., 60
#. rows 2, 6, 10, ..., 62
#. rows 1, 3, 5, ..., 63

Delta n of substream j (n = 0 to 511) belongs to word n of this order, at
position j. The four groups of rows are the four row classes 0 to 3. The row
class and the word position select the subband of a coefficient, so all deltas
of one row class share the steps of four subbands at most.

Subbands
~~~~~~~~

The level of a row r is 1 if r is odd, 2 if r mod 4 = 2, 3 if r mod 8 = 4, and 4
if r mod 8 = 0. The level of a column is defined alike from c, and for column
8g+j it depends on j alone. With lr the row level, lc the column level and
L = min(lr, lc), the subband is:

.. list-table::
   :header-rows: 1

   * - Condition
     - Subband
     - Index
   * - L = 4
     - LL3
     - 0
   * - L < 4, lc = L, lr > L
     - HL of level L
     - 1 (L = 3), 4 (L = 2), 7 (L = 1)
   * - L < 4, lr = L, lc > L
     - LH of level L
     - 2 (L = 3), 5 (L = 2), 8 (L = 1)
   * - L < 4, lr = lc = L
     - HH of level L
     - 3 (L = 3), 6 (L = 2), 9 (L = 1)

Adaptive run-length Golomb-Rice code
------------------------------------

Each substream is coded on its own. The decoder of a substream keeps a Rice
parameter k (0 to 11), a run parameter kr (0 to 6) and a mode, value or run.
At the start of every substream k = 2, kr = 0 and the mode is value. Bits are
read from the substream in order.

A signed delta d (-2048 to 2047) is mapped to the unsigned index
u = 2d for d >= 0 and u = -2d - 1 for d < 0.

Value code
~~~~~~~~~~

A value code for index x with parameter k is one of:

* q = x >> k below 12: q one bits, a zero bit, then the k low bits of x, most
  significant first. Its length is q + 1 + k.
* q of 12 or more (escape): twelve one bits, then the delta itself as a 12-bit
  two's complement number. Its length is 24.

The quotient of an escape counts as 12 for adaptation.

Value mode
~~~~~~~~~~

One value code with x = u gives one delta. Then k is adapted from the quotient q:
k is decreased by 1 if q = 0 (not below 0), kept if q = 1, and increased by 1 if
q >= 2 (not above 11). If the delta is zero and the new k is 0, the mode becomes
run with kr = 0.

Run mode
~~~~~~~~

One bit is read first.

* A zero bit is a full run: the next 2^kr deltas are zero. Then kr is increased
  by 1 (not above 6). A full run that reaches past delta 511 ends there.
* A one bit starts a run end. It is followed by a value code with x = u - 1 for
  the nonzero delta d that ends the run (an escape carries d itself), and then by
  kr bits that give the number n of zero deltas before d, most significant first.
  The deltas are n zeros and then d. Then k is adapted from the quotient of the
  value code as in value mode, and if kr = 0 the mode becomes value, else kr is
  decreased by 1.

The run-end bit, the value code and the run length form one code, so that a lane
decodes it in one step. A run end whose zeros and delta reach past delta 511 ends
at delta 511, and the part past it is dropped.

Bounds
~~~~~~

The longest code is a run end with an escape at kr = 6: 1 + 24 + 6 = 31 bits. A
lane can therefore decode one code from any window of 31 bits or more. The
encoder chooses escapes exactly when q >= 12. A substream is at most 64 chunks
(8192 bits) in one layer. The worst case, every delta an escape in value mode,
takes 512 x 24 = 12,288 bits, so the encoder must keep such a substream to a
coarser base layer. The model's encoder raises an error if a substream exceeds
64 chunks.

A decoder reads zero bits past the last chunk of a substream. If it finishes a
code that needed bits past the end of the substream's chunks, the layer has a
decode error (see *Errors and recovery*).

Dequantizer and accumulator
---------------------------

Each layer header gives an unsigned 8-bit step for each subband of each
component. A delta d is multiplied by the step s of its coefficient's subband,
exactly (a 20-bit signed product). The first layer of a tile writes the product
into the coefficient, and every later layer adds it. The coefficient is a 16-bit
two's complement number, and the write takes the product or the sum modulo 2^16,
so it wraps.

The dequantizer uses radix-4 Booth recoding and carry-save reduction of the
partial products. Nothing is approximate.

Inverse wavelet
---------------

After the last layer of a tile, a three-level inverse 5/3 lifting transform runs
in place on each component. Level 3 is undone first, then level 2, then level 1.
Each level is a vertical pass followed by a horizontal pass. At level L the pass
works on the coefficients whose row and column are multiples of 2^(L-1). A
horizontal pass treats each such row as one line of N = 64 / 2^(L-1) samples, and
a vertical pass each such column.

For a line x[0..N-1] with s[n] = x[2n] and d[n] = x[2n+1] (n = 0 to N/2 - 1):

#. e[n] = s[n] - floor((d[n-1] + d[n] + 2) / 4), with d[-1] = d[0]
#. o[n] = d[n] + floor((e[n] + e[n+1]) / 2), with e[N/2] = e[N/2 - 1]
#. x[2n] = e[n] and x[2n+1] = o[n]

All values are 16-bit two's complement. The sums are formed in 18 bits, the
divisions are arithmetic shifts (floor), and e and o are taken modulo 2^16. The
boundary rules are whole-sample symmetric extension at both tile edges. Positions
of a word that a level does not use are written back unchanged.

The forward transform of the encoder is the exact inverse: level 1 first, each
level a horizontal pass and then a vertical pass, with
d[n] = x[2n+1] - floor((x[2n] + x[2n+2]) / 2) (x[N] = x[N-2]) and then
s[n] = x[2n] + floor((d[n-1] + d[n] + 2) / 4) (d[-1] = d[0]).

Color conversion and pixel format
---------------------------------

With Y, Co and Cg the three coefficients of one pixel as signed numbers, the
inverse YCoCg-R is computed without wrapping:

#. t = Y - (Cg >> 1)
#. G = Cg + t
#. B = t - (Co >> 1)
#. R = B + Co

where >> is an arithmetic shift. R, G and B are then clamped to 0 to 255.

Pixels leave in raster order, four a beat. Beat i (0 to 1023) of a tile holds row
i / 16, columns 4(i mod 16) to 4(i mod 16) + 3. Pixel p of the beat (p = 0 to 3)
is in ``px_tdata[32p+31:32p]`` as bits 31:24 zero, 23:16 R, 15:8 G and 7:0 B.
``px_tuser[0]`` is set on beat 0, ``px_tuser[1]`` on every beat of a tile that had
an error, and ``px_tlast`` on beat 1023.

Errors and recovery
-------------------

The decoder detects six classes of error. Each has its own counter (see the
interface document). An error that the input finds while a tile is in progress
marks that tile with ``px_tuser[1]``. A decode error marks the tile of its
layer, whenever its pass finds it.

.. list-table::
   :header-rows: 1

   * - Class
     - Detected when
     - Recovery
   * - sync
     - a beat that must start a header does not carry the sync word
     - the decoder hunts (below)
   * - check
     - the header check of a header is not zero
     - the packet is discarded up to its ``bs_tlast``
   * - length
     - a substream length in a header exceeds 64
     - the packet is discarded up to its ``bs_tlast``
   * - sequence
     - a header that is not the next layer of the tile in progress, or not layer
       0 when no tile is in progress
     - see below
   * - packet
     - ``bs_tlast`` comes before the last chunk that the header announces, or a
       chunk beat that the header announces last has no ``bs_tlast``
     - missing chunks are taken as zero, and extra beats are discarded up to
       ``bs_tlast``; the layer is decoded
   * - decode
     - a lane finishes a code that needed bits past the end of its substream
     - the layer is decoded with zero bits past the end

The header of the next layer of a tile must carry the tile's number and the
layer number one above the previous one. A header with a check, length or
sequence error, while a tile is in progress, ends that tile. The tile is then
transformed with every layer accepted before that header, and output marked. If
the header is a valid layer 0 (sync and check good, lengths within range), it
also starts the next tile, and only the sequence error of the ended tile is
counted. Any other header with an error is discarded up to its ``bs_tlast``, and
the decoder then expects layer 0 of a new tile. A discarded header while no tile
is in progress ends nothing.

Details of the rules:

* A tile is in progress from its layer 0 header to the end of the packet of its
  last layer, or to the header error that ends it. An error that the input finds
  after that span does not mark it, even while the tile is still being
  transformed or sent.
* The input counts an error at the edge at which it parses the beat that shows
  it. A transferred beat waits in the input, unparsed, while both header slots
  are full, and a slot can stay full for as long as the pixel sink stalls the
  tile ahead. The count, and with it ``ERROR`` and any ``irq`` that it raises,
  can therefore come that long after the beat's transfer. A counter cleared in
  the meantime still counts the error.
* A header with several errors is counted once, as the first of check, length
  and sequence. A header whose check fails is not examined further.
* ``bs_tlast`` on header beats 0 to 4 is a packet error. The header is dropped,
  a tile in progress is marked but goes on, and the next beat must start a
  header.
* ``bs_tlast`` on header beat 5 of a packet that announces chunks is an early
  packet error, and all its chunks are taken as zero. A packet that announces no
  chunks and has no ``bs_tlast`` on header beat 5 is a late packet error.
* Only bits past 128 times the header's length count for a decode error. Chunks
  that are missing because of an early ``bs_tlast`` are zero data inside the
  substream.
* A sync error marks the tile in progress but does not end it. If hunting then
  finds that tile's next layer, the tile goes on. A sync error on a beat that
  also carries ``bs_tlast`` is counted once, and the next beat must start a
  header.
* A layer 0 header that carries the number of the tile in progress is still a
  sequence error that ends the tile, and then starts a new tile. Tile numbers
  need not increase. Layer numbers do not wrap, so a header after layer 255 of
  a tile is a sequence error.
* A valid code can give an index that is not the image of a 12-bit delta. The
  delta is then taken modulo 2^12.

Hunting
~~~~~~~

After a core reset, and after a sync error, the decoder hunts: it discards beats
until it meets either a beat that carries the sync word, which it takes as the
first beat of a header, or a beat with ``bs_tlast``, after which the next beat
must start a header. A beat that carries both the sync word and ``bs_tlast`` is
taken as header beat 0 cut by ``bs_tlast``, which is a packet error. Beats
discarded while hunting are not counted as errors. The first header taken after
a core reset must be layer 0, as usual.

A source that is not reset with the decoder can thus resume anywhere: after a
core reset between packets the next header is taken as soon as ``CTRL.ENABLE``
is set, and after a reset in the middle of a packet the rest of the packet is
discarded. Chunk data can carry the 64-bit sync word only by chance, and a false
header so found must then pass the 16-bit header check and the layer and length
rules, so the chance of taking chunk data as a header is below 2^-80 for each
beat hunted.

Tile sequencing and throughput
------------------------------

A tile starts when the first beat of its layer 0 header is accepted. The layer
passes of a tile run in order, each as soon as its header has been parsed, the
previous pass has finished and the banks are free. After the pass of the last
layer the transform runs, and then the color conversion sends the tile out.

The bitstream input holds the headers of two layers. While the passes of one
layer run, the header and chunks of the next can arrive. Between tiles the input
takes no beat until the tile before has started its color conversion, and none
while ``CTRL.ENABLE`` is clear (interface document, *Bitstream stream*). A
tile's time is counted from its first accepted beat, so the input never takes a
tile early and lets it wait for the banks. The chunk buffer then fills during the
previous tile's color conversion, and the new tile's first pass starts as soon
as the color converter has read the banks, a few cycles before its last beat.

A layer pass spends 12,288 / ``LANES`` cycles on deltas when the lanes never
wait for chunks. The lanes take up a new set of substreams once a component at
eight lanes and twice at four. Before the first delta of a set they fetch its
first chunks and fill their windows, and after its last delta they take 2 cycles
to report that they are done. The next set starts in the cycle of that report,
and so does the first set of the next layer when its header has been parsed.
The lanes fetch nothing for a tile before its first set starts, so the wait for
the banks and the first substream start do not overlap.

The budget below is measured in the testbench's run ``workload``. It sends four
three-layer tiles back to back (a color gradient, text, noise and flat windows),
with the source always valid and the sink always ready. The rows are those of
the second to fourth tiles, since the first tile has no tile ahead of it to
wait for. Every row but the substream starts takes the same number of cycles in
each of these tiles. The substream starts of a pass, with the lanes' reports at
the end of each set, take 29 to 34 cycles at eight lanes and 46 to 53 at four.
A further layer adds one pass and its starts to a tile.

.. list-table:: Cycle budget of a three-layer tile in the run ``workload``
   :header-rows: 1

   * - Step
     - Eight lanes
     - Four lanes
   * - wait for the previous tile's color conversion to read the banks
     - 1025
     - 1025
   * - three layer passes, 3 x 12,288 / ``LANES``
     - 4608
     - 9216
   * - substream starts of the three passes
     - 94 to 98
     - 146 to 153
   * - pipeline drain, from the lanes' last report to the transform's start
     - 5
     - 5
   * - inverse wavelet, 1792 word reads, 12 idle cycles before the horizontal
       passes and 6 cycles to write the last word
     - 1810
     - 1810
   * - color conversion, 6 cycles of start-up and 1024 beats
     - 1030
     - 1030
   * - total, first accepted beat to last pixel
     - 8,572 to 8,576
     - 13,232 to 13,239

The specification's limit is 11,000 cycles at eight lanes and 16,000 at four.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - bitstream input
     - ``td_bitstream_in``
     - input register and skid buffer, header parser and check, hunting, chunk
       router, the two header slots, the hold-off of a new tile
   * - chunk buffer
     - ``td_chunk_buffer``
     - two 256 x 128 macros holding eight substream FIFOs of 64 chunks; slot s
       of FIFO f lies in macro (s + f) mod 2 at address 32f + s / 2
   * - RLGR lane
     - ``td_rlgr_lane``
     - one substream, one delta a cycle; two chunk registers and a 96-bit
       decode window
   * - dequantizer
     - ``td_dequantizer``
     - step selection by subband, radix-4 Booth multiplier with carry-save
       reduction, one a lane
   * - accumulator
     - ``td_accumulator``
     - reads a word, adds the products, writes it back in the next cycle; one
       adder row beside each bank pair
   * - coefficient banks
     - ``td_coef_banks``
     - six 256 x 128 macros, a bank pair per component
   * - lifting engine
     - ``td_lifting_control``, ``td_lifting_slice``
     - one controller and a slice beside each bank pair, in lockstep
   * - color converter
     - ``td_color_converter``
     - inverse YCoCg-R, clamp, output buffer and pixel stream
   * - tile sequencer
     - ``td_tile_sequencer``
     - layer passes, substream starts, transform and output, tile end on error
   * - register block
     - ``td_register_block``, ``td_core_registers``
     - register port on ``reg_clk``, and the core's control, status and counters

Wrappers hide the kit's cells and macros: ``td_sram_256x128``,
``td_clock_gate``, ``td_reset_sync`` and ``td_sync_2ff``.

Coefficient banks
~~~~~~~~~~~~~~~~~

Each component has one bank pair of 2 x 256 words of 128 bits, which holds the
whole component in natural order. Word (r, g) is stored in bank g mod 2 at
address 4r + floor(g / 2). Coefficient j of a word is in bits 16j+15:16j. Each
macro has one port, and in every phase each bank writes in the cycle in which its
twin reads. In a layer pass consecutive words alternate between the banks, so the
accumulator reads word k from one bank while it writes word k - 1 into the other.
The lifting passes write each word back an odd number of cycles after its read,
and the color converter only reads.

Lanes
~~~~~

All lanes advance together. A lane is ready when its window holds at least 31
bits, when it is giving out zeros of a run, or when its substream has no more
data to fetch. In each cycle in which all lanes are ready, every lane gives one
delta. From the lanes to the write-back the pipeline does not stall, so a cycle
in which a lane waits for a chunk passes down the pipeline as a bubble. With
four lanes each layer pass visits every word twice, once for positions 0 to 3
(substreams 0 to 3) and once for positions 4 to 7.

The lane's decode loop, from the window register through the code length to
the next window, is a recurrence that no later stage can pipeline. It is closed
in the RTL to at least 100 ps of slack at synthesis, with the sign-off
uncertainty, the 5% derate and scan-flop setup.

Resets
~~~~~~

Each clock domain has a reset synchronizer, ``td_reset_sync``. Its first flop
(``DFFASRHQNx1``) is cleared asynchronously by the pin and catches a pulse
shorter than a cycle. Two more flops carry the reset into the domain, so that the
reset both asserts and releases on a clock edge. Every flop of the domain,
including the port flops, has a synchronous reset from the synchronizer's output.
No port signal changes between clock edges because of a reset. Each clock gate is
forced open while its domain is in reset, so that gated flops see the edges that
reset them. The macro clock gates are the exception, since they gate no flop. The interface document gives the exact edges.

The core's synchronizer also drives ``core_reset_hold``, which rises with its
reset output and falls 32 ``clk`` cycles after its second flop does. The
register port's ``csr_ack`` flop samples it directly and withholds any answer
to a core register while it is high, because an acknowledge from before a core
reset can stand in the register port's synchronizer for two ``reg_clk`` cycles
after the reset has undone the transfer. The port keeps its request raised, so
the core performs the transfer again after the reset. The hold's path to the
``csr_ack`` flop is bounded to one core period with both clock latencies.

Clock gates
~~~~~~~~~~~

A ``td_clock_gate`` (``ICGx1`` of the kit, test enable tied to ``scan_en``)
gates the clock of every lane, every lifting slice, the color converter, the
chunk buffer control, the core side of the register block and the header slots
of the bitstream input. The header slot gate opens on header beats and on the
push of a header, a few cycles a layer, and while the core is in reset.

Each SRAM wrapper gates its macro's clock with one more ``td_clock_gate``,
enabled by the macro's chip enable, so that the macro sees a rising edge only
in the cycles in which it is accessed. The macro's view charges its clock
energy on every edge, accessed or not. These eight gates gate no flop, so they
are not forced open in reset. A macro's read data is valid only in the cycle
after its read edge. Between accesses the gated macro keeps the last word it
read, where the kit's model of a free-running macro gives X.

Floorplan
---------

The die is a rectangle 1.6 : 1 with the long side south. The eight macros stand
in one row along the north edge, from west to east chunk RAM 0 and 1, then the
bank pairs of components 0, 1 and 2. The two macros of a pair face each other
across a channel of about 16 um, with their pins in the channel, and the pairs
stand back to back. The chunk pair faces its own channel the same way.

The band south of the macros holds the logic. The register block, the reset
synchronizers and the scan ports sit at the west edge. The bitstream input sits
at the south-west next to its pins, the lanes and dequantizers between it and the
chunk channel, an adder row and a lifting slice under each bank pair, and the
color converter and pixel output at the south-east. Both streams
are on the south edge. The register port, clocks, resets, scan and interrupt are
on the west edge, and nothing is on the north or east edges.

Spare cells
~~~~~~~~~~~

The base carries spare cells, so that a late fix of the control logic can be
made in metal only. They stand in clusters of 16 cells in two stacked rows,
about 3.8 x 0.54 um, placed and fixed before global placement:

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - Cells
     - Serve
   * - ``INVx1`` (2), ``BUFx4``
     - inversion, a polarity fix, a repeater
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - gating an enable, a reset value or a select
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - a set or clear term, a two-input select (``AO22``)
   * - ``XOR2x1``, ``XNOR2x1``
     - a polarity or a compare bit
   * - ``SDFHx1``
     - a state bit or a pipeline stage
   * - ``TIELOx1``
     - holds every input of the cluster low

A cluster takes 7.24 um of rows, or 1.95 um2. The clusters sit at the centres
of a grid laid over each standard-cell region, with equal steps of at most
23 um each way, so that every row site lies within 18 um of a cluster centre
in a straight line, or 22 um along x and y. A fix that puts a spare between a
gate and a flop therefore adds at most about 48 um of wire to the path, some
10 ps at SS.

.. list-table:: Spare clusters by region
   :header-rows: 1

   * - Region
     - Size (um)
     - Grid
     - Clusters
   * - band south of the macro row
     - 243.6 x 66.2
     - 11 x 3
     - 33
   * - strip west of the macro row
     - 20.9 x 86.0
     - 1 x 4
     - 4
   * - strip east of the macro row
     - 20.9 x 86.0
     - 1 x 4
     - 4
   * - each of the four macro channels
     - 12.0 x 86.0
     - 1 x 4
     - 16 in all

The 57 clusters hold 912 cells and 111.4 um2. That is 1.2% of the 9,500 um2
of logic cells at the spare stage, once the synthesis buffers are removed, and
about 1.1% of the 10,496 um2 of cells that release 1.1 routed. One tie cell
holds the cluster's 37 inputs. That is beyond the flow's fanout bound of 24,
which is set for the slew of switching nets, and the tie net is protected, so
no repair splits it. The outputs are left open. A spare flop's clock,
data, scan input and scan enable are tied low, so it stands on no scan chain
and in no clock tree. The chain stitcher takes only flops whose clock reaches a
clock port, and the chain checks leave the ``spare_`` cells out. The gates and the tie nets are marked do-not-touch, so that no
repair sizes, buffers, moves or removes them. The flops are left unmarked,
because the tree builder stops on a protected flop, and no repair reaches them,
since they have no timing path. A fix that takes a spare flop as a state bit
must join it to a clock leaf, which adds a sink to the tree, and may stitch it
into a chain, which moves the balance of the chains by one flop. Its output is
QN only, and a synchronous reset needs a gate from the same cluster.

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

The abutting display-path switch takes the pixel stream and drives the
bitstream, and its ports follow the two stream definitions. From west to east
the south-edge pins are:

#. ``bs_tdata[0]`` to ``bs_tdata[127]``
#. ``bs_tvalid``, ``bs_tlast``, ``bs_tready``
#. ``px_tdata[0]`` to ``px_tdata[127]``
#. ``px_tvalid``, ``px_tlast``, ``px_tuser[0]``, ``px_tuser[1]``, ``px_tready``

The order is also written as a hand-off view by the floorplan stage.

Main sizes
~~~~~~~~~~

A macro is 16.72 um wide and 84.0 um tall, with all its pins on one long edge on
M4: read data from 0 to 37 um above its south edge, write data up to 76 um, and
address, enables and clock at the top. A pair with its channel is
16.72 + 16 + 16.72 = 49.44 um wide, so four pairs need about 198 um of the north
edge. The eight macros take 8 x 16.72 x 84.0 = 11,236 um2. The core is sized at
the first synthesis to 54% utilization of cells and macros, with the width 1.6
times the height.

The requirements estimate the block at about 48,000 cells for the planned eight
lanes. As built at four lanes, flat synthesis of the frozen RTL gives 76,296
cells (8 of them macros) and 9,161 um2 of standard cells, and the routed
database has 87,421 cells (*Unit size at synthesis*). A synthesis that keeps
every module splits the cells by unit as below. It counts 85,375 cells, 11.9%
more than the flat netlist, because ABC then maps each module alone, so you
should read the shares rather than the counts.

.. list-table:: Cells by unit at synthesis, every module kept, four lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Flops
   * - bitstream input
     - 8,090
     - 9.5%
     - 1,370
   * - chunk buffer, 2 macros
     - 2,867
     - 3.4%
     - 203
   * - RLGR lanes, four
     - 19,776
     - 23.2%
     - 1,812
   * - dequantizers, four
     - 4,292
     - 5.0%
     - 144
   * - accumulator
     - 4,545
     - 5.3%
     - 68
   * - coefficient banks, 6 macros
     - 2,297
     - 2.7%
     - 48
   * - lifting engine
     - 29,870
     - 35.0%
     - 4,371
   * - color converter
     - 9,823
     - 11.5%
     - 1,107
   * - tile sequencer
     - 2,251
     - 2.6%
     - 174
   * - register block
     - 1,535
     - 1.8%
     - 237
   * - reset synchronizers and top level
     - 29
     - 0.0%
     - 6
   * - total
     - 85,375
     - 100%
     - 9,540

The estimate did not foresee the size of the lifting engine, which is the
largest unit. Each of its three slices holds 1,394 flops of line and pipeline
registers, so the engine has 46% of the flops and more cells than the four
lanes with their dequantizers. The Booth multipliers are small (1,073 cells a
lane), clock gating adds ten cells, and buffers and inverters make up a fifth
of the flat netlist. After synthesis the flow swaps the flops for larger scan
flops, which adds about 690 um2 but no cells. In the fourth release build it
then added 9,198 hold buffers, about 750 clock buffers and about 5,600 other
buffers for the ports, slew, fanout and setup (*Unit size at synthesis*). The
lane count moves the size most. At eight lanes the
lanes and dequantizers double, and flat synthesis gave 105,748 cells on an
earlier RTL (*Lane count at the first synthesis*).

The fixed cycle of the accumulator carries the macro's read output, the bank
select, the 16-bit adds and the write-data select to the macro's data pins in
one cycle. Of 943 ps, 28 ps go to uncertainty, about 240 ps to the derated read
delay and 55 ps to the derated setup, which leaves about 620 ps for wire, two
selects and the add. One shared adder row under the middle pair would put the
farthest write pin of an outer pair about 135 um away, a round trip of about
230 um or 150 ps of repeated wire at SS, and the trial placement missed by
116 ps that way. Each pair therefore has its own adder row beside its channel.
The products and the row controls are registered and reach all three rows in
the cycle before, so only the pair's own two-way bank select, the adds and the
write-data select lie in the fixed cycle.

Clocking
--------

``clk`` enters at the middle of the west edge and is buffered to the centre of
the logic band before the tree. The macro clock gates are taken off the tree
builder's macro branch and hung on the register tree, so that the macro clock
pins behind them are balanced to the flops. Sign-off holds every register on a
port path within 5% of the period (47.2 ps) of the mean register arrival. The
tree stage first moves each gated tree as a whole so that the middle of its
port registers meets the mean. Once the macro feeds are on the register tree,
it moves any branch whose port registers are all late, then each late leaf, to
an earlier net of its own tree, and gives each early leaf up to two delay
buffers at its input. The stage balances on the arrival measure that the flow
settings give (``TD_CTS_ARRIVAL``). The base balances on the late arrival,
because on its placement a tree balanced on the midpoint came out of routing
14.5 ps short of setup, against +17.7 ps for the late tree.
``reg_clk`` has a small tree at the west edge. No clock is divided. The two
clocks are asynchronous, and every crossing goes through ``td_sync_2ff``, is
data held stable under a synchronized handshake, or is the core reset hold
(*Resets*).

In scan shift both clocks come from one tester clock at 100 MHz, with the same
waveform, and are timed together. Scan is full, in twelve chains balanced to
within one flop, stitched by location after placement, with a lockup latch where
a chain passes from one clock domain to the other. Once the tree is built, each
chain's core-clock flops are put in order a clock leaf at a time, because a hop
between two leaves needs hold buffers and a hop inside one does not. The reset
synchronizers and the spare flops are outside the chains.

Power
-----

Cell rails run on M1 and M2. The grid straps are on M8 and M9 and reach the rails
and the macros' M4 supply pins by via stacks. Signals use M1 to M7 only. Each
macro is counted at 2.0 mW. The static drop is at most 2% of the supply on each
rail at the slow corner.

Eight-lane derivative
---------------------

The derivative is the same decoder with ``TD_LANES`` = 8, built from the base's
function (``CTRL`` resets to ``0x00000000``) on an outline of its own. Its
ports, clocks, modes, budgets, scan, clock gating, routing layers, drop limit
and SLVT cap are the base's. Its tile time must be at most 11,000 cycles,
against 8,572 to 8,576 in the bench's workload run and the cycle budget above.
The base and its ECO are unchanged by it.

The cycle budget assumes that the lanes never wait for chunks. At eight lanes a
layer whose substreams all hold the bound of 64 chunks needs a chunk read and
a chunk write in every cycle of a 1,536-cycle pass, which is all that the two
single-port chunk RAMs give, and reads go first. Such a layer was estimated to
pass in about 2,300 cycles, and a tile of three such layers in 10,000 to
10,800 cycles. The derivative's bench measures it in the run ``dense``: four
three-layer tiles back to back, every substream of every layer at the bound,
the last layer lossless. To fill every substream, the first two layers run at
a step of 128 with deltas that are multiples of 512, which wrap to nothing in
the 16-bit coefficients, and the last layer at step 1 carries the whole
residual. The longest tile took 9,871 cycles, against the
derivative's goal of 11,000. A dense layer takes 2,127 cycles (715, 706 and
706 for its three components), because at the start of each component only
about 14 of its chunks are buffered and the router's writes then lose their
RAM to a read 192 to 194 times a component. The same run at four lanes took
13,230 cycles, against that bench's limit of 16,000 (``make dense-l4``),
which is no goal of the base.

Outline
~~~~~~~

The outline is sized from the first synthesis of the patched RTL at eight lanes,
with the settings of the base, by the base's rule: 54% utilization of cells and
macros, width 1.6 times the height, rounded to whole rows (0.270 um) and sites
(0.054 um). The cell area is the one that the floorplan stage measures, from
the cells' LEF sizes and without the synthesis buffers, which it removes. It is
2% larger than the synthesis report's Liberty areas.

.. list-table:: First synthesis of the patched RTL
   :header-rows: 1

   * - Figure
     - Eight lanes
     - Four lanes
   * - cells, macros included
     - 99,727
     - 76,059
   * - flops (``DFFHQNx1`` and two ``DFFASRHQNx1``)
     - 11,458
     - 9,530
   * - clock gates
     - 23
     - 19
   * - SLVT cells
     - 11,280 (11.3%)
     - 10,074 (13.2%)
   * - cell area without the synthesis buffers, Liberty
     - 11,073.8 um2
     - 8,579.9 um2
   * - the same, as the floorplan stage measures it
     - 11,302.1 um2
     - 8,803.6 um2 (frozen RTL)
   * - macro area
     - 11,235.8 um2
     - 11,235.8 um2

Cells and macros take 22,537.9 um2, so 54% asks for a core of 41,737 um2, or
258.4 x 161.5 um at 1.6 : 1. Rounded to 598 rows and 4,784 sites, the core is
258.336 x 161.460 um (41,711.0 um2, 54.03%). With the base's margin of 1.080 um
on every side, the die is 260.496 x 163.620 um (42,622.4 um2), at a width 1.592
times its height. The floorplan stage stops if the netlist fills the core to
less than 52% or more than 56%, and the project's floorplan check measures the
starting utilization on the floorplan's database.

Floorplan
~~~~~~~~~

The floorplan stage is the base's, with the outline chosen by the lane count.
The eight macros stand in the same order in one row along the north edge, as
four pairs of 49.44 um. The row is 197.76 um wide and is centred, so it starts
30.294 um from the west edge of the core (x = 31.374 um). That leaves 28.3 um
of rows at each end once the halo is cut, clear of the 14 um that the tap rule
needs. The macros span y = 78.5 to 162.5 um, which leaves a band of about
75.4 um of rows south of the row's halo, 9.2 um more than the base.

.. list-table:: Macro pairs, west to east
   :header-rows: 1

   * - Pair
     - x (um)
     - Channel (um)
   * - chunk RAM 0 and 1
     - 31.374 to 80.814
     - 48.094 to 64.094
   * - component 0, banks 0 and 1
     - 80.814 to 130.254
     - 97.534 to 113.534
   * - component 1
     - 130.254 to 179.694
     - 146.974 to 162.974
   * - component 2
     - 179.694 to 229.134
     - 196.414 to 212.414

The bitstream input sits in the south-west beside the ``bs_`` pins, which run
from x = 3.1 to 96.7 um. Its chunk router writes the chunk RAMs in the chunk
channel, and the chunk RAMs' read word goes to all eight lanes. The eight lanes
and their dequantizers therefore sit in the west part of the band, between the
bitstream input to the south and the chunk channel to the north. With the
bitstream input they take about 6,300 um2 after scan, or about 9,700 um2 at a
placement density of 0.65. That is the whole band west of x = 130 um, which
lifting slice 0 shares, so the lanes will spread to about x = 155 um. A lane's
chunk register is then up to about 170 um of wire from the chunk RAMs' read
pins, about 110 ps at SS, in a cycle that has about 620 ps after the macro's
derated read delay, uncertainty and setup.

The products are registered at the dequantizers, and their wire to the adder
rows lies in the fixed cycle, beside the macro's read delay. A product must
reach its adder no later than the old word does, about 260 ps after the edge
with the bank select. After about 50 ps of clock-to-output that leaves about
210 ps, or about 320 um of repeated wire at SS. The placer can put each
product register between the three rows that it feeds, which it reaches
across at most 110 um, but a register left in the west lanes is up to about
270 um from the row under component 2. The placement stage reports the product
paths to the macros' write pins on their own. If they set the cycle, the
products are registered again beside each adder row, which adds a cycle of
latency to the pass. Each coefficient pair keeps its own adder row and lifting
slice in and under its channel. The color converter reads all
three components and sits in the south-east beside the ``px_`` pins, which run
from x = 162.3 to 257.4 um. The register block, the reset synchronizers and the
scan ports stay at the west edge.

Fixed cycle at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed cycle is the base's: from the macro's read word, through a position's
two-way bank select, its 16-bit add and the write-data select, to the same
macro's data pins. At eight lanes every position has its own lane, so the
sweep term of the clear select is constant and drops out. The logic depth is
no greater than at four lanes. The budget is the base's.

.. list-table:: Fixed cycle at SS with OCV
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 943
   * - setup uncertainty
     - 28
   * - macro read delay, with its 10% derate
     - about 240
   * - macro setup at the data pins, derated
     - about 55
   * - left for wire, two selects and the add
     - about 620

The adder rows stand in the same channels as in the base, with the same macro
and pin geometry, so their wire does not change with the lane count. Each
product now feeds one adder in each row, three in all, against six at four
lanes. The product leg is given above under Floorplan.

Clocking
~~~~~~~~

The clocks are the base's. ``clk`` enters the west edge at y = 76.0 um and is
buffered to the centre of the band, about (130.2, 38.8) um, before the tree, a
trunk of about 168 um, 8 um longer than in the base. The tree has about 20% more sinks (11,458
flops and 23 clock gates at synthesis). The tree stage balances the port
registers and the macro clock pins on the midpoint of their early and late
arrivals, the measure that sign-off uses for port skew (``TD_CTS_ARRIVAL`` =
``midpoint``, which ``make l8-TARGET`` passes). The port skew bound and the clock slew bound are
the base's.

Power grid
~~~~~~~~~~

The grid is the base's: rails on M1 and M2, M9 straps of 1.6 um at a pitch of
10.8 um over the whole core, M8 straps over the macros, and via stacks down to
the rails and the macros' M4 supply pins. The wider core gets about 24 straps a
rail, against 22 and 23 in the base. One thing differs: the stacks from the
rails to the M9 straps have two cut columns, against the base's four
(``TD_STACK_COLUMNS`` = 2, which ``make l8-TARGET`` passes). Their pads on M3
to M7 are then 0.15 um wide instead of 0.37 um, and block about 4 of the
vertical M3 tracks on every rail under a strap instead of about 10. The
derivative has 17% more cells for each um2 of die than the base (105,677 in
42,622 um2, against 80,632 in 37,962 um2), and its release run at commit
37541da, with four columns, was left after the router's sixth pass with 22
shorts and spacings on M3, each a signal wire against one of those pads. By an
estimate from the extraction rules' via resistances, a stack's resistance
rises from about 29 to about 46 ohm, of which its single V5 cut, the same in
both, gives 11.8 ohm; at about 8 uA a stack (the base's cell current spread
over its stacks) that adds about 0.14 mV, or 0.02% of the supply at SS.
Sign-off's drop analysis of the release run gives the measured figure. Release 1.2 dropped 1.61% on VSS and
1.04% on VDD at SS, both in the macro row: at a clock buffer in the channel of
component 1 and at a coefficient macro's supply pin. In the band south of the
macros the worst drop was 0.53% and 0.62%. The channels hold the same adder
rows, slices and clock buffers at eight lanes, and each macro is taken at
2.0 mW at either lane count, so the macro row is expected near 1.6% again.
The band takes the extra lanes. At the workload's activity the cells are
expected to draw about 19 to 20 mW against 14.1 mW, because the same tiles pass
in about 1.6 times fewer cycles. Over 12% more core that is 24% to 30% more
current a unit area, about 0.8% in the band. The first full pass measures both.
If a rail exceeds the limit, the M9 pitch is narrowed before any other change.

Spare cells
~~~~~~~~~~~

The spare plan is the base's: the same 16-cell cluster at a pitch of at most
23 um in every standard-cell region, with every row site within 18 um of a
cluster centre. On the derivative's outline the band south of the macro row
takes 12 x 4 clusters, the strips west and east of the row 2 x 4 each, and the
four macro channels 1 x 4 each. That is 80 clusters, 1,280 cells and 156 um2,
1.4% of the cell area at synthesis. The farthest row site is about 14.3 um from
a cluster centre.

Hold buffers
~~~~~~~~~~~~

The derivative keeps the base's bound of 4,600 hold buffers in the final
database (``count_hold_buffers``), half of what release 1.0 needed before
the scan chains were ordered a clock leaf at a time. Its hold buffers come
from the same sources as the base's: scan hops between two leaves, the macros'
write data pins and the crossings between gated trees. The macro pairs are the
same four, and the hops grow with the flops, 1.2 times the base's. The first
full pass needed 2,075 against the base's 2,035 in release 1.2, so the bound
holds the same margin over the derivative as over the base, and a tree or
chain order gone wrong still fails it.

Pin positions
~~~~~~~~~~~~~

The pin order and layers are the base's. On the south edge the ``bs_`` pins
start at x = 3.132 um and the ``px_`` pins end at x = 257.388 um, each group at
a pitch of 0.720 um, with 65.6 um between the groups. The ``px_`` pins thus start
at x = 162.348 um, against 147.660 um in the base. On the west edge the 103
pins are spread from y = 160.5 um down to 3.9 um at a pitch of 1.536 um,
``clk`` at y = 76.044 um. Nothing is on the north or east edges.
