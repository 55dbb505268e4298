Coastline-CTU integration notes
===============================

Coastline-CTU is delivered as one hard block, ``ctu``, for the baseband SoC,
which carries four of them, one per carrier. It is a flat ASAP7 block of
54,763 cells after synthesis and 20 SRAM macros, and runs from one clock,
``clk``, at 1.0 GHz. This note tells you how to place, feed, time and test
it. The ports, packets and registers are in the interface specification
(Coastline-CTU interface specification).

This note covers release 1.1, which is release 1.0's layout with one gate
added by a functional ECO that changes the reset (section Reset). The
figures come from the layout of release 1.0, built at commit ``3f6ec5e``,
and its sign-off (final DEF with SHA-256 ``ff4ce5b4...``). Those of sections
Clock and Power were measured on that layout in run ``integration``; the ECO
leaves the clock tree, the placement and the grid as they were. The make
target named with each table makes it again after the layout is rebuilt.
Release 2.0 adds a second part, the 1.1 GHz grade, for the same slot, and
section The 1.1 GHz grade says what differs for it. Release 3.0 is the 1.0
GHz part laid out again with gated macro clocks, and section Release 3.0
says what differs for it.

Views
-----

``make handoff`` writes every view of release 1.1 under
``build/ctu_eco/handoff/``, from the ECO'd layout.

==================== ===================================================================
view                 file
==================== ===================================================================
layout               ``ctu.gds``, merged with the kit's cells; the 20 fakeram macros stay
                     as instances of their own views
abstract             ``ctu.lef``
timing               ``ctu_slow.lib`` (SS, 0.63 V, 100 C) and ``ctu_fast.lib`` (FF), each
                     written with one corner loaded, from constraints without a driving cell
netlist              ``ctu.v``, with scan chains stitched
parasitics           ``ctu_slow.spef``, ``ctu_fast.spef``; the kit has one set of extraction
                     rules, so both are the same
constraints          ``ctu_func.sdc``, ``ctu_scan_shift.sdc``, ``ctu_mbist.sdc``, as timed
                     on the routed layout
scan chains          ``scan_chains.tsv``: chain, ``scan_in`` and ``scan_out`` pins,
                     position, flop instance, and whether the bit is inverted there
MBIST groups         ``macros.tsv``: macro instance, bank, MBIST group, ``MBIST_FAIL``
                     bit, and its place and orientation
manifest             ``manifest.tsv``: each file, the commit and stage it came from, and
                     what it is for
==================== ===================================================================

``make check-views`` reads these views and fails where they disagree: the
pins of the LEF, the netlist and the Liberty views, the LEF's size against
the die, and the port arcs of each Liberty view against the flat netlist
with its SPEF, at the same constraints. ``rst_n`` is asynchronous, so the
timing views carry no arc on it; the flat netlist bounds it to 1,000 ps into
its synchronizer.

Against the flat netlist with its parasitics, every port arc of the Liberty
views agrees within 2.9 ps at SS and 3.1 ps at FF, against a bound of 10 ps;
the largest at both corners is the input hold arc of ``scan_in[1]`` (run
``handoff_views``). The views' setup and hold checks include the block's 5%
derates, and their delay arcs do not, so derate the delay arcs by your own
OCV derates as for any cell. ``rst_n`` has no arc in the views, and the
netlist meets its 1,000 ps bound into the synchronizer with 797.4 ps to spare
at SS and 905.4 ps at FF.

Against release 1.0, only the netlist and the Liberty views change. The
netlist gains the ECO's OR gate and its output net, and the Liberty views'
area grows by 0.088 um2. The abstract, the constraints, the scan chain and
macro tables, and every port arc but one table entry (0.01 ps) are the same,
and no pin moved (run ``handoff_views``, section Release 1.1).

Outline and pins
----------------

The die is 308.934 x 232.200 um and the core 306.774 x 230.040 um, with the
origin at the die's south-west corner. The input link's pins are on the west
edge and the output link's on the east edge, at the same heights. The
remaining pins sit near the middle of the south edge, under the clock root.

The table lists every pin. A signal pin's position is the centre of its
shape along its edge, y on the west and east edges and x on the south edge,
and a bus gives the positions of its end bits. Every bus rises in bit order
along its edge. ``clk`` sits among the ``scan_in`` pins. Signal pins are
0.024 um wide and 0.084 um deep, on the die edge. The supply pins are straps
that run north to south over the whole die.

.. include:: pins.rst

``make pins`` writes this table again from ``build/ctu/final/ctu.def``.

Signals of the block use M1 to M7 only. On M7 the block leaves 32 of every
96 tracks free over the whole die, 2.048 um of every 6.144 um counted from
the die's west edge, for the SoC's antenna-stream buses. The block's routing
blockages cover them, and no wire or via of the block lies on them. M8 and
M9 carry the block's power grid, so route none of your signals across the
block on them.

Clock
-----

Balance your tree to the mean insertion delay of the block's registers,
which is also the reference of every port budget. The insertion delay of a
sink is the arrival of the rising edge of ``clk`` at its clock pin, from the
``clk`` pin, with ``clk`` driven by ``BUFx2_ASAP7_75t_R``, sign-off's
parasitics of that corner and the 5% derates. It is taken midway between the
early and the late arrival, as the port budgets take it.

======  =========  =======  ========  =========  ========
corner  sinks      count    min (ps)  mean (ps)  max (ps)
======  =========  =======  ========  =========  ========
SS      registers  9,865    338.1     349.6      367.2
SS      macros     20       233.3     237.7      241.8
FF      registers  9,865    205.7     216.3      231.7
FF      macros     20       148.4     152.3      156.1
======  =========  =======  ========  =========  ========

``make clock-latency`` measures it again, one corner a session, once
sign-off has run on the same layout, and writes
``build/integration/clock_latency.tsv``. The macros are clocked on a branch of
their own, 112 ps ahead of the registers at SS and 64 ps at FF, which gives
the read paths time. You need not balance to them. The 2,464 bypass
registers of the memory collars are not counted, because their clock gate is
shut outside ``test_mode``. In ``scan_shift`` they are clocked by the same
tree.

The Liberty views also carry the tree, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. Use the table to balance your tree,
not these arcs. At SS their latest arrival is 337 to 358 ps over their input
slews, 9 to 30 ps below the largest of the table, and the cause has not been
found.

Power
-----

The block has one supply, VDD, and one ground, VSS, with no pin on any
other layer. Its pins are M9 straps, 1.6 um wide, that run north to south
over the whole die every 10.8 um: 28 of VDD at x = 8.48 to 300.08 um and 29
of VSS at x = 3.08 to 305.48 um. The only layer above M9 in the kit is Pad,
which runs east to west and joins M9 through V9. Build your straps or bumps
on Pad, and connect every M9 pin of the block where it crosses a strap of its
own net.

The block's static IR drop was computed with each M9 pin fed at points along
its length, which stand for the crossings of your Pad straps, at 178.2 mW
from the workload's busy window:

================================  ============  ==========  ==========
feed of each M9 pin               strap pitch   VDD drop    VSS drop
================================  ============  ==========  ==========
five points (sign-off)            46 um         2.53%       1.88%
three points                      92 um         2.84%       2.03%
one point in the middle           one pair      8.59%       10.61%
================================  ============  ==========  ==========

``make ir-wide`` gives the second row, and ``make ir-wide FEED_SPACING=5
FEED_RUN=single`` the third. Each runs sign-off's power and IR checks on a
copy of its configuration with fewer feed points, and takes about 12 minutes.

The 3% limit of the specification is the block's share, and the drop inside
your grid adds to it. Run a pair of Pad straps, one VDD and one VSS, across
the block every 46 um, centred on y = 24.1, 70.1, 116.1, 162.1 and 208.1 um
in the block's coordinates. Make each strap at least 1.6 um wide, as wide as
the M9 pins, so that every crossing holds a square V9 array. Pad asks for
2.0 um between straps, so the two straps of a pair have their centres 3.6 um
apart. Pad also asks for 20% to 80% metal in every 100 um window, which
straps at this pitch do not reach alone.

At twice the pitch, with pairs at y = 24.1, 116.1 and 208.1 um only, the
drop still meets the 3%, though with little to spare on VDD. At either pitch
it is worst at the weights macro W, near the south edge. Sign-off assumes a
pitch of 46 um, and 92 um is the widest pitch that has been shown to hold.

Timing at the boundary
----------------------

Every port is registered, except ``out_ready``, which selects the hold or
advance of the output register through a buffer tree. Port budgets count
from the mean clock arrival at the block's registers (section Clock): 400 ps
on the input link, 500 ps on the output link, 40% of the period on south
inputs and 50% on ``scan_out``. The ports expect a driver no weaker than
``BUFx2_ASAP7_75t_R`` and loads of 5 fF (10 fF on ``out_``).

Reset
-----

``rst_n`` is asynchronous and active low. It is sampled by a single flop and
passed through two more, so you may drive it from any clock domain, and it
needs no timing against ``clk``. For release 1.1, hold ``rst_n`` low for at
least 2 cycles of ``clk``, with ``clk`` running. ``in_ready`` and
``out_valid`` fall by the third rising edge after ``rst_n`` falls and the rest
of the logic one edge later, and both ports stay low until the rest of the
logic leaves reset, three edges after the last edge that samples ``rst_n``
low. ``in_ready`` rises at the fourth edge after ``rst_n`` rises, never
earlier.

Every reset behind the synchronizer is synchronous, and the synchronizer's
first flop alone samples the pin. A pulse that one edge samples cleanly is a
whole reset, and 2 cycles leave at least one such edge whatever the phase. A
pulse shorter than one period can be missed altogether, but it is never taken
in part. A reset with ``clk`` stopped does nothing.

Release 1.0 needs 4 cycles. In its layout the port flops are reset from the
second synchronizer flop alone, so a pulse that only one edge samples
releases the output port in the cycle where the rest of the logic is reset,
and the port can offer a word that was waiting before the reset.

Macro contents survive a reset, but every anchored bit is cleared, so you
must send each sub-band's anchor again before its deltas.

Test
----

Scan
~~~~

The 12,327 scan flops form 32 chains of 385 or 386 flops, between
``scan_in[i]`` and ``scan_out[i]``. The first two flops of the reset
synchronizer are not scanned. Scan runs at 100 MHz, as the ``scan_shift``
constraints time it:

1. Hold ``test_mode`` at 1 for the whole test. The clock gates then pass the
   clock, the resets follow ``rst_n`` directly, and each memory collar passes
   its registered write data to its read side. The logic behind a macro is
   thus tested without the macro, which MBIST covers.
2. Set ``scan_en`` to 1 and shift for 386 cycles, which loads the longest
   chain. Keep ``rst_n`` static while you shift.
3. Set ``scan_en`` to 0 and give one capture cycle. ``rst_n`` is a test input
   like the others in this cycle.
4. Set ``scan_en`` to 1 again and shift the response out while the next
   pattern shifts in.

Counted from the mean clock arrival at the registers, the inputs must be
stable 40% of the period after the clock edge, and ``scan_out`` is valid 50%
of the period after it. The kit's scan flop has only an inverted output, so
each flop inverts the data that pass through it. A chain of 385 flops
therefore delivers its input inverted at ``scan_out``, and one of 386 flops
delivers it as it was. Chains 0 to 6 hold 386 flops and chains 7 to 31 hold
385 (``make check-scan`` on the final netlist). Take the polarity of every
flop from the netlist when you generate patterns.

Memory BIST
~~~~~~~~~~~

MBIST needs no test pins. It runs at 1.0 GHz with ``test_mode`` and
``scan_en`` at 0, and is driven by configuration packets on the input link,
each of one word with ``in_first`` and ``in_last`` high:

1. Write ``CONTROL`` (address 0x01) with bit 0, ``mbist_start``, set. The
   header holds type 0x03 in [7:0], the address in [23:16] and the data's low
   half in [47:32].
2. The start waits until the engine is idle and its queue empty. The run then
   clears every anchored bit and tests the macros with March C-, in two
   groups of ten, group A and then group B, each for 2,560 cycles.
3. Read ``STATUS`` (address 0x02) with configuration reads (type 0x04, your
   tag in [31:24]) until bit 2, ``mbist_done``, is 1. The read response
   carries the value in [63:32]. Bit 3, ``mbist_fail``, is 1 if any macro
   failed.
4. Read ``MBIST_FAIL`` (address 0x05). Bit i is 1 for a failed macro, with
   I0 to I12 at bits 0 to 12, D0 to D5 at bits 13 to 18 and W at bit 19.
   ``MBIST_CYCLES`` (address 0x07) gives the length of the run.

A run takes about 5,200 cycles, against 10,000 allowed, and the bench
measured 5,132 to 5,139. While it runs, the block takes configuration
packets but holds an anchor or delta header, and everything behind it, until
MBIST is done. Send no anchor or delta before ``mbist_done``, so that your
status reads are not held behind one. March C- overwrites the inverses, so
send every sub-band's anchor again after the run.

The 1.1 GHz grade
-----------------

The grade is release 1.1's RTL laid out again with a 909 ps clock on release
1.0's outline, pins and macro places, with spare cells for later ECOs. It
fits the same place in your floorplan, and everything above holds for it
except what this section gives. Its figures come from its first layout and
sign-off (run record ``ctu_1g1``).

Clock, cycles and boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``clk`` at 909 ps in ``func`` and ``mbist``, and at 100 MHz in scan
shift, with the uncertainty of release 1.1. The cycle counts are release
1.1's, so the times shrink with the period:

=========================================  ============  ==========  ==========
figure                                     cycles        at 1.0 GHz  at 1.1 GHz
=========================================  ============  ==========  ==========
update, four lanes                         248           248 ns      225 ns
latency, last factor word to last output   296           296 ns      269 ns
sweep of 91 sub-bands                      22,602        22.6 us     20.5 us
MBIST                                      5,132         5.1 us      4.7 us
=========================================  ============  ==========  ==========

The port budgets stay in picoseconds: 400 ps on the input link and the south
inputs, 500 ps on the output link, ``out_ready`` and ``scan_out``. The block
therefore keeps a smaller share of the shorter period, and your side of each
link keeps the delay that it had at 1.0 GHz.

The grade's clock tree is shorter than release 1.1's, and its macros lead
the registers by about 57 ps at SS instead of 112 ps. Balance your tree to
the grade's own insertion delay (``make grade-clock-latency``):

======  =========  =======  ========  =========  ========
corner  sinks      count    min (ps)  mean (ps)  max (ps)
======  =========  =======  ========  =========  ========
SS      registers  9,865    270.3     280.7      296.6
SS      macros     20       219.4     223.3      230.6
FF      registers  9,865    164.0     172.1      181.1
FF      macros     20       137.6     141.1      148.6
======  =========  =======  ========  =========  ========

Views
~~~~~

``make grade-handoff`` writes the grade's views under
``build/ctu_1g1/handoff/``, with the files of section Views and a table of
spare cells, and ``make grade-check-views`` checks them. The abstract is the
same file as release 1.1's, so the die, every pin and its shape, the supply
straps and the M7 reservation are unchanged. The other views change:

======================  ==========================================================
view                    change from release 1.1
======================  ==========================================================
``ctu_func.sdc``,       clock period 909 ps, port budgets unchanged in ps
``ctu_mbist.sdc``
``ctu_slow.lib``,       written at 909 ps, ``minimum_period`` 878.7 ps at SS and
``ctu_fast.lib``        525.4 ps at FF, area 37,242.983 um2
``ctu.v``               a new netlist, with 560 spare cells and ties
``scan_chains.tsv``     the same 32 chain lengths and polarities, in a new order
``spare_cells.tsv``     new
======================  ==========================================================

Because the tree is shorter, the port arcs of the Liberty views move. At
20 ps slews and 5 fF loads (10 fF on ``out_``), clock-to-out falls by 95 ps
at SS in the median (200 ps at most, ``scan_out[12]``), input setup grows by
48 ps (109 ps at most, ``in_data[6]``), and input hold falls by 61 ps. Take
the grade's arcs from its own views. Against the flat netlist, every port arc
agrees within 2.4 ps at SS and 2.5 ps at FF, and ``rst_n`` meets its 1,000 ps
bound with 800.0 ps to spare at SS. Generate the grade's scan patterns from
its own netlist and ``scan_chains.tsv``.

Spare cells
~~~~~~~~~~~

``spare_cells.tsv`` lists 560 spare cells in 56 groups with their group,
region and place in the final layout: 44 groups over the middle band and 6
along each of the west and east edges, beside the link registers. Each group
holds two NAND2x1, two NOR2x1, two INVx2, an AOI21x1, an OAI21x1 and an
AO22x1, which stands in for a mux, all RVT, with every input on the group's
TIELOx1 and every output open. They are named ``spare_<group>_<kind><n>``.
They have no flop, so scan, the X check and the equivalence of the netlist
are unaffected. They count in the views' area (49.0 um2).

Because no group holds a flip-flop, a change that needs a new register or
state cannot be made in the metal layers alone. It needs a functional ECO
with new cells, as release 1.1 and the 1.0 GHz part of release 2.1 were
made. Release 2.1 of the grade uses 11 spares in groups g25, g23 and g6, and
the column ``use`` of its ``spare_cells.tsv`` names the function of each
(run ``ctu_1g1_status``).

Power
~~~~~

The workload draws 195.7 mW at 909 ps, against 178.2 mW at 1.0 GHz, and the
macros count 5.5 mW and 1.65 mW while accessed. With the feed of section
Power the drop reads:

================================  ============  ==========  ==========
feed of each M9 pin               strap pitch   VDD drop    VSS drop
================================  ============  ==========  ==========
five points (sign-off)            46 um         2.78%       2.06%
three points                      92 um         3.11%       2.23%
================================  ============  ==========  ==========

``make grade-ir-wide`` gives the second row. At 46 um the grade meets the 3%
of the specification with 0.22 points to spare on VDD, and at 92 um it misses
by 0.11 points. The grade is therefore a drop-in for release 1.0 and 1.1 only
where your Pad straps cross the block every 46 um, as section Power
describes. If your grid runs them every 92 um, which holds for releases 1.0
and 1.1, the grade needs a finer grid of your own over it, or a new block
grid. As for the other parts, the drop is worst at the weights macro W near
the south edge.

Release 2.1 and errata
----------------------

Release 2.1 fixes three faults of ``STATUS`` in both parts, in the 1.0 GHz
part by a functional ECO of release 1.1's layout and in the grade by a
metal-only ECO on release 2.0's spares (run records ``status_fix``,
``ctu_status`` and ``ctu_1g1_status``). Its pins, outline, LEF views,
clock tree and boundary timing are those of the layout that it changes, so
it drops into the same slot. Releases 1.0, 1.1 and 2.0 stay as released, with
these errata and the software workaround for each:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - fault
     - what releases 1.0 to 2.0 do
     - severity
     - workaround
   * - R26
     - After a ``CONTROL`` start write, ``STATUS`` keeps showing the previous
       run as done (``mbist_busy`` 0, ``mbist_done`` 1, with ``MBIST_FAIL`` of
       that run) until the run starts. The start waits for an idle engine, so
       behind queued updates this lasts hundreds of cycles, and under output
       backpressure it has no bound.
     - serious
     - After a start write, poll until ``mbist_busy`` reads 1, then until
       ``mbist_done`` reads 1, and read ``MBIST_FAIL`` only then. Send the
       start with no anchor or delta queued and ``out_ready`` high, so that
       the run starts within a few cycles, since otherwise the wait for
       ``mbist_busy`` has no bound.
   * - R27
     - ``engine_busy`` reads 0 from a delta's last word until the sequencer
       queues it, 4 cycles later, so a read right behind a delta shows an
       idle engine and the update follows about 175 cycles later.
     - serious
     - Trust ``engine_busy`` = 0 only from a read whose header moves at
       least 8 cycles after the last word of the last delta, or wait for the
       last expected update packet at the output before a reset or a clock
       stop. The block needs 2 of these cycles in every state (see below).
   * - R28
     - A ``sym_strobe`` pulse sampled at edge L+3 of a reset counts in
       ``SYMBOLS`` and flips the half once the reset ends.
     - minor
     - Keep ``sym_strobe`` low while ``rst_n`` is low and for 4 cycles after
       it rises.

The rule of R27 holds in every state of the block with 6 cycles to spare.
In releases 1.0 to 2.0, ``engine_busy`` is the sequencer's ``entry_valid[0]``.
If the last word of a delta moves at the input at rising edge P, the delta
is in the sequencer's queue from edge P + 4, and no step on the way can
wait:

======== ========================================== ===========================================================
edge     step                                       what keeps it on time
======== ========================================== ===========================================================
P        the last word moves                        The input lets the last word of a delta in only while the
                                                    sequencer's window is open, which needs an empty queue or
                                                    one update in its last 20 tile reads of phase E or in its
                                                    write-back.
P + 1    the ingress takes it and sets              At most one word waits ahead of it, and that word is taken
         ``push_pending``                           in the cycle before. An anchor's last tile is written before
                                                    the first factor word is taken.
P + 2    its factor write ends                      With the window open every queued update is loaded, so the
                                                    factor loader stays idle until this delta is pushed and
                                                    holds neither a factor bank nor the weights macro.
P + 3    the ingress pushes the delta               The weights were written at most two cycles after the
                                                    header was taken, eight words earlier.
P + 4    the queue holds the delta                  The push has no condition.
======== ========================================== ===========================================================

A read whose header moves at edge P + k is taken by the configuration
registers at edge P + k + 2 at the earliest and samples ``STATUS`` in the
cycle after it, so it finds the delta for every k of 2 or more. With k = 1
it samples after edge P + 3 and reads 0 unless another update is still in
the queue then, so an update ahead that leaves the queue at edge P + 3 or
earlier gives 0 as well. The factor loader and an anchor in progress hold
only the words ahead of a delta's last word, which then waits at the input
for the window. Output backpressure holds phase E and the read responses,
which makes a read later, never earlier. A read sent ahead of the delta that
waits in the configuration registers behind responses held at the output
can still sample before edge P + 4, and then reads 0. Release 2.1 shows the
delta from edge P + 1 on. The testbench reads ``STATUS`` 1 and 2 cycles
behind a delta in each of these states, and reads held from before a delta,
on release 1.1's RTL and on release 2.1's (testbench notes, section Reads
right behind a delta).

Release 3.0
-----------

Release 3.0 is a low-power revision of the 1.0 GHz part for the same slot:
release 2.1's RTL with each macro's clock gated by its enable, laid out
again on release 1.0's outline, pins and macro places, with spare cells (run
record ``ctu_lp``; Coastline-CTU specification, section Release 3.0: macro
clock gating). Its function, registers, cycle figures and errata are those of
release 2.1. Take its views from its own hand-off folder (``make
lp-handoff``, ``build/ctu_lp/handoff/``).

Views
~~~~~

The abstract is the same file as release 1.1's, so the die, every pin and
its shape, the supply straps and the M7 reservation are unchanged. The other
views change:

======================  ==========================================================
view                    change from release 2.1 of the 1.0 GHz part
======================  ==========================================================
``ctu.v``               a new netlist, with 20 macro clock gates and 560 spare
                        cells and ties
``ctu_slow.lib``,       a new tree, so new port arcs; area 37,047.490 um2
``ctu_fast.lib``
``scan_chains.tsv``     the same 32 chain lengths, in a new order
``spare_cells.tsv``     new, as the grade's: 504 spares in 56 groups with ties
======================  ==========================================================

Against the flat netlist, every port arc agrees within 2.9 ps at SS and
3.1 ps at FF, and ``rst_n`` meets its 1,000 ps bound with 790.0 ps to spare
at SS. Generate scan patterns from this netlist and its ``scan_chains.tsv``.
The macro clock gates hold no flop, so scan, MBIST and the test groups are
as before.

Clock
~~~~~

Each macro's clock passes through its own gate, placed beside the macro's
clock pin, which opens only in the cycles where the macro is accessed. The
macros still lead the registers on a branch of their own, now by about 53 ps
at SS instead of 112 ps, because the paths into the gates' enables need the
time. Balance your tree to release 3.0's own insertion delay (``make
lp-clock-latency``), in which the macros are measured at their own clock
pins, behind the gates:

======  =========  =======  ========  =========  ========
corner  sinks      count    min (ps)  mean (ps)  max (ps)
======  =========  =======  ========  =========  ========
SS      registers  9,865    282.8     295.9      314.7
SS      macros     20       237.1     243.2      250.0
FF      registers  9,865    174.7     184.0      198.8
FF      macros     20       152.2     157.3      162.9
======  =========  =======  ========  =========  ========

Power
~~~~~

The workload draws 125.5 mW at 1.0 GHz, against 178.2 mW in release 2.1.
With the feed of section Power the drop reads:

================================  ============  ==========  ==========
feed of each M9 pin               strap pitch   VDD drop    VSS drop
================================  ============  ==========  ==========
five points (sign-off)            46 um         1.10%       0.85%
three points                      92 um         1.47%       1.20%
================================  ============  ==========  ==========

``make ir-wide FEED_CONFIG=signoff/ctu_lp.toml FEED_RUN=lp_wide
DOC_BUILD=build/integration-lp`` gives the second row, on the signed-off
layout of run ``ctu_lp`` (final DEF ``d3b7c9c4...``). Release 3.0 therefore
holds the 3% at either pitch, with more to spare than releases 1.0 and 1.1.
Of the saving, 52 mW is the clock energy that the kit's macro views
charge on every edge of an idle macro's clock pin. A compiler SRAM draws much
less on an idle edge, so with real macros expect a smaller saving and a
drop nearer release 2.1's.

Spare cells
~~~~~~~~~~~

``spare_cells.tsv`` lists the spares as for the grade (section The 1.1 GHz
grade, Spare cells): 504 spares in 56 groups, 44 over the middle band and 6
along each of the west and east edges, with their places in release 3.0's
final layout.

Release 3.1
-----------

Release 3.1 is the 1.1 GHz grade's low-power revision for the same slot:
release 3.0's RTL laid out again at 909 ps with the grade's synthesis, on
release 1.0's outline, pins and macro places, with spare cells (run record
``ctu_1g1_lp``; Coastline-CTU specification, section Release 3.1: the 1.1 GHz
grade with gated macro clocks). Its function, registers and cycle figures are
release 3.0's, and its clock, link budgets and timing at the boundary are the
grade's (section The 1.1 GHz grade). Take its views from its own hand-off
folder (``make grade-lp-handoff``, ``build/ctu_1g1_lp/handoff/``).

The abstract is the same file as release 1.1's, 3.0's and the grade's. The
netlist holds the 20 macro clock gates and 560 spare cells and ties, the
Liberty views give an area of 37,422.590 um2, and every port arc agrees
with the flat netlist within 2.6 ps at SS and 2.8 ps at FF.
``spare_cells.tsv`` lists 504 spares in 56 groups, as for the grade.

Each macro's clock passes through its own gate, as in release 3.0, and the
macros lead the registers by about 55 ps at SS. Balance your tree to release
3.1's own insertion delay (``make grade-lp-clock-latency``), in which the
macros are measured at their own clock pins, behind the gates:

======  =========  =======  ========  =========  ========
corner  sinks      count    min (ps)  mean (ps)  max (ps)
======  =========  =======  ========  =========  ========
SS      registers  9,865    273.6     283.4      297.6
SS      macros     20       220.6     228.4      234.6
FF      registers  9,865    167.1     174.6      182.4
FF      macros     20       140.6     146.7      153.1
======  =========  =======  ========  =========  ========

The workload draws 138.9 mW at 909 ps, against 195.7 mW in release 2.1 of
the grade. With the feed of section Power the drop reads:

================================  ============  ==========  ==========
feed of each M9 pin               strap pitch   VDD drop    VSS drop
================================  ============  ==========  ==========
five points (sign-off)            46 um         1.20%       0.98%
three points                      92 um         1.63%       1.45%
================================  ============  ==========  ==========

``make grade-lp-ir-wide`` gives the second row, and ``make signoff`` fails
if either rail is over 3%. Release 3.1 therefore drops into release 1.0's
slot at either strap pitch. As for release 3.0, the saving is the clock
energy that the kit's macro views charge on an idle edge, so with compiler
SRAMs expect a smaller saving and a drop nearer release 2.1's.

Release 4.0
-----------

Release 4.0 is the compact part: release 3.0's RTL at 1.0 GHz on a floorplan
of its own, for the revised slot of at most 64,561 um2 (run record
``ctu_compact``; Coastline-CTU specification, section Release 4.0: the
compact part). Its function, registers, cycle figures, modes, scan and
MBIST are release 3.0's, and so are the limits and budgets at the
boundary. Take its views from its own hand-off folder (``make
compact-handoff``, ``build/ctu_compact/handoff/``); none of the earlier
parts' views fits it.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 291.600 x 219.240 um (63,930.4 um2) and the core 289.440 x
217.080 um, 1.08 um inside it on every side, with the origin at the die's
south-west corner. The ports and the order of the pins along each edge are
release 1.0's, so your buses keep their bit order, but every position is
new: the input link on the west edge and the output link on the east edge
at the same heights, 89.388 to 129.852 um, at 0.31 um pitch; the 69 south
pins between x = 159.324 and 179.340 um at about 0.29 um pitch, with ``clk``
among the ``scan_in`` pins. The table lists every pin of the compact part,
written by ``make compact-pins`` from its final DEF:

.. include:: pins_compact.rst

The M7 reservation is release 1.0's, 32 of every 96 tracks, 2.048 um of
every 6.144 um counted from the die's west edge, over the whole die; 48
stripes. The supply pins are M9 straps north to south over the whole die
every 10.8 um: 27 of VDD at x = 8.48 to 289.28 um and 27 of VSS at x = 3.08
to 283.88 um.

Views
~~~~~

======================  ==========================================================
view                    change from release 3.0
======================  ==========================================================
``ctu.lef``             new outline and pin places, same pins and layers
``ctu.v``               a new netlist, with the 20 macro clock gates and 560
                        spare cells and ties
``ctu_slow.lib``,       a new tree and new port arcs
``ctu_fast.lib``
``scan_chains.tsv``     the same 32 chain lengths, in a new order
``macros.tsv``          new macro places: two rows of five facing pairs, the
                        north row flush with the core's east side
``spare_cells.tsv``     504 spares in 56 groups over the new core
======================  ==========================================================

Against the flat netlist every port arc agrees within 2.4 ps at SS and
2.6 ps at FF.

Clock
~~~~~

The clock root sits above the south opening, as before, and each macro's
clock passes through its own gate. The macros lead the registers by about
66 ps at SS and 41 ps at FF. Balance your tree to release 4.0's own
insertion delay (``make compact-clock-latency``), the macros measured at
their own clock pins behind the gates:

======  =========  =======  ========  =========  ========
corner  sinks      count    min (ps)  mean (ps)  max (ps)
======  =========  =======  ========  =========  ========
SS      registers  9,865    294.2     306.7      323.8
SS      macros     20       238.6     240.3      242.7
FF      registers  9,865    177.1     190.5      200.6
FF      macros     20       146.6     149.1      151.8
======  =========  =======  ========  =========  ========

Power
~~~~~

The workload draws 125.8 mW at 1.0 GHz, as release 3.0. The SoC's straps
cross the M9 pins along the die's shorter, north to south dimension; with
Pad straps every 46 um, centre each VDD and VSS pair on y = 17.6, 63.6,
109.6, 155.6 and 201.6 um in the block's coordinates, and at twice the
pitch on y = 17.6, 109.6 and 201.6 um:

================================  ============  ==========  ==========
feed of each M9 pin               strap pitch   VDD drop    VSS drop
================================  ============  ==========  ==========
five points (sign-off)            46 um         1.69%       1.49%
three points                      92 um         1.76%       1.76%
================================  ============  ==========  ==========

``make compact-ir-wide`` gives the second row, and ``make signoff`` fails
if either rail is over 3%. The drop is worst at the clock root under the
south opening, below the lowest feed points.

Release 4.1 and errata
----------------------

Release 4.1 makes the configuration registers take a write while a read
response is held, so that a ``CONTROL`` clear right behind reads no longer
erases the count of a malformed packet that follows it (run record
``order_fix``; Coastline-CTU specification, section Release 4.1:
configuration writes behind held responses). It comes as three parts, each
the layout of release 3.0, 3.1 or 4.0 with two of its spare gates rewired in
the metal layers. Every cell, the outline, the pins, the clock tree and the
boundary budgets stay those of the layout that a part changes, so each part
drops into the slot of that release with the same abstract, and the sections
of that release above hold for it. Take each part's views from its own
hand-off folder:

=======================  ================  =====================================  ================
part                     changes           hand-off folder                        port arcs, SS/FF
=======================  ================  =====================================  ================
``ctu_lp_order``         release 3.0       ``build/ctu_lp_order/handoff/``        2.9/3.1 ps
                                           (``make lp-order-handoff``)
``ctu_1g1_lp_order``     release 3.1       ``build/ctu_1g1_lp_order/handoff/``    2.6/2.8 ps
                                           (``make grade-lp-order-handoff``)
``ctu_compact_order``    release 4.0       ``build/ctu_compact_order/handoff/``   2.4/2.6 ps
                                           (``make compact-order-handoff``)
=======================  ================  =====================================  ================

In every part the abstract is the same file as that of the release that it
changes, and so are the scan chain and macro tables. The netlist differs by
the pins of the two spares in use, and the spare table marks them with the
function that they carry (``ready_nand`` or ``ready_nor``). The Liberty
views differ from those of the release that a part changes by at most
0.03 ps in any arc, except the 1.1 GHz part's slow view: its minimum period
is 875.6 ps against 871.9 ps for release 3.1, since the clear path through
the new NAND2 is now the worst path of the flow's own timing at SS.

Releases 1.0 to 4.0 stay as released, with this erratum besides those of
section Release 2.1 and errata:

.. list-table::
   :header-rows: 1
   :widths: 12 42 8 38

   * - fault
     - what releases 1.0 to 4.0 do
     - severity
     - workaround
   * - clear behind reads
     - The configuration registers take a write only while their response
       register is empty, but the ingress counts a malformed packet as soon
       as its header arrives. With two or three reads right ahead of a
       ``CONTROL`` clear, or with responses held at the output, the clear
       waits behind a response, the malformed packet that follows it is
       counted first, and the clear then erases that count:
       ``BAD_PACKETS`` reads 0 after the packet. ``DROPPED_DELTAS`` is not
       affected, since a delta header waits behind a pending write.
     - minor
     - Send a configuration read between a clear and the next packet. The
       read waits behind the clear, and every packet behind the read waits
       for it.

Choosing a part by slot
-----------------------

===================================  ==============================  ===========================
slot                                 part                            why
===================================  ==============================  ===========================
release 1.0's, 308.934 x 232.200 um  release 4.1 on 3.0 (1.0 GHz,    the same abstract as every
                                     ``ctu_lp_order``) or on 3.1     part before 4.0
                                     (1.1 GHz,
                                     ``ctu_1g1_lp_order``), or an
                                     earlier part of the clock you
                                     need
the revised slot, at most 64,561     release 4.1 on 4.0 (1.0 GHz,    the only part whose die
um2 (90% of release 1.0's)           ``ctu_compact_order``)          fits, with release 4.0's
                                                                     abstract; there is no
                                                                     1.1 GHz part for it
===================================  ==============================  ===========================

Release 4.0 and its part of release 4.1 have their own outline and pin
places, so they do not drop into release 1.0's slot without moving your
buses' pins, and no earlier part fits the revised slot.

Choosing a part by strap pitch
------------------------------

Every part before release 4.0 fits release 1.0's slot with the same
abstract. What decides whether a part drops into your grid is the pitch of
your Pad straps over the block (section Power):

==================================  ==========  =========  ==============================
part                                clock       46 um      92 um
==================================  ==========  =========  ==============================
releases 1.0, 1.1, 2.1 (1.0 GHz)    1.0 GHz     2.53%      2.84%
release 3.0                         1.0 GHz     1.10%      1.47%
grade, releases 2.0 and 2.1         1.1 GHz     2.78%      3.11%, over the 3%
release 3.1                         1.1 GHz     1.20%      1.63%
release 4.0, its own slot           1.0 GHz     1.69%      1.76%
release 4.1, on 3.0                 1.0 GHz     1.10%      1.47%
release 4.1, on 3.1                 1.1 GHz     1.20%      1.63%
release 4.1, on 4.0, its own slot   1.0 GHz     1.69%      1.76%
==================================  ==========  =========  ==============================

The figures are the VDD drop, which is the larger on every part. With straps
every 92 um, take release 4.1 on 3.0 or 3.1, or a 1.0 GHz part of an earlier
release. The grade of releases 2.0 and 2.1 needs straps every 46 um.

Estimates
---------

The fakeram macros have a typical Liberty only, which the sign-off reads at
SS and at FF alike, with a 10% derate on their delays and checks. Every
figure that rests on a macro's own timing or power is therefore an estimate:

* The slack of every path into or out of a macro, in every mode and corner,
  and the worst of them that ``make check-macro-paths`` reports against a
  margin of 50 ps.
* The ``minimum_period`` arc of the Liberty views, as far as a macro path
  sets it, and the macros' share of their clock tree arcs.
* The insertion delay at the macros in section Clock, which rests on the
  macros' typical clock pin capacitance.
* The power and the IR drop in section Power, since the macros draw
  153.1 mW of the 178.2 mW, and release 3.0's saving, which is the macro
  views' clock energy.

The port arcs of the Liberty views do not pass through a macro, because
every port is registered.
