Release build
=============

``make signoff`` ran nine times on a fresh clone, with the flow's 8 threads.
The eighth and ninth, on commits 99d087d and 0bc651b, are recorded in *Power
and area recovery* (sections *Eighth release build* and *Ninth release
build*). The eighth gave SIGNOFF FAIL on the ``clocks`` check alone (port
skew at SS and clock-pin slew at TT). The ninth closed both, and after the
pending list was emptied its sign-off run on the same build folder gave
SIGNOFF PASS: it is release 1.1. The rest of this record covers the first
seven.
The first three began in an empty build folder, the fourth took the
stages up to global placement from the third by their content stamps
(*Fourth build*), and the fifth took every stage through detailed routing
from the fourth (*Fifth build*). The fifth is the first to give SIGNOFF
PASS. The sixth and seventh began in an empty build folder again and both
gave SIGNOFF PASS: the sixth on the fifth build's flow, with every figure
equal to the fifth's, and the seventh, release 1.0, with the ECO's larger
hold target (*Seventh build*). The first two builds were stopped in detailed
routing. The third, on commit d2e253b, is the first to reach GDS and a full
sign-off report in both modes (*Third build*). Its ECO stopped on a script
fault, and the ECO and sign-off were then run again on its database
(*ECO and sign-off on the third build*).

The first build ran on commit 6e49954 and was advanced during routing to
commit 05bb83a, whose changes touch only the finish and ECO stages and the
sign-off configuration (*Sign-off checks on an unrouted copy*), so the stages
that ran are those of 05bb83a. It was stopped after six routing passes,
because the router was no longer converging.

Stages
------

The figures are each stage's own lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - global placement
     - -45.5
     - -12.8
     - 75,491
   * - placement (after repair and legalization)
     - +10.8
     - +9.9
     - 76,171
   * - clock tree, before repair
     - -85.3
     - -53.7
     - 76,925
   * - clock tree, after repair
     - +5.1
     - +12.0
     - 84,417
   * - global route, before repair
     - -78.4
     - -12.6
     - 84,417
   * - global route, after repair
     - +4.1
     - +11.9
     - 85,089

The SLVT share was 6.2% after the repair at global route. Global routing had
no overflow and 752,149 um of wire. The figures up to the clock tree equal
those of the side run *Rows in every coefficient channel* (second part) to
the tenth of a picosecond, although that run had 4 threads.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time (min)
   * - 0
     - 49,437
     - 32
   * - 1
     - 18,243
     - 41
   * - 2
     - 17,963
     - 31
   * - 3
     - 6,537
     - 32
   * - 4
     - 4,422
     - 25
   * - 5
     - 3,731
     - 20

The router held 28 to 31 GB. After the fifth pass nearly every marker was an
M3 short::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    Metal Spacing        7      0      0    355      0      0
    Short                0      2      1   3338      0      0

The grid's via stacks explain it. Each stack from the M2 rails to an M9
strap had fourteen cut columns across the 1.6 um strap, and so left a pad
about 1.5 um wide on every layer from M3 to M8. M3 runs north to south on a
36 nm pitch, so under each strap the pads on every rail of that net cut about
forty M3 tracks every 0.54 um. With a strap of each net every 10.8 um, over a
quarter of the M3 tracks were broken, while the global router counted M3 at
44% of its capacity. The same pads broke the deck's M7 width rule
(*Sign-off checks on an unrouted copy*).

The stacks now have four columns (0.37 um pads), and the global router keeps
45% of M2 and 35% of M3 in reserve (*Layer reserve at global route*). Both
changes are in commit abf1ec3, whose build was started next.

Second build
------------

``make signoff`` then ran on a fresh clone of commit abf1ec3. Up to the
clock tree every figure equals the first build's, since the grid does not
enter placement timing. With the same reserves on the old grid (*Layer
reserve at global route*) the global router gave M3 a capacity of 587,464;
with the narrower pads it gives 739,968, and the router left M3 about as full
as before:

.. list-table::
   :header-rows: 1

   * - Global route
     - First build (05bb83a)
     - Second build (abf1ec3)
   * - M3 capacity / demand
     - 769,252 / 335,972
     - 739,968 / 320,406
   * - M7 demand
     - 10,497
     - 6,530
   * - wire length
     - 752,149 um
     - 726,337 um
   * - setup at SS / hold at FF before repair
     - -78.4 ps / -12.6 ps
     - -66.7 ps / -0.9 ps
   * - setup at SS / hold at FF after repair
     - +4.1 ps / +11.9 ps
     - +5.3 ps / +12.0 ps
   * - cells, SLVT share
     - 85,089, 6.2%
     - 84,949, 6.1%
   * - stage time to the end of the repair
     - 1,233 s
     - 908 s

The detailed router's first pass then ended with a third of the markers,
and a tenth of the M3 shorts, in two thirds of the time:

.. list-table::
   :header-rows: 1

   * - Detailed route, pass 0
     - First build (05bb83a)
     - Second build (abf1ec3)
   * - markers
     - 49,437
     - 17,646
   * - M3 shorts
     - 16,105
     - 1,568
   * - time / peak memory
     - 32 min / 29.3 GB
     - 22 min / 27.4 GB

The first pass of the first build shared the machine with a CI run for part
of its time, so the times compare only roughly. The second build was still
routing, in its second pass, when the work stopped, and it ended with the
stop.

Third build
-----------

``make signoff`` ran on a fresh clone of commit d2e253b, whose flow equals
that of abf1ec3. Every figure up to the first routing pass equals the second
build's. It ran from 02:58 to 06:27 on the build machine's clock, and then
ran the project's checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis to placement
     - 19
     - setup +10.8 ps at SS, hold +9.9 ps at FF
   * - clock tree
     - 9
     - +5.1 ps, +12.0 ps, 84,417 cells
   * - global route and repair
     - 17
     - no overflow, +5.3 ps, +12.0 ps, 84,949 cells, 6.1% SLVT
   * - detailed route
     - 100
     - 0 markers after 34 passes, 585,497 um of wire, 824,013 vias
   * - finish
     - 6
     - fill, DEF, netlist, GDS, the flow's drop analysis
   * - ECO
     - 5
     - stopped (signal 11), see below
   * - sign-off (``-j 8``)
     - 40
     - 25 checks pass; ``slack``, ``electrical`` and ``record`` fail, and
       ``goals`` is open

The detailed router converged where the first build's had not. The figures
are each pass's own count (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time (min)
   * - 0
     - 17,646
     - 24
   * - 1
     - 2,467
     - 31
   * - 2
     - 1,920
     - 19
   * - 3
     - 80
     - 9
   * - 4 to 6
     - 22, 20, 20
     - 1
   * - 7 (stubborn tiles)
     - 2
     - 9
   * - 8 to 32
     - 2, then 1 from pass 17
     - 8
   * - 33
     - 0
     - 0

The peak was 40.9 GB, in the stubborn-tile passes, against 29.4 GB in the
first passes. Nothing else ran beside them.

The router's reports at passes 10, 20 and 30 (``7_route_drc.rpt-10`` and so
on) show where the last markers were. Both are M3 metal spacing between a
signal wire and a VSS via stack, at (229.79, 96.09) and (143.32, 101.49) um,
and from pass 17 only the first is left (``net2306`` against VSS). A script
that lists the supply shapes within 0.6 um of it shows the stack under the
M9 strap at x = 229.08 to 230.68 um: its M3 landing pads (``VIA23`` and
``VIA34``, 0.37 by 0.03 um, four cuts) lie on every rail, and the signal wire
ends 14 nm below the pad on the rail at y = 96.12 um. The cause is the same
pads that crowd M3 (*Detailed routing* above), now on one line end. Fewer
columns in the M2 to M9 stacks would narrow each pad, but they feed the
grid's drop and change every stage from the power grid on, so this was not
changed in the fourth build.

The finish stage's own drop analysis read 6.4% on VDD and 7.3% on VSS. It
uses OpenSTA's default activity, which gives single XOR cells of the adder
rows up to 76 uW, and its worst node sits among them. Sign-off's analysis,
with the workload's activity, reads 1.57% (below).

The ECO read its own extraction and found setup +11.9 ps at SS and hold
-1.7 ps at FF, then stopped with signal 11 in ``get_property``: the script
read the setup path's slack after the hold search had freed that path. The
views were therefore not written, and ``signoff`` judged the finish stage's
database. Its result::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 73 pins over; worst place9059/A 0.3664 ns (at most 0.32)
          fail slew/func/FF: 77 pins over; worst _109810_/B 0.3595 ns (at most 0.32)
    FAIL  slack        38 of 42 items passed
          fail hold/func/FF: -0.001741 ns (at least 0), ... 3 of 20169 endpoints miss
          fail hold/shift/SS: -0.20397 ns (at least 0), u_register_port.request$_SDFFE_PP0P_/QN
               to u_core_registers.u_request_sync.meta$_SDFF_PP0_/D; 144 of 20171 endpoints miss
    PASS  lvs, routing, drc, ir, power, gatesim, rtl, equiv, clocks, sdc, ...
    OPEN  goals        bench_tile_cycles: 13239 (at most 11000)
    ERROR record       runs/signoff.csv has no row for tile_decoder
    SIGNOFF FAIL tile_decoder (not signed off): 25 passed; failed: slack, electrical, record; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Third build, finish stage database
   * - setup at SS, func
     - +11.9 ps
   * - hold at FF, func
     - -1.7 ps (3 endpoints)
   * - hold in shift at SS, TT, FF
     - -204, -163, -144 ps (144 to 173 endpoints)
   * - slew over 320 ps at SS, TT, FF
     - 73, 58, 77 pins
   * - clock latency, skew, clock-pin slew
     - 303 ps, 72.9 ps, 36.8 ps
   * - static drop (limit 2%)
     - 1.57% (9.9 mV)
   * - power, workload
     - 54.0 mW in all, 40.0 mW of it in the eight macros
   * - DRC
     - no marker outside the stock classes (80 of 400 windows)
   * - router markers, LVS
     - 0, pass

The slew misses lie on a few high-fanout nets, such as a ``BUFx10`` driving
74 pins of the lane slot decode, which the repair at global route left just
under the limit on its estimates. The func hold misses are 1.7 ps at three
SRAM write data pins. Both are left to the ECO.

Every shift hold miss ends on the D pin of a scan flop in the core clock's
domain and starts at the register port's request flops (the functional
crossing). In shift both clocks come from the tester clock, so the crossing
was timed as one clock, with the register clock's 60 ps insertion against the
core clock's 303 ps. While ``scan_en`` is high every scan flop takes its scan
input, so these D pins capture nothing. ``constraints/shift.sdc`` now gives
the functional crossings in shift the crossing bound and no hold check, to
the D pins of scan flops only, so the chains' own crossings through the
lockup latches stay timed. An OpenSTA session with sign-off's SS parasitics
and libraries then read the worst shift hold as +9.4 ps, on a scan input, and
``check_setup`` was clean.

The project's checks then ran on the finish stage's database
(*Project checks*): scan trace, scan shift, four-state reset, SLVT share,
clock tree and south pins passed. The floorplan check stopped on a script
fault in its last item and counted as failed.

ECO and sign-off on the third build
-----------------------------------

The ECO was then run again on a copy of the third build's folder, where
the content stamps leave every stage before it as built. Each attempt read
its own extraction (setup +11.9 ps at SS, hold -1.7 ps at FF, 82 slew, load
and fanout misses), and the repair inserted 6 buffers on 5 nets for slew and
18 hold buffers.

.. list-table::
   :header-rows: 1

   * - Commit
     - Nets rerouted
     - Result
   * - a668fe5 (slack read fixed)
     - 47 touched, 23 wires cleared
     - stopped after 18 min of routing: DRT-1231, no access point on
       ``g_lane[3].u_lane.chunk_slot[66]$_DFFE_PP_/SE``, a net the repair
       did not touch. The retry never ran, since the Tcl error carries only
       the message code.
   * - 6d108c3 (nets of the 642 cells within a micron of the 24 new cells
       cleared too, pin names read back from the log)
     - 1,135 touched, 1,111 wires cleared
     - stopped on the same pin. The log had not been written out when the
       retry read it, so no pin was found.
   * - 7d0a913 (a free site on each side of every new cell)
     - 1,133 touched, 1,109 wires cleared
     - stopped on the same pin after 21 min of routing, and was ended there
   * - 137f43a (the ``scan_en`` tree kept out of the repair)
     - 1,133 touched, 1,109 wires cleared
     - ended before routing reached the pin: the same nets were touched as
       without it, so the repair had never changed the tree, and the change
       was taken out again (2dbeba6)
   * - 2dbeba6 (the router's messages kept by ``tee -file``, so the retry
       finds the pin and clears its instance's wires)
     - 1,133 touched, 1,109 wires cleared
     - stopped on the same pin after 30 min of routing (CI shared the
       machine); the retry then found the pin in tee's file, cleared the
       flop's wires and started routing again, which was still running
       when the work stopped, and ended unfinished

The pin loses its access point whether or not its neighbours' wires are
cleared and whether or not a new cell abuts it, so neither change reaches
the cause. In the final database the pin is on ``net2386``, a ``scan_en``
branch of 34 flops driven by ``load_slew2387`` (``BUFx24``), which the
repair at global route inserted. The flop is flipped (``MX``) and abuts
another ``SDFHx1`` on its west side. The fourth attempt touched the same
nets with the whole ``scan_en`` tree kept out of the repair, so the repair
itself does not change that branch. Whether the branch was among the nets
rerouted in any attempt was not read out. The stop matches the case that the
sign-off notes describe for ASAP7, a pin without an access point on a net
that was not touched, for which clearing that net's wires and routing again
is the remedy, and that is what the retry does.

The retry of 6d108c3 could not work: when the error was printed, the
stage's log held 288 lines and not the error, which is written out only when
the session ends. The retry now runs ``detailed_route`` under ``tee -file``,
whose file holds the error as soon as it is raised. On the routed database
it found the pin and started the second routing, whose outcome is not known.

The ECO stage therefore has not completed, and the views and a sign-off run
after an ECO have not been made.

The shift constraint change was checked with ``signoff run --only
slack,constrained,exceptions,sdc`` on the third build's database (commit
6506a86)::

    OPEN  slack        40 of 42 items passed, 323 s
          fail hold/func/FF: -0.001741 ns ... 3 of 20169 endpoints miss
          fail hold/shift/FF: -0.003741 ns (at least 0), u_input.write_data[124]$_SDFFE_PP0P_/QN
               to u_chunks.u_ram0.u_macro/wd_in[124]; 6 of 20171 endpoints miss
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

Shift hold now passes at SS and TT. At FF it misses by 3.7 ps at the same
SRAM write data pins as in ``func``, where the shift constraints' 10 ps of
hold uncertainty is 2 ps more than the core clock's 8 ps. The ECO's hold
margin of 4 ps covers both.

Fourth build
------------

The fourth build ran ``make global-route`` and then
``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit 5e03942, advanced
before detailed routing to a6cc881, whose changes touch no stage's inputs.
The build folder held the third build's synthesis, floorplan, scan, power
grid and global placement, whose inputs are unchanged, so the content stamps
kept them, and every stage from placement on ran afresh. The floorplan's
``south_edge_pins.txt`` was not among the copied files, so sign-off's
``rebuilt`` check stopped on its absence. With the third build's file, which
equals the committed view, ``signoff run --only rebuilt`` passed.

The flow changes are those of *Global-route estimates against extraction*:
a 25% slew margin, a fanout bound of 24, 14 ps of hold margin at global route
and 10 ps more hold uncertainty on the macro clock pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures
   * - placement
     - 4
     - 853 fanout and 53 slew misses repaired (1,420 buffers); setup +10.3 ps,
       hold +9.9 ps; 77,544 cells
   * - clock tree
     - 14
     - setup +1.3 ps, hold +12.0 ps; 85,693 cells
   * - global route and repair
     - 30
     - no overflow; 94 slew misses (183 buffers), 1,481 hold buffers; setup
       +4.4 ps, hold +11.8 ps; 87,421 cells, 6.0% SLVT
   * - detailed route
     - 76
     - 0 markers after 17 passes (17,167, 2,603, 2,069, 108, 14, 9, 9, then
       1 from pass 7); peak 28.0 GB
   * - ECO
     - 96
     - stopped, see below
   * - finish (from the routing without the ECO)
     - 6
     - fill, checks, GDS
   * - sign-off (``-j 8``)
     - 31
     - 25 checks pass; ``slack`` fails, ``electrical`` and ``record`` fail only
       on pending rows under which nothing fails, ``rebuilt`` as above
   * - project checks
     - 8
     - 7 of 7 pass, the floorplan and shift crossing checks among them

Detailed routing took 76 minutes and 28.0 GB against 100 minutes and
40.9 GB in the third build, and no pass found the stubborn tiles that had
raised the memory. The last marker was again an M3 spacing against a VSS
stack pad, at (143.35, 101.49) um, on ``net2217``.

Sign-off on the routing without the ECO::

    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row
    FAIL  slack        40 of 43 items passed
          fail setup/func/SS: -0.006026 ns, u_coef.g_slice[0].u_slice.word[67]$_DFF_P_/QN
               to u_coef.g_slice[0].u_slice.even_back[12]$_DFF_P_/D; 1 of 20171 endpoints miss
          fail hold/shift/FF: -0.001548 ns, g_lane[2].u_dequantizer.product[10]$_DFF_P_/QN
               to u_coef.g_slice[0].u_slice.predict_vertical$_DFF_P_/SI; 3 of 20171 endpoints miss
          fail pending/hold/func/FF: nothing fails under the pending row
    PASS  goals        6 of 6 items passed
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row tile_decoder:record
    SIGNOFF FAIL tile_decoder (not signed off): 25 passed; failed: slack, electrical, rebuilt, record

Every slew, capacitance and fanout item passes at SS, TT and FF, against 73
to 82 slew misses in the third build, and hold in ``func`` passes at FF. The
run wrote ``runs/signoff.csv`` (``--record``), which is committed as written.
IR drop read 1.57% on VDD and 1.45% on VSS, power 54.1 mW at SS.

The remaining misses are small and local. The setup miss is one path inside
the component 0 lifting slice, at +4.4 ps on global-route estimates. The
shift hold miss is a scan chain hop from a dequantizer flop straight to a
slice flop's scan input, with the capture flop behind the slice's clock gate:
with the functional constraints it reads +0.5 ps, under the ECO's 4 ps, and
shift's 2 ps of extra uncertainty takes it below zero.

ECO on the fourth build
~~~~~~~~~~~~~~~~~~~~~~~

The ECO read its own extraction of ``7_route.odb``: setup -6.0 ps at SS, hold
+0.5 ps at FF, no slew or load miss and 2 fanout misses of the flow's bound.
The repair added 7 cells and resized 4, and 27 nets were touched (20 wires
cleared). Seven minutes into detailed routing the router stopped on DRT-1231
at ``g_lane[3].u_lane.chunk_slot[66]$_DFFE_PP_/SE``, the same pin as in all
five attempts on the third build, although the placement and the repair
differ. The retry found the pin in the router's file, cleared that flop's
wires and routed again in the same session. That second round ran all 64
passes and ended with 172 markers, most of them shorts and spacing between
clock nets (``clk``, ``clknet_0_*``, ``delaynet_7_clk``,
``u_core_registers.register_clk``) and the rails on M1 and M2, nets that
neither the repair nor the retry cleared. The stage then failed as it
should, naming the marker count, and ``make signoff`` wrote the final files
from the routing without the ECO and judged those.

The clock nets' markers point at the second routing in the same session,
after the first had stopped during its setup, rather than at the cleared
wires. Two remedies are not yet tried: routing the second round in a new
session from a database written after the wires are cleared, and, since the
pin fails on every database, giving that flop's ``SE`` pin access before the
ECO (for example by clearing its wires and routing it at the end of the
routing stage). The ECO's lines above are quoted from the output of
``make signoff``.

With the pending list brought up to date (commit 6397708), a run of
``signoff run --only slack,electrical,record,rebuilt`` on the same build
folder gave::

    PASS  rebuilt      1 of 1 items passed
    PASS  electrical   13 of 13 items passed
          fail setup/func/SS: -0.006026 ns ... [open: -6.0 ps a...]
          fail hold/shift/FF: -0.001548 ns ... [open: -1.5 ...]
    PASS  record       4 of 4 items passed
    SIGNOFF PARTIAL tile_decoder (not signed off): 3 passed; open: slack

So ``slack`` is open on exactly the two listed misses, and the record, the
electrical limits and the rebuilt view pass.

Fifth build
-----------

The fifth build ran ``make signoff SIGNOFF_FLAGS=--record`` in the fourth
build's folder, so every stage through detailed routing was kept by its
content stamp and only the ECO and the stages after it ran again. Two ECOs
were tried.

Buffering with detailed routing from the guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On commit 220572a the ECO repaired with buffers and sizing (setup to 5 ps,
hold to 6 ps), cleared every signal wire and routed in detail again from the
guides, because the routing over the kept wires had left clock markers that
no pass removed. The repair added 15 cells and resized 21, and 80 nets got
new guides. The router then followed the routing stage closely::

    eco: 15 cells added, 21 resized, 0 moved, 0 removed
    eco: 88539 signal wires cleared, guides kept
    Number of violations = 17357, 2663, 2080, 73, 24, 22, 22

The seventh pass is the first stubborn-tile pass. Its workers are larger, and
memory rose from 28.6 GB to 43.1 GB at 80% of the pass, until the kernel
stopped the router::

    Out of memory: Killed process 27843 (openroad.bin) ... anon-rss:48989644kB
    make[1]: *** [flow/backend.mk:48: build/flow/8_eco.odb] Error 137

The routing had taken about 95 minutes by then, longer than the routing
stage, with 22 markers left. A whole new detailed routing is no repair for
four endpoints, so this form of the ECO was dropped.

Threshold-voltage swaps
~~~~~~~~~~~~~~~~~~~~~~~

The misses were read on sign-off's parasitics with each mode's constraints
and one corner loaded. Setup had one endpoint under 8 ps, and hold under
4 ps had 13 endpoints in shift and 6 in ``func``. Each has a register or a
buffer on its path whose twin of another threshold voltage is faster or
slower by more than the miss. In ASAP7 the RVT, LVT and SLVT twins of a cell
share footprint and pins, so a swap moves no wire and the extraction stays
exact. The ECO (commit d8d52c5) therefore swaps cells only. For each endpoint
under its target it takes the worst path, tries the launch register first and
then the cells by delay, and keeps a swap only if the endpoint improves and no
path through the cell on the other side falls under that side's target
(5 ps of setup, 4 ps of hold, which leaves shift's 2 ps more uncertainty 2 ps
of room). RVT is read for this in the ECO, the finish stage, the views and
the project's checks. The requirements bound SLVT only.

::

    eco: before, setup -6.0 ps, hold 0.5 ps, 0 slew, 0 load and 2 fanout misses
    eco: _081872_ from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL, -6.0 to -5.8 ps at u_coef.g_slice[0].u_slice.even_back[12]$_DFF_P_/D
    eco: u_coef.g_slice[0].u_slice.word[32]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, -5.8 to 10.5 ps at ...even_back[12]$_DFF_P_/D
    eco: g_lane[2].u_dequantizer.product[10]$_DFF_P_ from SDFHx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_R, 0.5 to 12.0 ps at ...predict_vertical$_DFF_P_/SI
    eco: g_lane[3].u_dequantizer.product[14]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, 1.4 to 14.0 ps at ...partial_back[8]$_DFF_P_/SI
    eco: g_lane[3].u_dequantizer.delta_held[6]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, 3.8 to 14.1 ps at g_lane[0].u_lane.window[50]$_SDFF_PP0_/SI
    eco: u_coef.u_accumulator.g_row[0].u_row.keep_select[13]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, 3.8 to 13.2 ps at ...word[14]$_DFF_P_/SI
    eco: input9805 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, 4.0 to 7.9 ps at u_coef.g_slice[0].u_slice.even_front[4]$_DFF_P_/SI
    eco: 2 swaps for setup and 5 for hold
    eco: after, setup 10.5 ps, hold 4.1 ps, 0 slew, 0 load and 2 fanout misses
    eco: 329 s in the stage

The stage took 5.5 minutes, most of it in the two extractions. The first
swap gained only 0.2 ps, because the path's launch register was already
SLVT. The register is tried first because a path's points begin at its
output, so its clock-to-output is not among the delays compared. The same
stage on a copy of the routed database, run directly before the build, gave
the same lines. On that copy the finish stage, ``check_scan_shift`` and
``check_x_state`` also passed on the final netlist with the RVT cells in it.

Sign-off of the fifth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build ran on commit d8d52c5 and was advanced to commit bef5d62, which
empties the pending list, before ``signoff`` started. Nothing that the flow
reads differs between the two. The stages that ran:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures
   * - ECO
     - 5.5
     - 2 swaps for setup, 5 for hold, 5 of them to RVT; setup +10.5 ps,
       hold +4.1 ps on the stage's extraction
   * - finish
     - 6
     - fill, checks, GDS
   * - views
     - 8
     - LEF, Liberty and SPEF at SS and FF, SDC of both modes
   * - sign-off (``-j 8``)
     - 35
     - SIGNOFF PASS, 28 checks pass, 6 not applicable
   * - project checks
     - see below
     - the seven checks of the fourth build and ``check_views``

::

    PASS  electrical   13 of 13 items passed, 528 s
    PASS  slack        42 of 42 items passed, 535 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  ir           2 of 2 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 1848 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps), fifth build, sign-off ``slack``
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.5
     - +160.0
     - +227.9
     - +18.6
     - +11.5
     - +3.3
   * - shift
     - +4290
     - +4433
     - +4507
     - +16.6
     - +9.5
     - +1.3

The worst setup path ends where the ECO repaired it, now from ``word[69]``.
The worst hold in both modes at FF is the port path from ``px_tready`` into
``px_tvalid``, which the ECO's own timing read at 4.1 ps or more. Sign-off
reads 3.3 ps in ``func``, and shift adds 2 ps of hold uncertainty, so 1.3 ps
is left there. Why sign-off reads this port path lower than the ECO was not
examined. This margin is thin, and a later change near the
pixel port should be judged on it. Static drop is 1.57% on VDD and 1.45% on VSS, power 54.1 mW at SS
in the workload, and every slew, capacitance and port skew item passes, as in
the fourth build. The run wrote ``runs/signoff.csv`` (``--record``), which is
committed as written.

The fifth build did not start from an empty build folder. A build from an
empty folder on the present commit takes about five hours on this machine
and was not run.

After ``runs/signoff.csv`` was committed (commit ba82d99), a run of
``signoff run --only record,slack,goals,rebuilt -j 4`` on the same build
folder gave::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 608 s
    ERROR goals        0 of 5 items passed, 0 s
            error bench_tile_cycles: this run measured no figure bench_tile_cycles; ...
    PASS  record       4 of 4 items passed, 0 s

The record matches on the figures that this selection measures (period and
the slacks). ``goals`` takes its figures from the bench and layout checks,
which the selection left out, so it could not run. That is a fault of the
selection, and the full run above passed ``goals`` 6 of 6.


Sixth build
-----------

The sixth build ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 4025221 (the fifth build's flow and the documents that record it)
in an empty build folder, with the flow's 8 threads, on 2026-12-23. The
machine was a new one of the same kind (15 cores, 48 GB), and CI ran beside
the first 8 minutes. The make ended with status 0 after 1 h 38 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures, each stage's own lines
   * - synthesis
     - 1.3
     - 76,296 cells
   * - floorplan, scan, power grid
     - 1.1
     -
   * - global placement
     - 4.9
     - setup -45.5 ps, hold -12.8 ps; 75,491 cells
   * - placement
     - 1.8
     - setup +10.3 ps, hold +9.9 ps; 77,544 cells
   * - clock tree
     - 5.5
     - setup +1.3 ps, hold +12.0 ps; 85,693 cells
   * - global route and repair
     - 12.6
     - no overflow, 742,643 um; setup +4.4 ps, hold +11.8 ps; 87,421 cells,
       6.0% SLVT
   * - detailed route
     - 41 (router 37.8)
     - 0 markers after 17 passes (17,167, 2,603, 2,069, 108, 14, 9, 9, then
       1 from pass 7); router peak 27.8 GB
   * - ECO
     - 3 (166 s by the stage's own count)
     - the same 7 swaps as the fifth build; setup -6.0 to +10.5 ps, hold
       +0.5 to +4.1 ps on the stage's extraction
   * - finish
     - 3
     - fill, checks, GDS
   * - views
     - 3.4
     - LEF, Liberty and SPEF at SS and FF, SDC of both modes
   * - sign-off (``-j 8``)
     - 16
     - SIGNOFF PASS, 28 checks pass, 6 not applicable
   * - project checks
     - 5
     - 8 of 8 pass

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  ir           2 of 2 items passed, 634 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    check_all: 8 passed, 0 failed

Every stage line from global placement on equals the fourth build's, the
router's marker counts equal them pass for pass, and the ECO made the same
seven swaps. The ``runs/signoff.csv`` that the run wrote equals the committed
file byte for byte (``git diff`` empty), and the sign-off figures in its
``report.json`` were compared line by line with the README's table and
*Sign-off of the fifth build*: setup +10.5, +160.0 and +227.9 ps and hold
+18.6, +11.5 and +3.3 ps in ``func`` at SS, TT and FF; setup +4.29 ns and
hold +16.6, +9.5 and +1.3 ps in ``shift``; IR drop 1.57% (9.9 mV); power
54.11 mW; port skew 33.0 ps; 87,421 placed cells; 0 router and DRC markers;
tile time 13,239 cycles; coverage 99.9% of lines and 99.75% of branches;
mutants 29 of 30 and 19 of 20; SLVT 5.98%. All are equal. The only figures
that differ are times: detailed routing took 41 minutes against 76 and the
whole build 1 h 38 min against the five hours estimated, because this
machine is faster. The router's peak of 27.8 GB is its own line; the build's
largest process was 28.5 GB by ``/usr/bin/time``.

So the fifth build's figures, which took its routing from the fourth build
and that build's upstream stages from the third, are those of a build from an
empty folder.

The thin shift hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold at FF in both modes is ``px_tready`` into
``u_coef.u_color_converter.px_tvalid$_SDFFE_PP0P_/D``: +3.3 ps in ``func``
and +1.3 ps in ``shift``, where the clock has 10 ps of hold uncertainty
against 8. The ECO's own timing read the same path at +5.5 ps, and its worst
hold endpoint at +4.1 ps, so the ECO's target of 4 ps did not reach it.

The gap is the port budget's reference. The input delay counts from the
register whose clock arrives nearest the mean at every corner loaded
(``at_mean_arrival`` of sign-off's SDC helper). Sign-off times each corner in
a session of its own, and at FF it picks
``u_input.slot_length[1][58]$_DFFE_PP_``, clocked at 176.9 ps. The ECO loads
the slow and fast corners in one session and picks
``u_coef.u_color_converter.beat[5]$_SDFFE_PP0P_``, clocked at 179.1 ps at FF.
A probe on the sixth build's ``8_eco.odb`` with the ECO's extraction gave the
ECO's reference and the path at +5.5 ps; the data delays and the capture
clock (213.25 ps against sign-off's 213.3 ps) agree with sign-off's report
within 0.1 ps, so the extraction is not the cause. The 2.2 ps of the later
reference is the gap.

The fix is a larger margin in the ECO, not a change of the SDC helper, which
belongs to sign-off. On a copy of the sixth build's ``7_route.odb``, the ECO
with a hold target of 8 ps (``TD_THREADS=4``) made the same two setup swaps
and 26 hold swaps, 24 of them launch registers from LVT to RVT, in 184 s.
Setup stayed at +10.5 ps, worst hold read +7.9 ps (one scan hop that has no
cell to swap), and ``px_tready`` into ``px_tvalid`` rose from +5.5 to +8.2 ps
in the ECO's view, about +6 ps in ``func`` and +4 ps in ``shift`` at FF
after the 2.2 ps gap. Commit 146744a sets that target, and the seventh build
checks it from an empty build folder.

Seventh build
-------------

The seventh build ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 146744a, which sets the ECO's hold target to 8 ps, in an empty
build folder, with the flow's 8 threads, on the same machine as the sixth and
with nothing else running. The make ended with status 0 after 1 h 44 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures, each stage's own lines
   * - synthesis
     - 1.3
     - 76,296 cells
   * - floorplan, scan, power grid
     - 1.2
     -
   * - global placement
     - 5.1
     - setup -45.5 ps, hold -12.8 ps; 75,491 cells
   * - placement
     - 1.9
     - setup +10.3 ps, hold +9.9 ps; 77,544 cells
   * - clock tree
     - 6.1
     - setup +1.3 ps, hold +12.0 ps; 85,693 cells
   * - global route and repair
     - 13.9
     - no overflow, 742,643 um; setup +4.4 ps, hold +11.8 ps; 87,421 cells,
       6.0% SLVT
   * - detailed route
     - 45 (router 41.8)
     - 0 markers after 17 passes, the same counts as the sixth build; router
       peak 27.6 GB
   * - ECO
     - 3 (164 s by the stage's own count)
     - 2 swaps for setup and 26 for hold; setup -6.0 to +10.5 ps, hold +0.5
       to +7.9 ps on the stage's extraction
   * - finish
     - 2.6
     - fill, checks, GDS
   * - views
     - 3.2
     - LEF, Liberty and SPEF at SS and FF, SDC of both modes
   * - sign-off (``-j 8``)
     - 16
     - SIGNOFF PASS, 28 checks pass, 6 not applicable
   * - project checks
     - 5.5
     - 8 of 8 pass

Up to detailed routing, every stage line and marker count equals the sixth
build's, since nothing upstream of the ECO changed. The ECO's lines equal
those of the test on the sixth build's routing, swap for swap::

    eco: 2 swaps for setup and 26 for hold
    eco: before, setup -6.0 ps, hold 0.5 ps, 0 slew, 0 load and 2 fanout misses
    eco: after, setup 10.5 ps, hold 7.9 ps, 0 slew, 0 load and 2 fanout misses

Sign-off and the project's checks::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 205 s
    PASS  slack        42 of 42 items passed, 207 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    PASS check_slvt_share: 5229 of 87421 cells SLVT, 5.98% against 25%
    PASS check_shift_crossings: 168 crossing endpoints on SDFHx1_ASAP7_75t_L, SDFHx1_ASAP7_75t_R, D hidden by SE in 4 of 4 Liberty cells, ...
    PASS check_views arcs: 24 of 24 port arcs at SS and FF within 1% or 0.5 ps of flat timing, worst 0.323 ps off
    check_all: 8 passed, 0 failed

.. list-table:: Worst slack by mode and corner (ps), seventh build, sign-off ``slack``
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.5
     - +160.0
     - +227.9
     - +18.6
     - +11.5
     - +5.7
   * - shift
     - +4290
     - +4433
     - +4507
     - +16.6
     - +9.5
     - +3.7

The sign-off figures in ``report.json`` were compared with the sixth build's,
figure by figure. These differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build
     - Seventh build
   * - hold at FF, ``func``
     - +3.3 ps
     - +5.7 ps
   * - hold at FF, ``shift``
     - +1.3 ps
     - +3.7 ps
   * - setup at TT and FF, ``func``
     - +160.006 and +227.874 ps
     - +160.046 and +227.908 ps
   * - power in the workload at SS
     - 54.110 mW
     - 54.109 mW (leakage 2.3832 to 2.3828 mW)
   * - mean clock arrival at SS, port skew at FF
     - 302.3417 ps, 32.9538 ps
     - 302.3414 ps, 32.9540 ps

Every other figure is equal: setup +10.5 ps at SS, IR drop 1.57% (9.9 mV),
port skew 33.0 ps, 87,421 cells, SLVT 5.98%, 0 router and DRC markers, tile
time 13,239 cycles, coverage, mutants and the bench. ``runs/signoff.csv`` as
the run wrote it differs from the sixth build's in the hold slack and the
power only, and is committed as written.

The worst hold at FF is now ``scan_in[10]`` into the scan input of
``u_coef.g_slice[0].u_slice.even_front[4]$_DFF_P_``, the first flop of chain
10, through one input buffer: +5.7 ps in ``func`` and +3.7 ps in ``shift``.
The ECO read it at +7.9 ps and had no cell left to swap, since the buffer was
already RVT; the 2.2 ps between the two readings is the reference register
of the port budget, as for ``px_tready``. ``px_tready`` into ``px_tvalid``
reads +6.1 ps in ``func`` at FF, so +4.1 ps in ``shift``. A larger margin on
the scan input would need a delay cell, which the ECO does not place.

Commit 146744a is release 1.0 (*Release 1.0* in ``doc/``). Its figures are
the seventh build's. Later commits change only documents, run records, the
picture and the picture's recipe in the Makefile.

Record check on the seventh build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``runs/signoff.csv`` was committed as the seventh build wrote it
(commit 679682c), the seventh build's clone was brought to that commit and
``signoff run signoff/tile_decoder.toml -j 8 --out build/signoff_record``
ran on its build folder, without ``--record``, in 17 minutes::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tile_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every check ran, so ``goals`` had its figures, and the record matched on all
of them. This replaces the partial record check of the fifth build.
