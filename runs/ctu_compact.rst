Release 4.0: the compact part
=============================

Release 4.0 lays release 3.0's RTL out at 1.0 GHz on a floorplan of its own
in the SoC's smaller slot, a die of at most 64,561 um2 (Coastline-CTU
specification, section Release 4.0: the compact part). Its sources are
release 3.0's patched copy (``make lp-sources``), its design description
``compact/design_compact.json``, and its layout runs release 1.0's stages
with the variables of ``compact/compact.mk`` into ``build/ctu_compact``, at 8
threads. The layout signed off here was built with the flow of commit
``f091478``, and its sign-off was recorded as the rows ``ctu_compact`` of
``runs/signoff.csv`` at commit ``7da068a``. Its final DEF has the SHA-256
``1f3371db...``.

Outline
-------

The floorplan script sizes the core from the slot
(``compact/arrangements/d_opening_by_columns.json``): 804 rows give a
289.44 x 217.08 um core, exactly 4:3, with its top on the 48 nm macro grid,
and a 291.60 x 219.24 um die of 63,930.4 um2, 89.1% of release 1.0's. The
next row count on the grid, 812, would take 65,194 um2. The floorplan
states a utilization of 58.31% (macros 27,036.2 um2, cells after the scan
swap 9,338.5 um2 and taps 262.2 um2 over a core of 62,831.6 um2), which
``check-floorplan`` measures again on the placed design. At sign-off the
utilization is 60.2%; release 1.0 had 53.4%.

Arrangement
-----------

``make compact-crossings`` lays each candidate on the compact outline from
the netlist's query and counts the wires across each vertical cut of the
middle band, with the inverse bank select placed where the worst cut is
least. The bus widths come from the netlist (read words of 128 and 32 bits)
and the RTL's ports (write-back, anchor, factor, output and delta write
words of 128 bits, weight write of 32):

.. code-block:: text

   candidate            core (um)       band (um) adjusted M4+M6 select x worst cut x inverse banks wires share gate 70%
   a_release_1_order    289.44 x 217.08 49.08     1512           192.3    192.6       7             1152  76.2% fail
   b_aligned_columns    289.44 x 217.08 49.08     1512           200.3    163.6       5             1024  67.7% pass
   c_centred_north      289.44 x 217.08 49.08     1512           192.3    192.6       7             1152  76.2% fail
   d_opening_by_columns 289.44 x 217.08 49.08     1512           200.3    163.6       5             1024  67.7% pass
   release_1_0          306.77 x 230.04 62.04     1912           201.3    201.6       7             1152  60.3% pass

At A's and C's worst cut, seven inverse banks' reads and the write-back and
output words cross; in B and D two inverse columns of four banks each line
up north and south, and five banks' reads, the write-back, anchor and factor
words cross. ``make compact-crossings-fail`` shows the count failing when A
is the chosen arrangement.

``make compact-trial-candidates`` placed each candidate with the final
settings (the BIST box and density 0.55 below) at 4 threads and global
routed the placement before the clock tree:

==========  ===============================  ========================  ============
candidate   first routes' overflow           after the router's        short of
                                             passes                    tracks
==========  ===============================  ========================  ============
A           18,499 tracks on 8,630 edges     6 edges over adjusted     0
B           26,904 tracks on 14,238 edges    35 edges over adjusted    0
C           30,859 tracks on 12,947 edges    63 edges over adjusted    0
D           19,470 tracks on 9,652 edges     8 edges over adjusted     0
==========  ===============================  ========================  ============

No candidate left an edge short of physical tracks. A routes as well as D
in the trial but fails the count, so D is taken; B and C route worse.

Layouts tried
~~~~~~~~~~~~~

Each run below was judged at the trial route or at global route, with its
paths read, before the next. Trials are at 8 threads unless marked; the
overflow is edges over the adjusted capacity, none short of tracks in any.

==  ==================================  ==========  ======================  =====================================
#   arrangement and settings            trial       global route (first,    result
                                                    after repair)
==  ==================================  ==========  ======================  =====================================
1   B, density 0.6                      6           19, 18                  -40.8 ps after the routed repair in
                                                                            ``mbist``: the collar select's tree
                                                                            from the BIST controller, placed at
                                                                            x = 9 um with the ingress, to I9 and
                                                                            I10; out_data[46]'s port buffer 6.9 ps
                                                                            over the slew limit
2   B, BIST and sequencer in 40 and     249         --                      the boxes keep all other cells out,
    80 um wide boxes in the band                                            and the lanes went west
3   B, lanes in a box over the inverse  812         --                      the output streamer was pushed out to
    columns                                                                 the west edge
4   B, BIST and sequencer in 12 and     94          --                      congestion at the sequencer's box
    20 um boxes
5   4 with soft blockages over the      45          --
    north-west end and the opening
6   B, BIST box, north-west blockage    40          --
7   B, BIST box                         34          48, 297                 timing met (sign-off: every check but
                                                                            the record, 125.85 mW, 1.10% drop),
                                                                            but the repair's buffers crowded the
                                                                            band between the inverse columns
8   D, BIST box, density 0.6            18          30, 32                  routed repair +48.4 ps, hold +11.0 ps,
                                                                            102.8 ps into the macros after the tree
9   D, no box, density 0.6 (4 threads)  36          --
10  D, BIST box, density 0.55           8           16, 16                  routed repair +30.7 ps, 120.5 ps into
                                                                            the macros after the tree; sign-off
                                                                            failed the slew limit on two output
                                                                            port buffers (338 and 328 ps)
11  10 with the streamer in a 50 um     --          34, 56                  dropped
    box at the east end
12  10 with the output registers in an  --          64, 199                 dropped
    8 um box at the east edge
13  10 with the port buffer ECO         --          16, 16                  signed off
==  ==================================  ==========  ======================  =====================================

Run 13 is the signed-off layout. The BIST box holds the memory BIST
controller's 220 cells in 12 x 12 um at (144, 104) um, in the middle of
the band; its collar select drives all 20 collars. The lower density
spreads the cells further into the pin channels and the opening. Every box
is a fence that other cells must stay out of, so boxes of more than a few
hundred um2 pushed the lanes or the streamer away (runs 2, 3, 11, 12).

Pins
~~~~

The pin script puts release 1.0's pins in their order on the new outline:
132 west and 132 east pins over 41.1 um facing the band (0.31 um pitch), and
the 69 south pins over 20.0 um at 0.294 um pitch in the 28.6 um opening
between I8 and I9, with the flow's 4 um clearance (keep-out and pin margin)
on each side. The weights macro stays in the south row, since no row has
room for it with a pin channel; ``doc/pins_compact.rst`` is the pin table
from the final DEF.

Global routing
--------------

The global route of the layout ends its first route with 16 gcell edges one
track over the adjusted capacity and the incremental route of its repair
with 16, none short of tracks (release 3.0: 2 and 2). The router's first
routes carried 22,544 tracks of overflow on 10,714 edges before its passes.
The congestion report lists 15 edges after the first route and 16 after the
repair, 12 in the middle band, 3 along the north row and 1 along the south
row; 13 lie between x = 160 and 200 um, the cut west of the aligned inverse
columns that the count puts worst. ``doc/ctu_compact_congestion.png`` maps
them (``flow/congestion_map.py`` on the repair's report). Detailed routing
left no fault, and this is pending row ``global_route_overflow_compact``.

Macro paths before routing
--------------------------

``make compact-stage-macro-paths`` at SS, beside release 3.0's
(``make lp-stage-macro-paths``):

=====================================  ===========  ===========  ==========  ==========
stage                                  into macros  into gates   into        into gates
                                       ``func``     ``func``     macros      ``mbist``
                                                                 ``mbist``
=====================================  ===========  ===========  ==========  ==========
3.0, place                             179.4 ps     277.0 ps     -471.4 ps   -295.0 ps
3.0, clock tree                        69.7 ps      177.8 ps     21.2 ps     134.8 ps
3.0, sign-off                          129.2 ps     189.1 ps     97.4 ps     151.8 ps
4.0, place                             184.3 ps     334.8 ps     -358.7 ps   -238.4 ps
4.0, clock tree                        120.5 ps     197.7 ps     120.5 ps    153.2 ps
4.0, sign-off                          143.7 ps     210.9 ps     118.1 ps    158.4 ps
=====================================  ===========  ===========  ==========  ==========

As in release 3.0, ``mbist`` misses at placement until the clock tree stage
rebuilds the collar select's fan-out as a tree by place. The sign-off rows
come from ``check-macro-paths`` and ``check-macro-paths-mbist`` on the
signed-off layout; the worst read path out of a macro keeps 320.6 ps.

Port buffer ECO
---------------

The first sign-off of run 10 failed the slew limit on the port buffers of
``out_data[8]`` and ``[29]`` (338 and 328 ps against 320 ps at SS). The
streamer's registers of those bits stand about 160 um from the east edge,
and the port buffers are kept from repair, so that every port has at most
one buffer before its flop. The ``port_eco`` stage gave the 11 output port
buffers over 288 ps (the limit less the 10% margin) a BUFx4, legalized them
with every other cell held, and routed their nets alone: 0 routing faults,
the worst port buffer at 281.9 ps by the flow's extraction, setup +30.7 ps
and hold +10.8 ps. Run by hand on the same routed layout with a BUFx2 as
the "stronger" buffer, the stage fails as it must: ``output11366 on
out_data[13] still 335.8 ps over 320.0 ps``.

What holds the far output registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the signed-off layout (final DEF ``1f3371db...``), from the
database that the port buffer ECO started from (the ``eco`` stage, DEF
``0fb43520...``) and from the hand-off views, by ``make
compact-port-reach`` (``flow/port_reach.tcl`` and
``scripts/port_arcs.py``); no layout was built for it. Its tables stand in
``build/ctu_compact/port_reach/``, and were the same to the byte on the
database of the release run ``release_4_0``.

The streamer's output register of each bit, ``u_out_stream.out_word[b]``,
reads the bit's eight FIFO entries ``u_out_stream.entry[0..7][b]`` through
a multiplexer that the streamer's 16 control registers select (the read
pointer ``head_base``, ``out_valid``, ``offered_update``,
``offered_response``, ``valid_seen``, ``packet_open_seen`` and the rest),
together with the configuration's ``resp_valid``. Each entry reads one lane
result register ``u_lane_array.result[k][b]`` (several for bits 64 to 95),
enabled by the write pointer and the sequencer's credits. The control
stands at x = 111 to 119 um, beside what it exchanges with at the west end:

================================  ===================
registers                         mean place (x, y)
================================  ===================
``u_out_stream.head_base``        112, 99 um
``u_out_stream.write_pointer``    116, 104 um
``u_config.resp_valid``           98, 92 um
``u_sequencer.credits``           99, 90 um
``u_ingress.cfg_rd_valid``        95, 90 um
================================  ===================

Each bit's eight entries and its output register stand together, either
at the east pin or beside the control, and the pin pulls on them with one
net only. Of the 96 data bits that read a single lane result register, the
63 whose register stands east of x = 200 um all stand at their pins; of
the 33 whose register stands west of it (x = 100 to 191 um), 19 went west
to the control and 14 to the pins. ``out_first``, ``out_last`` and
``out_valid``, which read only the control and the entries, stand with the
control. So 22 of the 131 output ports of the streamer have their register
129 to 193 um from the pin, 76 within 10 um, and 33 between. For 21 of the
22 the port buffer stands 10 to 64 um from the register, so that the port
net carries the rest of the distance (78 to 172 um); ``out_valid``'s buffer
stands at the pin, and four repair buffers carry the 181 um before it.

The 11 ports of the ECO, with the register, the mean of its entries, its
lane result register and the buffer as (x, y) in um, the distance from the
register to the pin, the port net's routed length before and after the
ECO, and the routed wire from the register to the buffer, in um, and two
reference ports:

==============  =========  ======  ========  ========  ========  ============  =========
port            register   to pin  entries   lane      buffer    port net,     register
                                             result              before,       to buffer
                                                                 after
==============  =========  ======  ========  ========  ========  ============  =========
out_data[8]     111, 97    185.2   109, 99   101, 64   132, 94   172.0, 171.9  23.9
out_data[29]    119, 100   173.0   109, 93   161, 44   130, 99   171.6, 171.5  10.2
out_data[31]    111, 93    187.4   115, 95   168, 44   137, 100  163.4, 163.5  31.2
out_data[13]    110, 102   188.5   109, 104  101, 61   145, 95   157.3, 157.3  41.3
out_data[26]    110, 98    181.9   107, 91   163, 42   134, 99   170.0, 169.9  23.1
out_data[30]    110, 93    188.4   108, 91   162, 43   141, 100  160.2, 160.2  36.7
out_first       110, 92    183.9   110, 100  --        150, 90   154.0, 153.9  41.1
out_data[9]     110, 101   188.7   108, 103  110, 88   146, 94   155.2, 155.1  41.8
out_data[46]    175, 80    141.2   158, 84   101, 75   181, 88   140.3, 140.5  29.3
out_data[17]    111, 94    182.2   111, 94   161, 56   159, 96   143.6, 143.6  48.7
out_last        111, 102   193.0   111, 102  --        162, 90   140.1, 139.8  62.7
out_valid       113, 97    185.0   --        --        282, 90   9.2, 9.2      181.0
out_data[0]     289, 90    3.0     283, 91   223, 95   290, 90   1.7, 1.7      3.3
==============  =========  ======  ========  ========  ========  ============  =========

The ECO changed the port nets by at most 0.3 um: it widened the buffers in
place and routed the same nets again.

The hand-off views carry that wire. Each output's capacitance in a view is
the capacitance of its port net inside the block, 33.71 fF for
``out_data[8]`` against 0.16 fF for ``out_data[0]``, and the load axis of
its arcs from the clock starts there. At 2.88 fF of outside load and the
tables' first clock slew, the worst arc of ``out_data[8]`` gives 565.3 ps
at SS and 354.7 ps at FF, against 434.1 and 251.3 ps for ``out_data[0]``,
whose register stands 3 um from its pin. Over the 22 far ports the arcs
give 545.6 to 594.4 ps at SS (305.6 to 354.7 ps at FF), against 429.8 to
452.6 ps (249.6 to 260.1 ps) for the 76 within 10 um. Sign-off's output
setup slack in ``func`` at SS, against the 500 ps output budget, is 120.4
to 165.5 ps for the 22 and 263.6 to 286.9 ps for the 76
(``timing/func/SS/sta.tsv`` of release 4.0's sign-off in the release run
``release_4_0``, the same as in the ``--release`` run).

A later layout of the part could remove the cause: the control's place at
the west end, and lane result registers west of the middle. Keeping the 16
control registers in a small box at the east pins, or the lane result
registers east of x = 200 um, would leave each column one place to go.
Neither was tried. Runs 11 and 12 boxed the whole streamer (50 um) and the
130 output registers (8 um) instead, and their global routes ended with 56
and 199 edges after repair. The README's limits list it.

Sign-off
--------

``make compact-signoff`` ran ``signoff run signoff/ctu_compact.toml`` on the
layout (final DEF ``1f3371db...``) and every own check after it, in 32 min.
Sign-off failed only its record, before the rows were written; ``signoff
run signoff/ctu_compact.toml --record`` then ran the whole sign-off again,
wrote the rows ``ctu_compact`` and gave SIGNOFF PASS, in 2,454 s at 4
cores (``-j 4``) beside another sign-off. Excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  crossings    8 of 8 items passed, 174 s
   PASS  frozen       2 of 2 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  routing      6 of 6 items passed, 744 s
   PASS  bench        15 of 15 items passed, 831 s
   PASS  macros       11 of 11 items passed, 918 s
   PASS  rtl          7 of 7 items passed, 1046 s
   PASS  electrical   19 of 19 items passed, 1120 s
   PASS  parasitics   3 of 3 items passed, 1123 s
   PASS  corners      14 of 14 items passed, 1128 s
   PASS  slack        54 of 54 items passed, 1130 s
   PASS  power        3 of 3 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  exceptions   3 of 3 items passed, 1791 s
   PASS  clocks       15 of 15 items passed, 1791 s
   PASS  constrained  26 of 26 items passed, 1792 s
   PASS  sdc          29 of 29 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 2436 s
   PASS  mutants      2 of 2 items passed, 2438 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=248 bench_latency_cycles=296 bench_sweep_cycles=22602
     bench_busy_start_ns=3504 bench_busy_end_ns=71376 bench_mbist_cycles=5132
     synth_cells=54903 die_area_um2=63930 core_area_um2=62832 cell_area_um2=10504
     wire_length_um=1.0799e+06 power_mw=125.84 period_ns=1 setup_slack_ns=0.036676
     hold_slack_ns=0.008294 timed_endpoints=84742 exceptions=11 excepted_endpoints=8
     max_delays_ns=1
   SIGNOFF PASS ctu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ===========  ===========  ==========================
figure                         3.0          4.0          limit or goal
=============================  ===========  ===========  ==========================
die                            71,734.5     63,930.4     goal 64,561 um2, limit
                               um2          um2          71,735 um2
utilization (sign-off)         --           60.2%        --
setup, every mode, SS          +42.5 ps     +36.7 ps     0
hold, every mode, FF           +14.2 ps     +8.3 ps      0
power, workload at TT          125.54 mW    125.84 mW    goal 129.9 mW
of it in the macros            100.98 mW    100.98 mW
clock pin slew, TT             34.6 ps      36.5 ps      60 ps
static drop, 46 um feed        1.10%,       1.69%,       3% a rail
(VDD, VSS)                     0.85%        1.49%
static drop, 92 um feed        1.47%,       1.76%,       3% a rail
(VDD, VSS)                     1.20%        1.76%
cell area                      --           10,504 um2
=============================  ===========  ===========  ==========================

The shorter wires did not take the power below release 3.0's: the macros
draw the same 100.98 mW, and the logic 24.86 mW against 24.56 mW, with the
repair's buffers in the narrower band. The worst drop at the 46 um feed lies
at the bottom of the pin opening, at the clock root and the macro tree's
root buffers (157.5, 1.9 um), below the lowest feed points at y = 17.62 um;
at the 92 um feed (``make compact-ir-wide``, three points a pin) it rises
only to 1.76%.

Own checks on the signed-off layout:

======================================  ===================================================
check                                   result
======================================  ===================================================
``check-scan``                          32 chains of 385 or 386 flops, flushed in 780
                                        cycles, 12,633 bits, 0 wrong
``check-xprop``                         no unknown control output after reset, RTL and
                                        netlist
``check-macro-paths`` (``func``)        into macros 143.7 ps, out 320.6 ps, into gates
                                        210.9 ps; 2,664 of 2,664 within 1 ps of sign-off
``check-macro-paths-mbist``             into macros 118.1 ps, into gates 158.4 ps
``check-vt``                            SLVT 10.21% of 69,199 logic cells
``check-m7``                            0 shapes on the reserved tracks, 0 above M7
``check-floorplan``                     all passed: 58.31% utilization as stated, die in
                                        the slot, 28.64 um opening, 69 pins at 0.294 um;
                                        its three bad cases fail it
``check-spares``                        504 spares in 56 groups: 44 middle, 6 west, 6 east
``equivalence-points``                  the two registers proved
``compact-check-views``                 333 pins; port arcs within 2.4 ps at SS and 2.6 ps
                                        at FF; its three bad cases fail it
``compact-ir-wide``                     1.76% on each rail
======================================  ===================================================

The macro clock gates (``make compact-gate-timing``): delay 29.9 to 31.3 ps
at SS, 21.5 to 22.8 ps at TT and 16.7 to 17.9 ps at FF, slew at the macro
clock pins 28.2 to 29.5, 19.6 to 20.7 and 14.9 to 16.0 ps, and hold into the
macros 23.4 ps at FF. Insertion delay (``make compact-clock-latency``):

======  =========  =======  ========  =========  ========
corner  sinks      count    min (ps)  mean (ps)  max (ps)
======  =========  =======  ========  =========  ========
SS      registers  9,865    294.2     306.7      323.8
SS      macros     20       238.6     240.3      242.7
FF      registers  9,865    177.1     190.5      200.6
FF      macros     20       146.6     149.1      151.8
======  =========  =======  ========  =========  ========

The macros lead the registers by 66.4 ps at SS and 41.4 ps at FF (release
3.0: 52.7 and 26.7 ps), more than the 50 ps asked of the tree, since the
register tree from the opening's root is longer in the flatter band.

The worst setup path (``make compact-paths``) is release 3.0's limit, lane
1's product add from ``sum2[3][6]`` to ``product3[3][30]``, with 36.7 ps at
SS in ``func`` and ``mbist``; the worst hold path at FF is the scan input
``scan_in[28]`` into the collar of I12, with 10.7 ps in ``func``, and the
least over every mode is 8.3 ps, in ``scan_shift``.

Bench, coverage and mutants are release 3.0's, on the same RTL: update 248
cycles, latency 296, sweep 22,602 and MBIST 5,132, 100% of lines and 99.8%
of branches, 29 of 30 mutants and 20 of 20 control mutants killed.

Not checked or open
-------------------

- The global route ends with 16 edges over the adjusted capacity (pending
  row ``global_route_overflow_compact``), eight times release 3.0's 2.
- The crossing count places the bank select and lanes where its worst cut is
  least, which the placer does not do; in the layout most of the lanes stand
  west of the select column, between the delta and the inverse banks.
- The trial routes of the candidates ran at 4 threads, and B's overflow
  moved from 6 to 34 edges when only the 12 um BIST box was added, so the
  trials rank the candidates coarsely.
- The drop figures rest on the SoC feeding each M9 pin where its straps
  cross, five points 46 um apart about the die's middle (17.62 to
  201.62 um), or three at 92 um.
