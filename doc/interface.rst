Tile decoder interface
======================

This document gives what you see at the ports of ``tile_decoder``: the pins, the
two streams, the register port and its registers, the interrupt, and what each
reset does. It is complete enough to verify the block from. The bitstream
format, the arithmetic and the pixel format are in the specification (*Tile
decoder specification*), sections *Bitstream* and *Color conversion and pixel
format*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``bs_tdata``
     - in
     - 128
     - ``clk``
     - bitstream data
   * - ``bs_tvalid``
     - in
     - 1
     - ``clk``
     - bitstream beat valid
   * - ``bs_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a layer packet
   * - ``bs_tready``
     - out
     - 1
     - ``clk``
     - decoder takes the beat
   * - ``px_tdata``
     - out
     - 128
     - ``clk``
     - four pixels
   * - ``px_tvalid``
     - out
     - 1
     - ``clk``
     - pixel beat valid
   * - ``px_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a tile
   * - ``px_tuser``
     - out
     - 2
     - ``clk``
     - bit 0 first beat of a tile, bit 1 tile had an error
   * - ``px_tready``
     - in
     - 1
     - ``clk``
     - sink takes the beat
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register transfer request
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 6
     - ``reg_clk``
     - register word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - transfer done, for one cycle
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``csr_ack``
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - tester
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - tester
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - tester
     - scan chain outputs

Every stream, register-port and interrupt signal is registered next to its pin,
inputs and outputs alike, except ``csr_rdata``, which is a registered word gated
by the registered ``csr_ack``. In functional mode ``scan_en`` must be 0 and
``scan_in`` is ignored.

Pins
~~~~

Both streams are on the south edge, in the order given in the specification
(*South-edge pin order*). Everything else is on the west edge.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, each way
   * - ``bs_*``
     - ``clk``
     - 377 ps (40% of the period)
   * - ``px_*``
     - ``clk``
     - 425 ps (45%)
   * - ``csr_*``
     - ``reg_clk``
     - 5 ns
   * - ``irq``
     - ``clk``
     - 470 ps
   * - ``scan_*`` (shift mode)
     - tester clock, 10 ns
     - 5 ns

The budgets count from the mean clock arrival at the block's registers.

Bitstream stream
----------------

``bs_*`` is an AXI4-Stream. A beat is transferred at a rising edge of ``clk`` at
which ``bs_tvalid`` and ``bs_tready`` are both high. The source must hold
``bs_tdata`` and ``bs_tlast`` stable while ``bs_tvalid`` is high and
``bs_tready`` is low, and must not drop ``bs_tvalid`` before the transfer. The
decoder may raise and drop ``bs_tready`` in any cycle.

One packet is one layer, as the specification gives in *Bitstream*. Between
tiles the decoder takes no beat at all while ``CTRL.ENABLE`` is clear or the
tile ahead has not started its color conversion, not even one that would start
no tile. A layer 0 header that comes while a tile is still in progress (a
sequence error) is not held. Its first beat is taken before it can be
recognized, and the new tile then waits in the decoder for the banks.
``bs_tready`` also drops for a few cycles after every beat with ``bs_tlast``,
while the decoder settles what the next beat must be. While a tile is in
progress, its later layers are taken whatever ``CTRL.ENABLE`` holds. At most the
headers of two layers wait in the decoder, so the source can run at most one
layer ahead of the layer being decoded.

With the source always valid and the sink always ready, a three-layer tile takes
at most 11,000 ``clk`` cycles at eight lanes from its first transferred beat to
its last pixel beat, also when tiles follow back to back.

Pixel stream
------------

``px_*`` is an AXI4-Stream with the same transfer rule. Once ``px_tvalid`` is
high it stays high, with ``px_tdata``, ``px_tlast`` and ``px_tuser`` stable,
until the beat is transferred. A tile is 1024 beats in raster order, as the
specification gives in *Color conversion and pixel format*. Tiles are sent in
the order of their first layers. A tile whose layer 0 header was discarded is
not sent at all, and every tile that was started is sent whole, unless a core
reset comes first.

Register port
-------------

The register port is a request and acknowledge handshake on ``reg_clk``.

#. The master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and, for a write,
   ``csr_wdata``, and holds all four stable.
#. The block answers with ``csr_ack`` high for exactly one cycle. For a read,
   ``csr_rdata`` holds the data in that cycle. For a write it is zero.
#. In the cycle after it sees ``csr_ack`` high, the master either drops
   ``csr_req`` or presents the next transfer, with ``csr_req`` still high.

``csr_rdata`` is zero whenever ``csr_ack`` is low. The register domain answers
``ID`` and the addresses 0x0C to 0x3F itself. It raises ``csr_ack`` at the
second rising edge of ``reg_clk`` after the one that samples ``csr_req``, so the
master sees it high at the third. Every other register lives in the core domain
and is reached through a synchronized handshake. While the core is out of reset,
the block raises ``csr_ack`` for a transfer to one of them at the latest at the
twelfth edge after the one that samples ``csr_req``. While the core domain is in
reset, a transfer to a core register waits, and it completes after the core
leaves reset, on the reset values.

Registers
~~~~~~~~~

Addresses are word addresses on ``csr_addr``. Addresses 0x0C to 0x3F hold no
register, so a read of one returns zero and a write is ignored. The reset values
are those of release 1.2. Release 1.1 and the base of release 1.2 reset ``CTRL``
to ``0x00000001``, so that the decoder was enabled after a core reset, and
``STATUS`` then read ``0x00000001``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - ``0x544401LL``
     - LL is ``LANES`` (8 or 4)
   * - 0x01
     - ``CTRL``
     - RW
     - ``0x00000000``
     - bit 0 ``ENABLE``, bit 1 ``IRQ_TILE_EN``, bit 2 ``IRQ_ERROR_EN``; other bits
       read 0
   * - 0x02
     - ``STATUS``
     - RO
     - ``0x00000009``
     - bit 0 ``HUNTING``, bit 1 ``TILE_ACTIVE``, bit 2 ``OUTPUT_ACTIVE``, bit 3
       ``INPUT_HOLD``
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``TILE_DONE``, bit 1 ``ERROR``
   * - 0x04
     - ``TILE_COUNT``
     - RO, write clears
     - 0
     - tiles sent whole, 32 bits, wraps
   * - 0x05
     - ``ERR_SYNC``
     - RO, write clears
     - 0
     - sync errors, 16 bits, saturates at 0xFFFF
   * - 0x06
     - ``ERR_CHECK``
     - RO, write clears
     - 0
     - header check errors, as above
   * - 0x07
     - ``ERR_LENGTH``
     - RO, write clears
     - 0
     - length errors, as above
   * - 0x08
     - ``ERR_SEQUENCE``
     - RO, write clears
     - 0
     - sequence errors, as above
   * - 0x09
     - ``ERR_PACKET``
     - RO, write clears
     - 0
     - packet errors, one for each packet, as above
   * - 0x0A
     - ``ERR_DECODE``
     - RO, write clears
     - 0
     - layers with one or more decode errors, as above
   * - 0x0B
     - ``LAST_TILE``
     - RO
     - 0
     - bits 15:0 tile number of the last tile sent whole, bit 16 its error mark

The status bits mean:

* ``HUNTING``: the input is discarding beats to find a header, after a core
  reset or a sync error.
* ``TILE_ACTIVE``: a tile's layer 0 header has been parsed and the tile's last
  beat has not been sent.
* ``OUTPUT_ACTIVE``: a tile's color conversion is running.
* ``INPUT_HOLD``: the input is between tiles and takes no new tile (enable clear
  or the tile ahead not yet in color conversion), whether or not a beat waits.
  After a tile's last packet, the input is between tiles once it has passed that
  packet's last chunk to the chunk buffer. While the buffer is full, that can be
  long after the packet's last transfer.

``TILE_DONE`` is set, ``TILE_COUNT`` counts and ``LAST_TILE`` is loaded at the
second rising edge of ``clk`` after the one that transfers a tile's last beat.
``ERROR`` is set whenever any error counter counts, also when it is saturated.
``irq`` is high in every cycle after one in which (``TILE_DONE`` and
``IRQ_TILE_EN``) or (``ERROR`` and ``IRQ_ERROR_EN``) holds.

Requests that meet
~~~~~~~~~~~~~~~~~~

A core register takes a transfer at one rising edge of ``clk``, the edge at
which the core performs it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CTRL.ENABLE`` cleared while a tile is in progress
     - the tile runs to its end, with all its layers; the next new tile waits
   * - ``CTRL.ENABLE`` set while the input holds a new tile
     - the first header beat is taken from the next cycle on
   * - ``IRQ_STATUS`` bit written with 1 in the cycle of a new event of that bit
     - the bit stays set; the event is not lost
   * - a counter read in the cycle in which it counts
     - the read returns the value before the count; the count is kept
   * - a counter written (cleared) in the cycle in which it counts
     - the counter becomes 1
   * - errors of different classes in one cycle
     - each counter counts once
   * - decode errors in several lanes or substreams of one layer
     - ``ERR_DECODE`` counts once for the layer
   * - ``IRQ_STATUS`` cleared while its cause and enable stay set
     - ``irq`` falls; it rises again only on a new event

Resets
------

Each domain has its own reset pin, synchronizer and reset state. The
synchronizer catches a low pulse on the pin of any length that meets the reset
flop's pulse-width limit, also one shorter than a clock period.

Edges of a reset
~~~~~~~~~~~~~~~~

Let the pin fall between rising edges E0 and E1 of the domain's clock, not
within the reset flop's recovery window of E1 (else count one edge later).

* Transfers on the domain's ports behave normally up to and including E3. A
  transfer that completes at E1, E2 or E3 is lost with the rest of the domain's
  state.
* At E3 every flop of the domain takes its reset value. From E3 on the domain is
  in reset: ``bs_tready``, ``px_tvalid`` and ``irq`` are low (core), or
  ``csr_ack`` is low (register domain), and no transfer completes.
* No port signal changes between clock edges because of a reset.

Let the pin then rise between edges Ek and Ek+1, again outside the recovery
window. The domain leaves reset at Ek+4, the first edge at which its flops load
normal values. The first transfer can complete at Ek+5.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset abandons every tile in the decoder, empties the chunk buffer and
both header slots, and returns ``CTRL``, ``IRQ_STATUS``, the counters and
``LAST_TILE`` to their reset values. The pixel stream stops in the middle of a
tile if one is being sent, and the next tile sent starts with ``px_tuser[0]``.
After the reset ``CTRL.ENABLE`` is clear, so the input takes no beat and
``STATUS.INPUT_HOLD`` is set. Software must write ``CTRL``
after every core reset. From the edge after that write is performed, the input
hunts (specification, *Hunting*), so the source can go on from anywhere: a
header that waits is taken, and the rest of a packet that was cut is
discarded.

The register domain goes on, and answers ``ID`` and the addresses 0x0C to 0x3F
without waiting. A transfer to a core register that is in progress or starts
during the core reset completes after the core leaves reset. It may then be
performed twice, once before and once after the reset, because the core forgets
that it was done. Every write of the register map gives the same result when
repeated.

No core register is answered from E3 until the core has left reset and
performed the transfer again, so a write takes effect and a read returns the
reset values. A ``csr_ack`` given before E3 can still lose its write with the
rest of the core's state.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

A register reset ends any transfer in progress without ``csr_ack``. A write to a
core register that was in progress may or may not take effect, so repeat it
after the reset. If ``csr_req`` is still high when the domain leaves reset, the
block takes it as a new transfer from that edge and answers it once. The core
and both streams go on, and ``irq`` is unchanged.
