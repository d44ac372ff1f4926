Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it by reading and arithmetic. A second reading of
the plan and the requirements gave two more cases (rows 6 and 7), which changed
the reset scheme and the header. Row 8 came from the trial placement and
changed the accumulator, and was reviewed the same way before the change. Rows 9
to 13 come from a review of the macro clock gates of release 1.1, made before
their RTL was written, by the same method with the kit's Liberty tables and
timing queries on release 1.0's final database. Rows 14 and 15 come from the
same kind of review of the header slot gate, before it was committed. Rows 16
to 26 come from a review of the plan of release 1.2 (the spare cells and the
metal-only ECO that changes the reset value of ``CTRL``), made before the base
was rebuilt, on the requirements, the specification and the plan alone, with
the sign-off command's help and the kit's LEF. Rows 27 to 34 come from a
review of the eight-lane derivative's plan, made before its layout work, on the
requirements, the specification and the plan, with the flow scripts, the RTL
at eight lanes and the derivative's first synthesis. Rows 35 to 40 come from a
review of the derivative's first full pass, its records and the README. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Test names are runs of the
testbench (``+test=NAME``), and run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In a sustained run the input took tile N+1's first header as soon as tile
       N's last pass ended, so tile N+1 waited 4402 cycles for the banks and took
       11,876 cycles from first byte to last pixel (18,020 at four lanes). A
       figure counted from the later of the first beat and the previous tile's
       last pixel hid it.
     - serious
     - ``bs_tready`` is held low on a new tile's first header beat until the
       tile ahead has started its color conversion. The figure ``tile_cycles``
       counts from a tile's first accepted beat to its last pixel beat, the
       largest over the run.
     - ``workload`` (prints ``FIGURE tile_cycles``), ``mixed``
   * - 2
     - With two-flop synchronous reset synchronizers, beats were taken at three
       edges after ``rst_n`` fell and lost, a pulse shorter than a cycle was
       missed, and a lifting slice behind a closed clock gate kept random
       counters through reset.
     - serious
     - A flop with asynchronous clear catches the pin, so every pulse is kept.
       Every clock gate is forced open while its domain is in reset. The
       transfers at the edges before the reset takes effect are defined (row 7
       replaces the asynchronous clear of the port flops).
     - ``core_reset`` and ``reg_reset`` (reset between edges in mid-traffic, a
       pulse shorter than a cycle, an access in the first cycle after the
       reset); gate-level runs from random starts
   * - 3
     - A lane decode loop that only just met 5% of the period before placement
       lost 17 to 27 ps more to the sign-off derate, the scan flop's setup and
       placement wire, and a recurrence cannot be pipelined after RTL freeze.
     - serious
     - The loop is closed in the RTL to at least 100 ps of slack at synthesis,
       with the sign-off uncertainty, the 5% derate and scan-flop setup.
     - the lane loop timing record in ``runs/`` and the trial placement's
       report of the same path
   * - 4
     - With clock-gate test enables tied to ``scan_en`` and ``scan_en`` held at 1,
       the timer passes no edge through the gates, so shift paths behind them
       got no hold repair in the flow and were first timed at sign-off.
     - moderate
     - The flow uses one SDC that leaves ``scan_en`` free. The sign-off modes
       hold it by case analysis, and in ``shift`` both clocks come from one
       tester clock with the same waveform.
     - sign-off timing in ``shift`` at SS and FF after routing; the flow's hold
       repair report
   * - 5
     - From an adder row under the middle pair, the highest write pins of the
       outer pairs are about 133 um away, not 100, and the round trip about
       230 um (about 150 ps of repeated wire at SS).
     - minor
     - The plan states the true distances and places the adder row's bit slices
       in the middle pair's channel, level with their pins.
     - the trial placement's worst accumulator path, from a macro's read output
       to a write data pin
   * - 6
     - After a core reset in the middle of a packet, nothing marked a packet
       start. Six zero beats left in the packet could be read as a header of
       tile 0, layer 0 with no chunks, and the layers after it would build a
       wrong tile without an error mark.
     - serious
     - The first header beat carries a 64-bit sync word and the header a 16-bit
       check. After a core reset, and after a sync error, the decoder hunts for
       the sync word or ``bs_tlast`` before it takes a header. No port was added,
       because the switch's ports are frozen.
     - ``core_reset`` with the reset case whose last six chunk beats are zero,
       and a reset between packets
   * - 7
     - Port flops cleared asynchronously by the reset (the fix of row 2) pulled
       ``px_tvalid``, ``bs_tready`` and ``csr_ack`` low at any time, up to a few
       picoseconds before the neighbour's clock edge, which it was promised 425
       ps ahead. No timing check covers a path from a reset pin.
     - serious
     - The reset synchronizer catches the pin asynchronously and then asserts
       and releases the domain reset on clock edges. Every flop, the port flops
       included, resets synchronously at the third edge after the pin falls, so
       no port signal changes between edges. Transfers up to that edge are
       ordinary transfers that the reset then discards, and the interface states
       the edges.
     - ``core_reset`` and ``reg_reset`` (no port output changes between edges; no
       transfer after the third edge)
   * - 8
     - The trial placement met timing everywhere but in the accumulator's fixed
       cycle. From an outer pair's read output (239.8 ps) through the bank
       select, the add and the write-data select of the one shared adder row
       and back to the same pair's write pins, the data arrived at 981 ps
       against 865 ps required (-116 ps), of which 284 ps were wire and
       drivers across the macro row. The cycle cannot be pipelined.
     - serious
     - Each bank pair gets its own adder row beside it. The products and the
       controls are registered and reach all three rows in the cycle before,
       so the fixed cycle holds only the pair's own two-way bank select, the
       adds and the write-data select, over a few micrometres of wire.
     - the placement run's worst path into a macro's write data pins
       (``runs/``); every bench run
   * - 9
     - The macro clock pin is 25 fF. An ``ICGx1`` that drives it with the
       channel wire gives a rising edge 152 ps after its clock with a 314 ps
       transition at SS (202 ps at TT, 144 ps at FF), against sign-off's 60 ps
       clock-pin slew and the macro's default maximum transition of 227 ps.
       ``ICGx5`` still gives 70 ps at SS.
     - serious
     - The gate drives a ``BUFx16f`` at the clock pin, with the gate beside
       it, which gives about 70 ps through both at SS and a transition of about
       30 ps. The wrapper keeps ``ICGx1``, and the clock tree stage adds the
       buffer, since the tree builder never sees this net.
     - sign-off's clock and electrical checks at every corner; the clock tree
       stage's log of each macro pin's arrival and slew
   * - 10
     - The gate and the pin buffer add about 70 ps at SS below the point where
       each macro's clock leaves the register tree, which costs about 7 ps of
       common path on every path into a macro at the 5% derate. The banks'
       write data pins had 19.3 ps of setup slack at SS. The write data of a
       pair also reaches the twin bank, so a read output is timed into the
       twin's write data. Balanced one macro at a time to within 15 ps of the
       register mean, twins could differ by 30 ps and fail that path by up to
       6 ps.
     - moderate
     - Both gates of a pair hang on one trunk net, and the pair is balanced as
       one, so the twins keep a common clock path. The remaining 7 ps comes
       out of the fixed cycle's margin.
     - sign-off setup in ``func`` at SS; the clock tree stage's setup report
   * - 11
     - The clock tree stage traced each macro pin back to ``clk`` through
       buffers and inverters only, so with the gate in between it would stop.
       Once past that, the first feed window of 60 to 110 ps before the
       register mean leaves every macro pin late, because the branch below the
       feed grows from 40 to 72 ps to about 110 to 140 ps.
     - minor
     - The stage finds the gate from the macro pin, takes the gate's clock pin
       off the tree, and feeds it from a trunk net 110 to 170 ps before the
       mean. It prints every macro pin's arrival and slew while balancing.
     - the clock tree stage's log; ``check_clock_tree`` at SS and FF
   * - 12
     - The specification (*Resets*) and row 2 force every clock gate open while
       its domain is in reset, and the macro gates are not. Worked through a
       reset in mid-pass, nothing fails. From the third edge every macro
       enable comes from a flop reset to 0, so the macros get no edge until
       the first access after the reset. A cut pass's half-updated words are
       never read, since a tile's first layer writes without reading, and the
       chunk buffer restarts empty.
     - minor
     - The specification names the macro gates as the exception, since they
       gate no flop and an edge with ``ce`` low changes nothing in a macro.
     - ``core_reset`` (reset in mid-pass, an access in the first cycle after
       the reset)
   * - 13
     - The kit's SRAM model gives X on ``rd_out`` after an edge with ``ce_in``
       low. With the gate an idle macro gets no edge and keeps its last word,
       so a fault that returns a chunk one cycle late would still deliver the
       right chunk whenever the chunk RAM stays idle, where today the bench
       sees X.
     - minor
     - None in the RTL. The specification states that read data is valid only
       in the cycle after the read edge, and the mutant run is read for
       survivors on the read return after the change.
     - sign-off's mutant run; ``workload`` and ``extremes``
   * - 14
     - The header slots of the bitstream input are gated by a clock gate of
       their own, open on header beats, the push and reset. A slot is written
       whole before ``slot_full`` is set and is read only while the head is
       valid, so the reset of the slot data and the gate's reset term cannot be
       seen at the ports. A mutant that drops ``rst`` from the enable, or holds
       the enable at 1, passes every run.
     - minor
     - None. The reset term stays, for the rule that every gate of flops is
       open in reset. A survivor there is listed with this reason.
     - sign-off's mutant run
   * - 15
     - The specification said the header slot gate opens only on header beats
       and the push, while it is also open in reset and in shift.
     - minor
     - The section *Clock gates* names the reset as well.
     - ``core_reset``

   * - 16
     - The ECO's ``[frozen]`` table listed M1 to M7 and V1 to V6 under
       ``layers``, which names the layers that must stay unchanged. Every new
       wire of the ECO would have failed the check.
     - major
     - ``layers`` names the grid layers M8, M9, V7 and V8. The signal metals are
       free, and ``base_layers`` holds the cells and fill.
     - ECO sign-off, ``frozen``
   * - 17
     - The spare gates and tie nets are marked do-not-touch, and the database
       refuses to connect or disconnect their pins (ODB-0369, ODB-0370,
       ODB-0372), so the ECO would stop at its first edit.
     - major
     - The ECO clears the mark on the spare it takes and on its tie net, makes
       the edit, and sets the mark again.
     - ECO stage log (``make eco-layout``)
   * - 18
     - The bound of 4 rerouted nets has no margin, and the detailed router can
       move other nets than the four it is given.
     - major
     - On a trial database the router, given the base's guides, routed the
       whole block again. The ECO now holds every other net as special wiring
       while the router runs and gives each its own wire back afterwards, so
       the rest of the wiring stands (3 nets rerouted on the trial). The bound
       was first set at 4, the nets of the edit. The first release routing then
       failed sign-off on a corner spacing between a new wire and the ENABLE
       flop's clock leaf, which was held as special wiring. Before the second
       routing, the four nets on that flop's other pins were left to the
       router, and the bound was raised to 8 to allow them. That routing
       rerouted 4 nets.
     - ECO sign-off, ``frozen`` figure ``nets_rerouted``
   * - 19
     - The interface said that after a core reset a waiting header is taken at
       once. With ``CTRL.ENABLE`` clear after reset, that contradicts the rule
       that no new tile is taken while it is clear.
     - major
     - The input holds ``bs_tready`` low between tiles while ``ENABLE`` is
       clear, hunting included, so nothing is taken. The interface now says so,
       and gives ``STATUS`` as ``0x00000009`` after reset (``HUNTING`` and
       ``INPUT_HOLD``).
     - ``ctrl_reset``: three core resets, 2000 cycles with ``bs_tready`` low
       each, then the tile decoded exactly
   * - 20
     - A fault that only restores the old reset value is caught by a plain read
       of ``CTRL``, so it proves nothing about the hold-off after reset.
     - minor
     - A second fault lets the input ignore ``ENABLE`` while it hunts, and
       ``ctrl_reset`` must fail on it too.
     - ECO sign-off, ``faults``
   * - 21
     - Routed wire runs in x and y, so a cluster centre can be 22 um from a row
       site, and the path runs from the gate to the spare and on to the flop,
       up to about 48 um, not 20.
     - minor
     - The plan gives those figures, and the ECO takes the spare with the
       least sum of distances from the gate and the flop.
     - ECO stage log, ECO sign-off ``slack``
   * - 22
     - Destroying the reset net's wire reroutes it whole, so every sink of that
       net sees new wire, not only the ENABLE flop.
     - minor
     - None in the plan. Sign-off times every path of the ECO's database on its
       own extraction.
     - ECO sign-off, ``slack``
   * - 23
     - The plan's 1.2% share was taken against 9,500 um2 of logic cells, which
       no other figure of the specification gives.
     - minor
     - The share is given against the cells at the spare stage (after the
       synthesis buffers are removed) and against release 1.1's routed
       10,496 um2 (1.1%).
     - spare stage log
   * - 24
     - The specification says scan is full, with only the reset synchronizers
       outside the chains. A spare flop stitched into a chain with its clock
       tied would stop that chain.
     - major
     - The stitcher takes only flops whose clock reaches a clock port, and the
       spares' clocks are tied. The chain checks leave the ``spare_`` prefix
       out and count the spares apart, and the specification lists the spare
       flops outside the chains.
     - ``check_scan_chains``, ``check_floorplan`` (``scan_chains``),
       ``check_spare_cells``
   * - 25
     - A fix that takes a spare flop as a pipeline stage adds a clock sink,
       which ``keep clock_tree`` fails, and needs a chain change, a reset gate
       and an inverter, since the flop has only QN.
     - minor
     - The specification lists what such an ECO needs.
     - none; no such ECO is planned
   * - 26
     - A ``CTRL`` write acknowledged just before a core reset is lost, and the
       decoder then silently takes no tile.
     - minor
     - The integration notes say that software writes ``CTRL`` after every core
       reset.
     - ``core_reset``, ``ctrl_reset``
   * - 27
     - The eight-lane plan put the product wire in a cycle before the fixed
       cycle, but the adder rows take the dequantizers' product registers
       directly. A product left in the west lanes is about 274 um from the row
       under component 2, about 230 ps after the edge, within 30 ps of the
       macro's read word.
     - major
     - The product leg is budgeted in the fixed cycle (about 320 um of wire at
       most), and the placement stage reports it on its own. The products are
       registered again beside each row only if that report shows them setting
       the cycle. The derivative's placement gave the product leg 61.2 ps of
       slack and the read leg 14.5 ps, so no register was added.
     - ``5_place_products.rpt`` of the derivative's placement, sign-off
       ``slack``
   * - 28
     - The eight-lane drop estimate of 1.9% scaled the base's figure by cell
       area alone, leaving out the workload's 1.6 times higher activity a cycle,
       which gives 1.90% to 2.09%.
     - major
     - The base's worst drops lie in the macro row (1.61% VSS at a channel
       clock buffer), whose contents do not change with the lane count, and
       the band dropped 0.53%. The plan now scales the band's figure with
       activity, to about 0.8%, and narrows the M9 pitch if a rail fails. The
       first full pass dropped 1.51% on VSS, in the macro row.
     - sign-off ``ir`` on the derivative's first full pass
   * - 29
     - The plan gave 119 west pins at 1.296 um with ``clk`` at 88.4 um. The
       floorplan places 103 at 1.488 um, ``clk`` at 77.868 um.
     - minor
     - Figures corrected. On the final outline (below) the pitch is 1.536 um,
       ``clk`` at 76.044 um, and the trunk about 168 um.
     - floorplan log, ``check_floorplan`` ``west_pins``
   * - 30
     - The clock tree stage balances on late arrivals, while the plan said the
       midpoint that sign-off uses.
     - minor
     - The derivative's tree stage balanced on the midpoint of early and
       late arrivals from its first pass. The base kept late arrivals, since
       on its placement the midpoint left port registers 57.4 ps from the
       mean once the macro feeds loaded the register tree. Release 1.3
       balances the port registers' branches and leaves after the macro
       feeds, and on the base's placement the midpoint then left them within
       -9.9 to +11.6 ps of the mean. Routed, that tree missed setup by
       14.5 ps and, after the timing ECO, hold by 0.2 ps on one scan hop,
       while a late tree with the same balancing gave +17.7 ps of setup, so
       the base keeps the late arrival and the derivative the midpoint.
     - sign-off ``clocks``, ``check_clock_tree``
   * - 31
     - The lanes, dequantizers and bitstream input need about 9,700 um2 at the
       placement density, the whole band west of x = 130 um, which lifting
       slice 0 shares. The plan's lane region and 100 um chunk distance were
       too small.
     - minor
     - The region is restated to about x = 155 um and the chunk distance to
       about 170 um (110 ps, about 450 ps to spare).
     - derivative's placement picture and setup report
   * - 32
     - At eight lanes a layer at 64 chunks a substream needs a chunk read and a
       write every cycle, all that the two single-port chunk RAMs give, so it
       cannot pass in 1,536 cycles. A tile of three such layers is estimated at
       10,000 to 10,800 cycles, and no bench case measures it.
     - minor
     - The specification states the bound and the estimate. An earlier
       reading of this row took the locked bench to rule out a dense case, but
       the lock compares only the files that it holds. The derivative's own
       bench patch, applied after the ECO's in its copy, adds the run
       ``dense``, whose case is generated from the reference model. It
       measured 9,871 cycles a tile at eight lanes, 2,127 a dense layer, and
       13,230 at four lanes.
     - ``dense`` (derivative's patched bench), goal ``bench_dense_tile_cycles``
   * - 33
     - The band is 8.4 um taller than the base's, not 6.3. The rows at each end
       of the macro row are 27.6 um once the halo is cut, not 28.5. Each
       product feeds three adders, not six.
     - minor
     - Figures corrected, on the final outline a band 9.2 um taller and 28.3 um
       of rows at each end.
     - spare stage region log
   * - 34
     - The derivative had no sign-off configuration of its own, and the
       flow's lane count defaulted to four in the checks, so the spare check
       would expect 57 clusters.
     - minor
     - ``signoff/tile_decoder_l8.toml`` includes the derivative's limits, and
       the derivative's targets pass ``TD_LANES`` = 8 to the flow and the
       checks.
     - ``make bench-l8``, ``make signoff-l8``
   * - 35
     - Row 32 rested on a wrong reading of the lock, which compares only the
       files that it holds, and the worst-case tile time of the derivative
       (estimated at 10,000 to 10,800 cycles against 11,000) was unmeasured.
     - major
     - The derivative's bench patch adds the run ``dense``, and the lock holds
       its goal. It measured 9,871 cycles (row 32).
     - ``dense``, goal ``bench_dense_tile_cycles``
   * - 36
     - Port skew at FF was 42.9 ps against 47.2 ps, and the tree stage bounded
       no port register: it moved each tree as a whole, so the color
       converter's port registers kept a spread of -37.2 to +24.1 ps.
     - minor
     - After the macro feeds, the tree stage moves late branches and leaves
       of port registers to earlier nets of their tree and delays early
       leaves (*Clocking*).
     - sign-off ``clocks``, the tree stage's log
   * - 37
     - Setup of +2.0 ps and shift hold of +2.2 ps at sign-off came from an
       intermediate tree stage, and no clean build had reproduced them. Both
       sat where the flow left them: setup at the global-route repair's 5 ps
       margin less what hold repair took back, hold at the timing ECO's 1 ps
       target after extraction took about 10 ps of the estimate.
     - minor
     - The timing ECO, which times as sign-off does, now targets 5 ps of setup
       and 6 ps of hold, the margins that the block keeps for the chip.
     - sign-off ``slack`` on the release runs
   * - 38
     - The tree stage chose its arrival measure by comparing the lane count
       with 8.
     - minor
     - The measure is the flow setting ``TD_CTS_ARRIVAL``, which each
       configuration's make settings pass and the stage stamps hold.
     - the tree stage's log line
   * - 39
     - The base and its ECO were not signed off at the present scripts (leaf
       split, views with OCV, the new view fault), and the rebuilt views were
       never judged by sign-off.
     - major
     - Release 1.3 runs ``make signoff`` on a clean checkout of the release
       commit.
     - ``make signoff``
   * - 40
     - The README's command table had three separator cells under a
       two-column header.
     - minor
     - Fixed.
     - none

What held up
------------

The review found no fault in the bank alternation of the accumulator and the
lifting passes, the chunk buffer's freedom from deadlock at four and eight lanes,
the cycle counts (4608 and 9216 cycles of passes, 1792 word cycles of transform a
component), the 18-bit lifting sums, the outline and the width of the macro row,
the pin counts of the south and west edges, the routing tracks in the channels,
the port budgets against the mean clock arrival, the SLVT estimate, or an M8 and
M9 grid against the 2% drop.

In the review of the macro clock gates, a macro still sees its rising edge at
exactly the edge at which it is accessed, since the gate's latch takes ``ce``
in the low phase before it, and the consumers already take ``rd_out`` only in
the cycle after a read. The enable had at least 330 ps of setup against the
gate's earlier clock. In the fixed cycle a word is read and written back by one
macro on one clock pin, so the gate adds no skew there. At FF the macro pins
arrive about 10 ps earlier against the registers, inside the 47 ps bound. Scan
shift forces every gate open as before. In the review of the header slot gate,
the enable is high in exactly the cycles in which a slot field could change,
no input port lies on its path, and a release never names the slot being
written.

In the review of the eight-lane derivative, the outline's arithmetic (a
257.040 x 160.650 um core at 54.03% from the synthesis report's areas, die
aspect 1.592), the macro row and channel coordinates, the
south pin positions, the 80 spare clusters and their 14.2 um reach, the fixed
cycle from macro to macro, the paths from the banks to the color converter and
of the lanes' fetch handshake, the tile time of about 8,540 cycles, the strap
count and the lane-count parameters of the RTL held up.
The derivative's first floorplan then measured its cells at 11,302.1 um2 from
their LEF sizes, 2% above the synthesis report, which filled that core to 54.6%.
The outline was derived again from the floorplan's own measure, as the base's
was, to a 258.336 x 161.460 um core at 54.03%, and the plan's figures follow it.
