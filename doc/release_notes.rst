Coastline-CTU release notes
===========================

Every release of Coastline-CTU up to 3.1 takes the same slot in the SoC, with
release 1.0's outline, pins, pin order and macro places; release 4.0 takes
the SoC's revised, smaller slot with a floorplan of its own and release
1.0's ports and pin order, and release 4.1 changes the layouts of 3.0, 3.1
and 4.0. Release 1.0 was laid out
from the RTL at 1.0 GHz. Each later release either changes a routed layout by
an ECO or lays the block out again, and release 2.0 added a second part for
the slot, the 1.1 GHz grade. The commit of each release below is the one
whose fresh clone its release run built and signed off. You find the targets
of the current parts, the three of release 4.1, in the README.

=======  ========  ==============================================  ===============  ===============
release  clock     change                                          release run      commit
=======  ========  ==============================================  ===============  ===============
1.0      1.0 GHz   the block, laid out from the RTL                ``release_1_0``  ``a6f52a5``
1.1      1.0 GHz   the reset, by a functional ECO of one gate on   ``release_1_1``  ``f3a7473``
                   release 1.0's layout
2.0      1.1 GHz   the grade, release 1.1's RTL laid out again at  ``release_2_0``  ``c522861``
                   909 ps with 504 spare cells
2.1      both      three ``STATUS`` faults, by a functional ECO    ``release_2_1``  ``f10a0e1``
                   at 1.0 GHz and a metal-only ECO of spare gates
                   in the grade
3.0      1.0 GHz   each macro's clock gated by its enable, laid    ``release_3_0``  ``3ce08bd``
                   out again with spare cells
3.1      1.1 GHz   release 3.0's RTL laid out again at 909 ps      ``release_3_1``  ``6024f1a``
4.0      1.0 GHz   release 3.0's RTL on a new floorplan in the     ``release_4_0``  ``f091478``
                   SoC's smaller slot, 89.1% of release 1.0's die
4.1      both      a configuration write taken while a response    ``release_4_1``  ``11c5ad0``
                   is held, by metal-only ECOs of spare gates on
                   the layouts of 3.0, 3.1 and 4.0
=======  ========  ==============================================  ===============  ===============

Release 1.0
-----------

Release 1.0 is the layout of commit ``a6f52a5``, and ``make signoff`` still
builds it and signs it off with ``signoff/ctu.toml`` (run ``release_1_0``).
The RTL is frozen (Coastline-CTU specification, section RTL freeze), and
every later release applies its changes as patches to a copy of it.

Its figures are those of run ``ctu_signoff`` (closure layout, RTL of commit
``15833d1``, flow of commit ``c540259``). They equal those of release 1.1 in
every row but the reset's, and section Release 2.0 gives them.

The floorplan picture of the README (``doc/ctu_floorplan.png``) is the
signed-off block of release 1.0 without its wires (run ``ctu_signoff``,
closure layout), drawn by ``make floorplan_picture`` from the final DEF,
which the ECO of 1.1 changes by one gate and no move. The 13 inverse banks
(I0 to I12), 6 delta banks (D0 to D5) and the weights macro W stand in two
rows, facing each other across the middle band that holds the lanes, the
solver and the control, with each memory collar in its macro's pin channel.
The input link's pins are on the west edge, the output link's on the east
edge, and the clock, reset, strobe, test and scan pins on the south edge.

Release 1.1
-----------

Release 1.1 changes only the reset. In release 1.0 a pulse on ``rst_n`` that
one clock edge samples released the ports in the cycle in which the core was
reset, so the output port could offer a word from before the reset (review
finding R20). The change and its bench steps are patches in ``eco/`` on the
frozen RTL and bench, and the ECO on the routed database added one gate
beside the reset synchronizer (run ``eco_reset``). The 1.1 bench fails on the
1.0 RTL, as ``make eco-bench-frozen`` checks.

Release 1.1 is the ECO'd layout of commit ``f3a7473``. From a fresh clone of
that commit, ``make signoff`` rebuilt release 1.0's layout from the RTL and
gave **SIGNOFF PASS** on it, then applied the ECO and gave **SIGNOFF PASS**
on the ECO'd layout (``signoff/ctu_eco.toml``, the same locked limits with a
frozen comparison against release 1.0), with every own check passing on
both. ``make handoff`` wrote the hand-off folder from the ECO'd layout,
``make check-views`` passed, and ``signoff run signoff/ctu_eco.toml
--release`` gave SIGNOFF PASS (run ``release_1_1``).

The commits of release 1.1 after ``f3a7473`` change records, documents and
the hand-off manifest. Those of release 2.0 change the constraints' text (the
period variable) and the flow's scripts, and its release run rebuilt the same
final DEFs of 1.0 and 1.1 and signed both off again.

The figures of release 1.1 are those of its ECO'd layout. Its sign-off was
recorded in ``runs/signoff.csv`` (rows ``ctu_eco``) at commit ``1aa680f`` and
repeated by the release run ``release_1_1``. Section Release 2.0 gives them
beside the grade's.

Release 2.0
-----------

Release 2.0 adds a second part for the same slot, the 1.1 GHz grade. It is
release 1.1's RTL laid out again at 909 ps on release 1.0's outline, pins and
macro places, with 504 spare cells. Releases 1.0 and 1.1 stay as they were.

The grade changes no RTL. Synthesis at 909 ps closes the lanes and the
reciprocal without a pipeline stage, the macro clock lead is cut from 100 to
50 ps for the paths into the macros, and the ``out_ready`` path closes by the
repair at the new clock (Coastline-CTU specification, section The 1.1 GHz
grade). Its sources are release 1.1's patched copy with the grade's own reset
steps, and its layout runs release 1.0's stages with the variables of
``grade/grade.mk``. ``signoff/ctu_1g1.toml`` includes the grade's locked
limits and the settings that all parts share (``signoff/ctu_common.toml``),
and freezes ports, pins, pin order and outline against release 1.0's final
DEF.

From a fresh clone of commit ``c522861``, ``make signoff`` rebuilt release
1.0's layout and release 1.1's ECO to their final DEFs of before
(``ff4ce5b4...``, ``75f22321...``) and gave **SIGNOFF PASS** on both, then
built the grade from the RTL and gave **SIGNOFF PASS** on it at 909 ps
(``signoff/ctu_1g1.toml``). Every own check passed on all three layouts, and
the grade's hand-off folder and view check passed. ``signoff run
signoff/ctu_1g1.toml --release`` gave SIGNOFF PASS (run ``release_2_0``).
Later commits change records, documents and the DEF reader of two own
checks, and no stage of any layout.

Figures of releases 1.1 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the grade come from its first layout, built with the flow of
commit ``d7ee22f``. Its sign-off was recorded as the rows ``ctu_1g1`` at
commit ``a3a8f50`` (run ``ctu_1g1``) and repeated by the release run
``release_2_0``. The grade's limits are release 1.1's with the clock at
909 ps, the link budgets in ps and the macro power scaled with the clock.
Bench figures of both parts come from the 1.1 bench and the grade's reset
steps on the same RTL.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1, 1.0 GHz
     - grade, 1.1 GHz
     - run
   * - clock, every mode, SS to FF
     - 1.0 GHz or 1.1 GHz, 5% OCV
     - setup +36.1 ps at SS, hold +14.9 ps at FF
     - setup +43.1 ps at SS, hold +12.4 ps at FF
     - ``release_1_1``; ``ctu_1g1``, ``release_2_0``
   * - scan shift
     - 100 MHz
     - setup +4.60 ns, hold +14.9 ps
     - setup +4.53 ns, hold +12.4 ps
     - as above
   * - port budgets
     - 400 ps west and south inputs, 500 ps east and ``scan_out``
     - met
     - met, unchanged in ps
     - as above
   * - reset
     - a reset clears every packet, and no port moves while the logic
       behind it is in reset
     - ports held low from the third edge that samples ``rst_n`` low until
       the core leaves reset, 2 cycles minimum
     - the same, and pulses shorter than a period and resets during an
       update or MBIST pass
     - bench ``test=reset``; ``eco-bench-pulses``
   * - ECO on the 1.0 layout
     - only what the change needs
     - 1 cell added, 3 nets rerouted, nothing moved
     - --
     - ``eco_reset``
   * - update, four lanes
     - 260 cycles
     - 248
     - 248
     - bench ``test=workload``
   * - latency, last factor word to last output word
     - 340 cycles
     - 296
     - 296
     - bench ``test=workload``
   * - sweep of 91 sub-bands
     - 35,700 cycles
     - 22,602
     - 22,602
     - bench ``test=workload``
   * - MBIST, March C- on 20 macros, 10 at once
     - 10,000 cycles
     - 5,132
     - 5,132
     - bench ``test=mbist``
   * - per-macro MBIST pass/fail
     - one bit per macro
     - each of the 20 bits tied to its own macro
     - the same RTL
     - ``mbist_bits``
   * - macro path setup slack in ``func`` at SS
     - 50 ps
     - 109.3 ps into, 353.8 ps out of the macros
     - 109.9 ps into, 126.0 ps out
     - ``check-macro-paths``
   * - scan chains
     - at most 500 flops
     - 32 chains of 385 or 386, flushed in simulation
     - the same
     - ``check-scan``
   * - spare cells
     - about 1% of the cells
     - none
     - 504 in 56 groups, tied, listed in the hand-off
     - ``check-spares``
   * - cells
     - about 50,000
     - 54,763 after synthesis
     - 57,422 after synthesis
     - ``synthesis``; ``ctu_1g1``
   * - outline, pins, pin order
     - die at most 71,735 um2, the grade in release 1.0's slot
     - 308.934 x 232.200 um, 71,734 um2
     - the same, checked against release 1.0's DEF
     - sign-off ``frozen``
   * - SLVT share
     - at most 25%
     - 13.98%
     - 14.04%
     - ``check-vt``
   * - static IR drop
     - 3% per rail
     - 2.53% VDD, 1.88% VSS
     - 2.78% VDD, 2.06% VSS
     - ``release_1_1``; ``ctu_1g1``
   * - power, workload
     - --
     - 178.2 mW
     - 195.7 mW
     - sign-off ``power``
   * - M7 reservation
     - 32 of 96 tracks free
     - no wire on them, no signal above M7
     - the same
     - ``check-m7``
   * - DRC, LVS
     - no error beyond a stock block's
     - none
     - none
     - sign-off
   * - RTL to netlist
     - proved equal
     - all proved, two of them by the project's own proof
     - the same
     - sign-off ``equiv``, ``rtl``; ``equivalence-points``
   * - hand-off views
     - agree with the layout
     - port arcs within 2.9 ps at SS, 3.1 ps at FF of the flat netlist
     - within 2.4 ps at SS, 2.5 ps at FF, LEF equal to 1.1's
     - ``handoff_views``; ``grade-check-views``
   * - coverage
     - 90% lines and branches
     - 100% lines, 99.8% branches
     - 100% lines, 99.8% branches
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off

Release 2.1
-----------

Release 2.1 fixes three faults of the ``STATUS`` register in both parts
without a new layout (review findings R26 to R28, run record
``status_fix``). After a ``CONTROL`` start write the register showed the
previous MBIST run as done until the new run started, ``engine_busy`` read 0
for 4 cycles behind a delta's last word, and a strobe sampled at the last
edge of a reset was counted. The change is ``status/rtl.patch`` with bench
steps in ``status/tb.patch``, on release 1.1's patches, and adds no flop.
The new steps fail on release 1.1's RTL, which release 2.0 shares
(``make status-bench-frozen``), and pass on the fixed RTL at both clocks.

The 1.0 GHz part takes the fix by a functional ECO on release 1.1's routed
layout (``status/ctu_status.mk``, ``signoff/ctu_status.toml``, run
``ctu_status``). The grade takes it by rewiring 11 spare gates of release
2.0's layout in the metal layers alone, with no cell added, moved or resized
and every other net's wires unchanged (``status/grade_status.mk``,
``signoff/ctu_1g1_status.toml``, run ``ctu_1g1_status``).

From a fresh clone of commit ``f10a0e1``, ``make signoff`` rebuilt the final
DEFs of releases 1.0, 1.1 and 2.0, built both 2.1 layouts to the DEFs of
their records and gave **SIGNOFF PASS** on release 1.0 and on both 2.1
layouts (``signoff/ctu_status.toml``, ``signoff/ctu_1g1_status.toml``), with
every own check, hand-off folder and view check passing. Its sign-off runs
of releases 1.1 and 2.0 were killed by the out-of-memory killer while
another sign-off ran beside them. ``make eco-signoff`` and ``make
grade-signoff``, run again alone on the same build, gave SIGNOFF PASS.
``signoff run ... --release`` gave SIGNOFF PASS on both 2.1 configurations
(run ``release_2_1``).

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The table sets release 2.1 against the layouts that it changes. Its figures
come from the sign-off of each configuration, recorded as the rows
``ctu_status`` and ``ctu_1g1_status`` in ``runs/signoff.csv`` (runs
``ctu_status``, ``ctu_1g1_status``) and repeated by the release run
``release_2_1``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 2.1, 1.0 GHz (from 1.1)
     - 2.1, 1.1 GHz grade (from 2.0)
     - run
   * - ``STATUS`` behind a start write, a delta and a reset
     - interface, section Registers; specification, section Reset
     - new bench steps pass, and fail on the 1.1 RTL
     - the same
     - ``status_fix``; ``status-bench-frozen``
   * - ECO
     - only what the change needs, the grade in metal alone
     - 6 cells added, none moved, removed or resized; 25 nets rerouted
     - 0 cells added, moved, removed or resized; 11 spares used; 25 nets
       rerouted, every other net's wires unchanged
     - ``ctu_status``; ``ctu_1g1_status``, ``check-wires``
   * - frozen against the start
     - ports, pins, pin order, outline; placement (1.0 GHz); base layers
       (grade); clock tree
     - pass
     - pass
     - sign-off ``frozen``
   * - clock, every mode, SS to FF
     - 1.0 GHz or 1.1 GHz
     - setup +36.1 ps, hold +14.9 ps, as 1.1
     - setup +42.9 ps, hold +12.4 ps (2.0: +43.1, +12.4)
     - sign-off
   * - slowest path through the fix
     - --
     - +261.5 ps (bit 4)
     - +84.3 ps (strobe, through two x1 spares)
     - ECO stage
   * - power, IR drop VDD / VSS
     - 3% per rail
     - 178.2 mW, 2.53% / 1.88%
     - 195.7 mW, 2.78% / 2.06%
     - sign-off
   * - SLVT share
     - at most 25%
     - 13.98%
     - 14.04%
     - ``check-vt``
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% lines, 99.8% branches; 29 of 30, 20 of 20
     - the same
     - sign-off
   * - hand-off views
     - agree with the layout
     - LEF equal to 1.1's, arcs within 2.9 / 3.1 ps
     - LEF equal to 2.0's, arcs within 2.4 / 2.5 ps
     - ``status-check-views``; ``grade-status-check-views``

Errata of releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0, 1.1 and 2.0 stay as released. If you integrate one of them,
the integration notes (section Release 2.1 and errata) give its errata and
the software workaround for each. Poll for ``mbist_busy`` to rise before
polling for ``mbist_done``, and trust ``engine_busy`` = 0 only from a read
sent at least 8 cycles after the last delta's last word.

Release 3.0
-----------

Release 3.0 is a low-power revision of the 1.0 GHz part for the same slot.
It is release 2.1's RTL with each macro's clock gated by its enable, laid
out again on release 1.0's outline, pins and macro places, with spare cells
(review findings R29 to R34, run record ``ctu_lp``). The change is
``lp/rtl.patch`` on release 2.1's patches. It places a macro clock gate,
``ctu_macro_clock_gate`` on the kit's ICGx8DC in its SLVT flavour with its
test enable tied low, in each collar beside the macro's clock pin. The bench
checks each macro's clock edges against its enabled cycles in every run
(``lp/tb.patch``), and fails every run on release 2.1's ungated RTL.

The first layout, with the gate's RVT flavour and the 100 ps macro lead,
missed ``mbist`` by 101 ps at the gates' enables. The SLVT gate and a 50 ps
lead, as in the grade, closed it with 151.8 ps to spare.

``signoff run signoff/ctu_lp.toml`` gives **SIGNOFF PASS** with the power
goal (125.5 mW against 129.9 mW), and every own check passes. ``signoff run
signoff/ctu_lp.toml --release`` gives SIGNOFF PASS. From a fresh clone of
commit ``3ce08bd``, ``make signoff`` rebuilt the final DEFs of releases 1.0,
1.1, 2.0 and both 2.1 layouts, built release 3.0 to the DEF of its record
(``d3b7c9c4...``) and gave **SIGNOFF PASS** on all six configurations with
every own check, hand-off folder and view check, in 7,867 s (run
``release_3_0``).

Figures of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The table sets release 3.0 against release 2.1 of the 1.0 GHz part. Release
3.0's figures come from the sign-off of its layout, built with the flow of
commit ``a2f3c8a`` and recorded as the rows ``ctu_lp`` in
``runs/signoff.csv`` at commit ``d107735`` (run ``ctu_lp``), and repeated by
the release run ``release_3_0``. Release 2.1's come from run ``ctu_status``.
The power was derived from release 2.1's figures and each macro's enable
cycles before the layout (Coastline-CTU specification, section Release 3.0:
macro clock gating), and the goal is that figure plus 3%.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 2.1, 1.0 GHz
     - 3.0
     - run
   * - power, workload at TT
     - 3.0: derived 126.1 mW + 3% = 129.9 mW
     - 178.2 mW
     - 125.5 mW
     - sign-off ``power``, ``goals``
   * - of it: macros
     - --
     - 153.1 mW (96.5 fixed, 53.8 clock pins, 2.8 other)
     - 101.0 mW (96.5 fixed, 1.7 clock pins, 2.8 other)
     - sign-off ``power``; ``make lp-ce-duty``
   * - of it: sequential, combinational, clock, leakage
     - --
     - 10.3, 10.3, 4.5, 2.7 mW
     - 10.3, 10.0, 4.2, 2.7 mW
     - sign-off ``power``
   * - clock, every mode, SS to FF
     - 1.0 GHz, 5% OCV
     - setup +36.1 ps, hold +14.9 ps
     - setup +42.5 ps, hold +14.2 ps
     - sign-off
   * - clock pin slew at TT
     - 60 ps
     - 35.2 ps at most
     - 34.6 ps at most; 19.6 to 20.7 ps at the macros, from the gates
     - sign-off ``clocks``; ``make lp-gate-timing``
   * - macro input setup in ``func`` at SS
     - 50 ps
     - 109.3 ps; ``ce_in`` 223.0 ps
     - 129.2 ps; gate enables 189.1 ps (151.8 ps in ``mbist``)
     - ``check-macro-paths``
   * - macro clock lead at SS, FF
     - --
     - about 112, 64 ps
     - 52.7, 26.7 ps
     - ``make lp-clock-latency``
   * - static IR drop
     - 3% per rail
     - 2.53% VDD, 1.88% VSS
     - 1.10% VDD, 0.85% VSS
     - sign-off ``ir``
   * - outline, pins, pin order
     - release 1.0's slot
     - unchanged
     - frozen against release 1.0's DEF; macros at 1.0's places; LEF equal
       to 1.1's
     - sign-off ``frozen``; ``lp-check-views``
   * - update, latency, sweep, MBIST
     - 260, 340, 35,700, 10,000 cycles
     - 248, 296, 22,602, 5,132
     - the same; each macro's clock edges equal its enabled cycles in every
       run
     - bench
   * - spare cells
     - about 1%
     - none
     - 504 in 56 groups, in the hand-off
     - ``check-spares``
   * - SLVT share
     - at most 25%
     - 13.98%
     - 9.38%
     - ``check-vt``
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% lines, 99.8% branches; 29 of 30, 20 of 20
     - the same; 9 of 9 hand mutants of the gate
     - sign-off; ``make lp-gate-mutants``

The saving rests on the kit's macro views, which charge 1.345 pJ on every
edge of a macro's clock pin whether or not the macro is enabled. A compiler
SRAM draws much less on an idle edge, so with real macros the saving would
be smaller. The part that holds for any macro is the switching of the gated
clock nets and of the tree that fed the macro pins, a few tenths of a
milliwatt.

Release 3.1
-----------

Release 3.1 is the 1.1 GHz grade with gated macro clocks: release 3.0's RTL
laid out again at 909 ps in release 1.0's slot, with the grade's synthesis,
50 ps macro clock lead and spare cells (review findings R35 to R38, run
record ``ctu_1g1_lp``). It changes no RTL and no bench beyond release 3.0's,
and takes release 3.0's patched sources with a design description of its own
at 0.909 ns. Its targets and figures are in the README.

The grade of releases 2.0 and 2.1 draws 195.7 mW and reads 3.11% of static
drop with the SoC's straps every 92 um, so it drops in only where the straps
are every 46 um. Release 3.1 draws 138.95 mW, against 138.47 mW derived
before the layout, and reads 1.20% at 46 um and 1.63% at 92 um, so it drops
in at either pitch (integration notes, section Choosing a part by strap
pitch).

After the first clock tree stage the macro inputs kept 19.6 ps in ``func``,
against the specification's 50 ps, because repair stops at the flow's 10 ps
margin. The tree and global route stages of release 3.1 repair with 70 ps of
setup uncertainty on the macro clock pins in ``func``, and the signed-off
layout keeps 136.4 ps into the macros and 146.7 ps into the gates' enables.

``signoff run signoff/ctu_1g1_lp.toml`` gives **SIGNOFF PASS** with the
power goal (138.95 mW against 142.6 mW), setup +46.0 ps at SS and hold
+10.9 ps at FF, and every own check passes. The global route's 7 gcell edges
over the adjusted capacity are listed as ``global_route_overflow_1g1_lp``.
``signoff run signoff/ctu_1g1_lp.toml --release`` gives SIGNOFF PASS. From a
fresh clone of commit ``6024f1a``, ``make signoff`` rebuilt the final DEFs
of releases 1.0 to 3.0, built release 3.1 to the DEF of its record
(``bad6d730...``) and gave **SIGNOFF PASS** on all seven configurations with
every own check, hand-off folder and view check, in 10,887 s (run
``release_3_1``).

Release 4.0
-----------

Release 4.0 is the compact part for the SoC's revised floorplan, which gives
each Coastline-CTU block at most 64,561 um2, 90% of release 1.0's die
(Coastline-CTU specification, section Release 4.0: the compact part; run
record ``ctu_compact``). It is release 3.0's RTL, with the macro clock gates,
at 1.0 GHz under the locked 1.0 GHz limits, on the first new floorplan since
release 1.0: a 291.60 x 219.24 um die (63,930.4 um2, 89.1%), the largest 4:3
core on the row and macro grids that fits the slot. The slot, not a
utilization, sets the outline, and the floorplan states its measured 58.3%.

The middle band between the macro rows is 79% of release 1.0's height, so
the arrangement was chosen by counting the wires across each vertical cut of
the band for four candidates before any placement. Release 1.0's order needs
76.2% of the adjusted M4 and M6 tracks at its worst cut; with the north row
flush east, two inverse columns of four banks line up and the worst cut
needs 67.7%, within the 70% asked. Of the two arrangements that pass, the one
with the pin opening beside the aligned columns (D) routed far better than
the one with the opening west of the inverse banks (B). The memory BIST
controller is held in a small box in the middle of the band, and a scripted
ECO on the routed layout gives the output port buffers over the slew limit a
stronger buffer. Ports and pin order are release 1.0's, with new pin places:
the links at 0.31 um pitch facing the band, the south pins at 0.29 um pitch.
The pin table and the feed points for the SoC are in the integration notes
(section Release 4.0).

``signoff run signoff/ctu_compact.toml`` gives **SIGNOFF PASS** with the die
goal (63,930.4 um2 against 64,561) and the power goal (125.84 mW against
129.9 mW), setup +36.7 ps at SS and hold +8.3 ps at FF, and every own check
passes. The static drop is 1.69% (VDD) and 1.49% (VSS) with the SoC's straps
every 46 um and 1.76% on each rail at 92 um. Its global route ends with 16
edges over the adjusted capacity, listed as
``global_route_overflow_compact``.

The release run (``runs/release_4_0.rst``) is one uninterrupted ``make
signoff`` on a fresh clone of commit ``956249a``: exit 0 in 11,453 s, at
most 29.7 GB resident for the whole run, SIGNOFF PASS on all eight layouts
with every own check and bad case, and every final DEF equal to its record.
It supersedes the composite first release run on ``f091478``, kept below it
in the record as history. The output registers that the port buffer ECO
serves are read in the run record (section What holds the far output
registers): 22 of the streamer's 131 stand 129 to 193 um from their pins,
beside the streamer's control at the west end, and the views' clock-to-output
carries their wire.

Release 4.1
-----------

Release 4.1 makes the configuration registers take a write while a read
response is held (Coastline-CTU specification, section Release 4.1:
configuration writes behind held responses; run record ``order_fix``). In
releases 1.0 to 4.0 a ``CONTROL`` clear right behind reads waits for the
response register, the ingress meanwhile counts a malformed packet that
follows the clear, and the clear then erases that count. The change is one
line of the configuration registers (``order/rtl.patch``) with four bench
steps (``order/tb.patch``) on release 3.0's patches. The steps fail on
release 3.0's RTL, where all four reads of ``BAD_PACKETS`` return 0 (``make
order-bench-frozen``), and pass on the fixed RTL at both clocks.

Each current part takes the fix without a new layout, on two spare gates of
its routed layout rewired in the metal layers, with no cell added, removed,
moved or resized and every other net's wires unchanged (``order/order.mk``,
``scripts/ready_spare_eco.py``, run records ``ctu_lp_order``,
``ctu_1g1_lp_order`` and ``ctu_compact_order``). ``signoff run`` with
``signoff/ctu_lp_order.toml``, ``signoff/ctu_1g1_lp_order.toml`` and
``signoff/ctu_compact_order.toml`` gives **SIGNOFF PASS** on each, against
the synthesis of the fixed RTL at its clock, and every own check passes.
Every figure of the README's table equals that of the release whose layout
the part changes.

The release run (``runs/release_4_1.rst``), on a fresh clone of commit
``11c5ad0``, rebuilt the layouts of releases 3.0, 3.1 and 4.0 and the three
parts to their recorded DEFs and gave SIGNOFF PASS on each part, with every
own check and bad case, in 8,627 s. ``make signoff`` of all eleven layouts
was not run for this release.

Releases 1.0 to 4.0 stay as released. The integration notes (section
Release 4.1 and errata) give the fault and its workaround, a read between a
clear and the next packet.

Open rows and known limits
--------------------------

Global routing overflow
~~~~~~~~~~~~~~~~~~~~~~~

These rows of ``signoff/pending`` stay open, since no sign-off check judges
them:

- Global routing of release 1.0 ends with 5 gcell edges one track over the
  router's adjusted capacity, in the middle band below the gap between I2
  and I3, though none is short of tracks and detailed routing is clean.
  Three fixes of its causes moved the last edges without removing them (run
  ``ctu_route``, closing section). The ECO routed three nets incrementally
  and left this global route as it was.
- Global routing of the grade ends with 14 such edges, in the middle band of
  the lanes, none short of tracks, and detailed routing is clean. A lower
  placement density removed them but left the collar write paths 75 ps
  short (run ``ctu_1g1``, section Global routing).
- The incremental global route of release 2.1's 1.0 GHz ECO ends with one
  such edge, which release 1.1's edit did not leave. It has free tracks and
  detailed routing is clean (run ``ctu_status``).
- Release 3.0's global route ends with no overflow after repair, but the
  incremental global route of its repair on extracted wires ends with 2 such
  edges, with free tracks. Detailed routing is clean (run ``ctu_lp``).
- Release 3.1's first route and the incremental route of its repair each end
  with 7 such edges, with free tracks, and detailed routing is clean (run
  ``ctu_1g1_lp``).
- Release 4.0's first route and the incremental route of its repair each end
  with 16 such edges, most across the middle band west of the aligned inverse
  columns, with free tracks, and detailed routing is clean (run
  ``ctu_compact``).

The ECOs of release 4.1 routed their six nets incrementally with no edge
over capacity, and left the global route of the layout that each changes as
it was, with the row of that layout.

Known limits
~~~~~~~~~~~~

These are the known limits of what was checked, for every release. The
README repeats, one line each, those that apply to release 3.0 or to the
grade.

- The IR drop assumes that the SoC feeds every M9 pin along its length (five
  points a pin, 46 um apart). The integration notes (section Power) say what
  the SoC must build, and give 2.84% and 2.03% with the feed points twice as
  far apart.
- The macros' Liberty is typical only, so every macro path figure, and every
  arc of the block's timing views that passes a macro, is an estimate.
- Sign-off's DRC deck ran on 149 of the die's 744 windows, its sampling for
  a die of this size.
- Sign-off's RTL check left two registers (``u_solver.sum1[1][1]`` and
  ``[2][1]``) to 20,000 random cycles. The project's own proof
  (``make equivalence-points``) proves both next states equal to the RTL,
  with ``scan_en`` and ``test_mode`` at 0 (run record ``equivalence``).
- The one surviving mutant (a reset value in the sequencer) is shown by the
  project's own proof to change no output.
- The bench injects a stuck data bit per macro only. Address and control
  faults of a macro are not injected, and the saturation of the 16-bit
  counters is not reached.
- Release 1.0's layout, which ``make signoff`` still builds, keeps the
  short-reset fault that 1.1 fixes. Its integration notes ask for ``rst_n``
  low for at least 4 cycles.
- The 1.1 bench's short resets all fall with the output held by
  ``out_ready``. The grade's reset steps add pulses shorter than a period
  and resets during an update and during MBIST, which pass on the grade and
  on release 1.1's RTL (``make eco-bench-pulses``). The simulation has no
  delays, so no pulse edge falls on a clock edge. The bench does not check
  that ``in_ready`` rises at edge L+4 of a reset, as the specification
  (section Reset) gives it.
- The ECO's fill and decap changes in row 342 are outside sign-off's frozen
  comparison, which leaves fill cells out. The ECO stage lists them (run
  ``eco_reset``).
- Release 1.1's worst setup path starts at ``out_ready``, whose budget
  leaves 36 ps, and the SoC's own timing of that port sets the real margin.
  In the grade, ``out_ready`` keeps 54.5 ps and the solver's first product
  limits at 43.1 ps (run record ``ctu_1g1_paths``).
- The grade's IR drop meets the 3% only with the SoC's straps every 46 um
  (2.78% on VDD). At twice that pitch, which releases 1.0 and 1.1 allow, it
  reads 3.11% (``make grade-ir-wide``), so the grade is a drop-in only at
  the finer pitch (integration notes, section The 1.1 GHz grade).
- The grade's views and figures come from its own layout. Its clock tree is
  shorter than release 1.1's, so its Liberty arcs and insertion delay differ
  (integration notes, section The 1.1 GHz grade).
- Of 21 mutants written by hand on release 2.1's new RTL lines, 20 are
  killed by release 2.1's bench. The last, ``engine_busy`` without its
  ``push_pending`` term, is killed by the errata steps
  (``make errata-mutant``). They hold a ``STATUS`` read in the configuration
  registers by output backpressure from before a delta and release it 1 or
  2 cycles after the delta's last word, with its expected value given by
  the step. Those steps run in a bench run of their own (``busy_reads``,
  ``signoff/ctu_errata.toml``), since the sign-off allows 12 runs a bench,
  so sign-off's coverage and mutant draw do not see them.
- The errata's rule for releases 1.0 to 2.0, trust ``engine_busy`` = 0 only
  from a read sent at least 8 cycles after a delta's last word, rests on a
  bound derived from release 1.1's RTL. The delta is in the queue 4 cycles
  after its last word in every state, so 2 cycles suffice (integration
  notes, section Release 2.1 and errata). The derivation was checked by
  simulation over the release runs and 240 random-traffic runs, and by bench
  steps 1 and 2 cycles behind a delta in each delaying state on release
  1.1's and 2.1's RTL (``make errata-bench``, ``make errata-bench-fixed``).
  It is not proved formally. A read sent before the delta and held behind
  responses at the output can still read 0 on those releases, which the
  rule does not cover.
- The functional ECO of the 1.0 GHz part in release 2.1 added a tie cell
  where one AND gate would have served, the router moved the wires of three
  neighbouring nets (25 nets rerouted in all), and its incremental global
  route ends with one gcell edge one track over capacity, listed in
  ``signoff/pending`` with the other overflow rows. Detailed routing is
  clean (run ``ctu_status``). Only the grade's metal-only ECO holds every
  other wire, as ``check-wires`` shows.
- Release 3.0's saving is the kit's macro views' clock energy on idle edges
  (52 mW), and on compiler SRAMs it would be smaller.
- The formal model of the clock gate keeps every gate open, so the inverse
  store proof does not see the macro gating, which the bench's clock-edge
  check covers instead.
- Of nine hand mutants of the gate, one (enable ``func_ce | test_ce``) is
  caught only from the random start of ``reset_random``, because after a
  reset ``func_ce`` is low whenever ``bist_sel`` is high (run ``ctu_lp``).
  That is reasoned, not proved.
- The macro gates' test enable is tied low, an exception to the
  specification's rule for clock gates (section Clock gating). No flop sits
  behind them, so scan is unchanged.
- Release 4.1's spare mapping compares 55 of the 237 next states behind the
  response flag on every combination of their leaves and the other 182 on
  65,536 random vectors. It is sign-off's equivalence check that proves each
  layout equal to the fixed RTL's synthesis.
- Release 4.1's bench steps hold the output for 40 cycles from before the
  reads. Other hold lengths and read counts were tried only in a debug build
  on release 3.0's RTL, outside the bench.
- In release 4.1's 1.1 GHz part the flow's own timing, on which the hand-off
  views are made, gives the clear path through the new NAND2 33.4 ps of
  setup slack at SS. The slow view's minimum period is therefore 875.6 ps,
  against 871.9 ps for release 3.1, while sign-off's extraction gives every
  path at least 46.0 ps (run ``ctu_1g1_lp_order``).

Layout pictures
---------------

Each routed layout is drawn from its final DEF into ``doc/``. The grade's
layouts have the same macros and pins as the 1.0 GHz part's.

============================  ===================================  ===============================
layout                        picture                              command
============================  ===================================  ===============================
1.0, floorplan without wires  ``doc/ctu_floorplan.png``            ``make floorplan_picture``
1.1                           ``doc/ctu_final.png``                ``make eco-picture``
2.0, the grade                ``doc/ctu_1g1_final.png``            ``make grade-picture``
2.1, 1.0 GHz                  ``doc/ctu_status_final.png``         ``make status-picture``
2.1, the grade                ``doc/ctu_1g1_status_final.png``     ``make grade-status-picture``
3.0                           ``doc/ctu_lp_final.png``             ``make lp-picture``
3.1                           ``doc/ctu_1g1_lp_final.png``         ``make grade-lp-picture``
4.0                           ``doc/ctu_compact_final.png``        ``make compact-picture``
4.1, on 3.0                   ``doc/ctu_lp_order_final.png``       ``make lp-order-picture``
4.1, on 3.1                   ``doc/ctu_1g1_lp_order_final.png``   ``make grade-lp-order-picture``
4.1, on 4.0                   ``doc/ctu_compact_order_final.png``  ``make compact-order-picture``
============================  ===================================  ===============================

Sources of the releases
-----------------------

Release 1.0's RTL and bench stay frozen in ``rtl/``, ``tb/`` and ``model/``.
Each later release keeps its changes in a folder of its own, whose
``README.rst`` names its files and targets.

=======  ==============  ============================================================
release  folder          content
=======  ==============  ============================================================
1.1      ``eco/``        the 1.1 patches of the RTL and the bench, and the design
                         descriptions of the patched and the frozen RTL under the
                         1.1 bench, and of the patched RTL under the grade's bench
2.0      ``grade/``      the 1.1 GHz grade's sources, variables and reset steps
2.1      ``status/``     release 2.1's patches of the RTL and the bench, the design
                         descriptions of the fixed RTL at both clocks and of
                         release 1.1's RTL under the 2.1 bench, and the make files
                         of both ECOs
3.0      ``lp/``         release 3.0's sources, variables and targets, and the
                         errata steps
3.1      ``lp/``         release 3.1's make file (``grade_lp.mk``) and design
                         description (``design_1g1_lp.json``)
4.0      ``compact/``    release 4.0's design description, arrangements and make
                         file
4.1      ``order/``      release 4.1's patches of the RTL and the bench, the
                         design descriptions of the fixed RTL at both clocks and of
                         release 3.0's RTL under the 4.1 bench, and the make file
                         of the three ECOs
=======  ==============  ============================================================

Commands of earlier releases
----------------------------

The README lists the commands of the current parts. You rebuild and check
the earlier releases with these:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make place``
     - synthesis to a placed, scan-stitched layout under ``build/ctu/``
   * - ``make eco-sources``
     - the patched copy of the RTL, bench and generator in
       ``build/ctu_eco/src/``
   * - ``make eco-gds``
     - the ECO of 1.1 on the routed layout of 1.0: synthesis of the patched
       RTL, the scan view, the ECO stage, final database and GDS under
       ``build/ctu_eco/``
   * - ``make eco-bench-frozen``
     - the 1.1 bench on the 1.0 RTL, which must fail
   * - ``make eco-signoff``
     - the sign-off of the ECO'd layout and the own checks on it
   * - ``make handoff``
     - the hand-off folder ``build/ctu_eco/handoff`` from the ECO'd layout:
       GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode,
       the scan chain and macro test tables and a manifest
   * - ``make check-views``
     - the hand-off views against each other and the port arcs of the
       Liberty views against the flat netlist
   * - ``make paths``
     - the worst paths of the signed-off layout by unit, after
       ``make signoff``
   * - ``make floorplan_picture``, ``make eco-picture``
     - ``doc/ctu_floorplan.png`` from release 1.0's final DEF, and the
       routed picture of 1.1
   * - ``make pins``, ``make clock-latency``, ``make ir-wide``
     - the pin table, clock insertion delay and IR drop at a wider feed of
       the integration notes
   * - ``make grade-gds``, ``make grade-signoff``
     - the 1.1 GHz grade's layout under ``build/ctu_1g1/``, and its sign-off
       and own checks
   * - ``make grade-handoff``, ``make grade-check-views``
     - the grade's hand-off folder ``build/ctu_1g1/handoff``, with
       ``spare_cells.tsv``, and its view check
   * - ``make grade-paths``, ``make grade-clock-latency``,
       ``make grade-ir-wide``
     - the grade's worst paths, clock insertion delay and IR drop at a wider
       feed
   * - ``make eco-bench-pulses``
     - the grade's reset steps on release 1.1's RTL
   * - ``make status-sources``, ``make status-bench-frozen``
     - release 2.1's patched copy in ``build/status/src/``, and its bench on
       release 1.1's RTL, which must fail
   * - ``make status-gds``, ``make status-signoff``
     - release 2.1 of the 1.0 GHz part, the functional ECO on release 1.1's
       layout under ``build/ctu_status/``, and its sign-off, own checks and
       hand-off with view check
   * - ``make grade-status-gds``, ``make grade-status-signoff``
     - release 2.1 of the grade, the spare-gate ECO on release 2.0's layout
       under ``build/ctu_1g1_status/``, and its sign-off and own checks,
       ``check-wires`` among them
   * - ``make grade-status-handoff``, ``make grade-status-check-views``
     - the grade's 2.1 hand-off folder, whose ``spare_cells.tsv`` names each
       used spare's function, and its view check
   * - ``make errata-bench``, ``make errata-bench-fixed``,
       ``make errata-mutant``
     - the errata's steps on ``engine_busy`` behind a delta on release 1.1's
       and 2.1's RTL, and the mutant that they must kill
   * - ``make lp-sources``, ``make lp-gds``
     - release 3.0's patched copy in ``build/ctu_lp/src/``, and its layout
       under ``build/ctu_lp/``
   * - ``make lp-bench-ungated``, ``make lp-gate-mutants``,
       ``make lp-ce-duty``
     - release 3.0's bench on release 2.1's ungated RTL, which must fail,
       the hand mutants of the gate, and each macro's enable cycles with the
       derived power
   * - ``make lp-check-views``, ``make lp-gate-timing``,
       ``make lp-clock-latency``
     - release 3.0's view check, the gates' delay, slew and hold at each
       corner, and the insertion delay
   * - ``make compact-crossings``, ``make compact-trial-candidates``
     - release 4.0's crossing counts of every candidate arrangement, and
       their trial placements and global routes with the congestion maps
   * - ``make compact-gds``, ``make compact-signoff``
     - release 4.0's layout under ``build/ctu_compact/``, and its sign-off
       with every own check, hand-off, view check and the 92 um drop
   * - ``make lp-paths``, ``make grade-lp-paths``, ``make compact-paths``,
       ``make lp-handoff``, ``make grade-lp-handoff``,
       ``make compact-handoff``
     - the worst paths and the hand-off folders of releases 3.0, 3.1 and
       4.0
   * - ``make grade-lp-signoff``, ``make grade-lp-ir-wide``,
       ``make compact-ir-wide``, ``make compact-port-reach``
     - release 3.1's sign-off and own checks, the drop of 3.1 and 4.0 at
       92 um, and the reading of release 4.0's output ports
   * - ``make formal``
     - the formal check of the inverse store path
   * - ``make equivalence-points``
     - the proof of the two registers that sign-off's RTL check leaves to
       random cycles

The table of runs (``runs/index.rst``) names every run and its record, among
them ``ctu_signoff`` (sign-off), ``ctu_paths`` (worst paths),
``mbist_bits`` (per-macro MBIST pass/fail), ``equivalence`` (the register
proof), ``handoff_views`` (the view check), ``integration`` (clock latency
and IR drop for the SoC), ``eco_reset`` (the ECO of 1.1), ``ctu_1g1`` and
``ctu_1g1_paths`` (the 1.1 GHz grade and its worst paths), ``status_fix``,
``ctu_status`` and ``ctu_1g1_status`` (release 2.1's fix and its two ECOs),
``ctu_lp`` (release 3.0), ``ctu_1g1_lp`` (release 3.1), ``ctu_compact``
(release 4.0), ``order_fix``, ``ctu_lp_order``, ``ctu_1g1_lp_order`` and
``ctu_compact_order`` (release 4.1's fix and its three ECOs) and the release
runs ``release_1_0``, ``release_1_1``, ``release_2_0``, ``release_2_1``,
``release_3_0``, ``release_3_1``, ``release_4_0`` and ``release_4_1``.
