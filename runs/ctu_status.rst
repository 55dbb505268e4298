STATUS ECO of release 2.1 on the 1.0 GHz part
==============================================

Release 2.1 of the 1.0 GHz part is release 1.1's routed layout (final DEF
``75f22321...``) with the fix of three STATUS faults taken on by a
functional ECO. The part has no spare cells, so the fix is made the way
release 1.1 made its reset fix: the fixed RTL is synthesized again, given
the layout's scan flops and chains, and taken on by the router with every
existing cell held, the new cells placed, the changed nets routed and the
gaps filled. The figures below come from the flow of commit ``b17ec5a``
(``status/ctu_status.mk`` and the changes to ``flow/functional_eco.tcl`` and
``scripts/eco_scan_view.py`` described below), run on 8 threads, and from
its sign-off recorded as the rows ``ctu_status`` in ``runs/signoff.csv`` at
commit ``44f50b1``. The release run (``release_2_1``) rebuilt the same final
DEF from a fresh clone of ``f10a0e1`` and signed it off again.

==================================================  ==============================  ===========
step                                                run folder                      wall time
==================================================  ==============================  ===========
synthesis (``make status-synth``)                   ``build/ctu_status/synth``      6 s
scan view                                           ``build/ctu_status/synth``      12 s
ECO (``make status-layout``)                        ``build/ctu_status/eco``        47 s
final database (``make status-final``)              ``build/ctu_status/final``      20 s
GDS (``make status-gds``)                           ``build/ctu_status/final``      73 s
picture (``make status-picture``)                   ``build/ctu_status/final``      12 s
sign-off (``make status-signoff``)                  ``build/signoff/ctu_status``    842 s
own checks, hand-off and view check                 ``build/checks-status``,        225 s
(``make status-signoff``)                           ``build/equiv-points-status``,
                                                    ``build/ctu_status/handoff``
==================================================  ==============================  ===========

The final DEF has the SHA-256 ``b9c94b09...`` and the GDS ``32a2d262...``.

The RTL change
--------------

``status/rtl.patch``, applied after ``eco/rtl.patch``, changes three bits
of the STATUS register and the strobe flop of the ingress. No flip-flop is
added.

===  ===============  =========================  ====================================================
bit  name             release 1.1                release 2.1
===  ===============  =========================  ====================================================
1    MBIST busy       ``mbist_busy``             ``mbist_busy || mbist_request || bist_wait || mbist_start``
2    MBIST done       ``mbist_done``             ``mbist_done && !(mbist_request || bist_wait || mbist_start)``
4    engine busy      ``entry_valid[0]``         ``entry_valid[0] || push_pending || work_push``
===  ===============  =========================  ====================================================

The ingress's ``strobe`` flop samples ``sym_strobe && rst_n``, where the
ingress's ``rst_n`` is ``core_rst_n``, so that a strobe sampled inside the core's
reset is not counted.

Synthesis and the scan view
---------------------------

Synthesis of the fixed RTL (``make status-synth``) gives 54,562 cells
against 54,688 for the resynthesis of release 1.1, with the same 12,329
registers. Two of them come out under another name. Synthesis tags each
register's name with the kind of flop it inferred, and with ``rst_n`` now in
its D input, ``u_ingress.strobe`` reads as a flop with a synchronous reset
(``$_SDFF_PP0_``), and so does ``u_ingress.overrun_set``. Both are
``$_DFF_P_`` in the layout. The scan view stopped on the first try with::

   FAIL scan view: registers in one netlist only: u_ingress.overrun_set$_DFF_P_ u_ingress.overrun_set$_SDFF_PP0_ u_ingress.strobe$_DFF_P_ u_ingress.strobe$_SDFF_PP0_

``scripts/eco_scan_view.py`` now gives a register of the new netlist the
layout's name where the two names differ only in that tag, so that the
register stays the same cell of the layout:

.. code-block:: text

   12329 registers in the layout, 12329 in the new netlist
   register u_ingress.overrun_set$_SDFF_PP0_ takes the layout's name u_ingress.overrun_set$_DFF_P_
   register u_ingress.strobe$_SDFF_PP0_ takes the layout's name u_ingress.strobe$_DFF_P_
   wrote build/ctu_status/synth/ctu_scan.v: 12327 scan registers, 0 inverters, 32 scan outputs

Run again on release 1.1's inputs, the script renames nothing and writes a
scan view equal byte for byte to ``build/ctu_eco/synth/ctu_scan.v``.

Taking on the netlist
---------------------

Against the scan view, the router's netlist update paired every register,
macro and port by name. One register input, the strobe flop's D, gets
another signal; five gates come and four gate inputs move. It proved 4,970
nets equal and left none undecided.

The update also removed four held cells, whose work the new netlist does
differently. ``u_config._533_``, the OA332 gate of bit 2's read value, was
replaced by a new OA332 with its inputs in another order. The three hold
buffers ``hold24970`` to ``hold24972``, between the input buffer of
``sym_strobe`` and the strobe flop, were left without a load, because the
new AND gate read ``sym_strobe`` ahead of them. In the stage's first run,
whose log the later runs replaced, the strobe flop's hold missed by 7.0 ps
at FF, the stage's repair inserted a
hold buffer and resized a cell, and the stage then stopped, since its list
of held cells still named the removed ones.

``flow/functional_eco.tcl`` now puts such cells back after the update,
before anything is placed or routed. A new cell of the same master that
drives a removed cell's net takes that cell's name, place, orientation and
source. A removed chain of buffers whose input a new cell reads is
recreated with its names, masters and places, and the new cell reads the
chain's end, which keeps the hold padding that the chain gave. The held
cells are kept by name, so a cell that stays removed no longer stops the
stage. The stage's log of release 2.1 reads:

.. code-block:: text

   put back: u_config._442__eco35760 takes the name and place of u_config._533_
   put back: hold24970 hold24971 hold24972 between net10868 and net22116
   put back: u_ingress._4051__eco35758/B reads net22116
   edits: overflow 1.0 edges 1 violations 0 setup 39.150146484375 hold 15.036758422851562 tns 0.0
   no limit broken by the ECO: nothing to repair

The detailed router cleared the violations of its first pass in its fourth
iteration, and the rule check of the filled layout found none. No repair
ran. Run again on release 1.1's inputs (``build/ctu/final/ctu.odb`` and
``build/ctu_eco/synth/ctu_scan.v``), the changed stage writes a database,
DEF, change list and rule reports equal byte for byte to those in
``build/ctu_eco/eco/``.

Cells and nets
--------------

Every existing cell stayed where it was, with its master. Rows are counted
from the bottom of the core.

===============================  ========================  ======================  ==========================================
cell                             master                    place (um), row         function
===============================  ========================  ======================  ==========================================
``u_ingress._4051__eco35758``    ``AND2x2_ASAP7_75t_R``    (166.968, 1.620), 2     ``sym_strobe`` after its hold buffers,
                                                                                   and the core reset (``_7186_``), into
                                                                                   the strobe flop's D
``_6624_``                       ``AND3x1_ASAP7_75t_R``    (140.238, 82.080), 300  no run waiting, from the inverted
                                                                                   outputs of ``mbist_request``,
                                                                                   ``bist_wait`` and ``mbist_start``
``_6625__eco35762``              ``AND2x2_ASAP7_75t_R``    (162.270, 75.060), 274  bit 1, not busy and no run waiting,
                                                                                   into ``u_config._529_``
``eco35759``                     ``INVx1_ASAP7_75t_R``     (140.292, 81.810), 299  bit 2, a run waiting, into
                                                                                   ``u_config._533_``
``u_config._538__eco35761``      ``AO21x1_ASAP7_75t_R``    (162.108, 76.680), 280  bit 4, engine idle and no delta
                                                                                   queueing, into ``u_config._538_``
``eco35757``                     ``TIELOx1_ASAP7_75t_L``   (168.372, 72.360), 264  holds low the input of
                                                                                   ``u_config._538_`` that the AO21 freed
===============================  ========================  ======================  ==========================================

The fill and decap cells of rows 2, 264, 274, 280, 299 and 300 beside the
new cells were taken out and the gaps filled again (7 removed, 11 added and
5 changed, as ``build/ctu_status/eco/changes.tsv`` lists them). The tie
cell is there because the update rewired ``u_config._538_`` rather than
adding a gate in front of it. An AND2 on that input would have served with
one cell fewer.

Of the 25 nets that sign-off counts as rerouted, 18 change their pins (6
new, 12 gaining or losing pins). Four lost their wires with the cells that
the update removed and were routed again when the cells went back
(``net10868`` and ``net22114`` of the hold chain, ``net12248`` and
``net1309`` of ``u_config._533_``). The other three (``net15865``,
``net16139`` and ``u_mbist._125_``) run beside new wires and were moved by
the router.

Timing
------

Sign-off's worst slack in each mode, at SS for setup and FF for hold, on
release 1.1's layout (``build/signoff/ctu_eco``, SIGNOFF PASS on the final
DEF ``75f22321...``, the figures of ``runs/signoff.csv`` rows ``ctu_eco``)
and on release 2.1's (``build/signoff/ctu_status``):

===========  ==========  ============  ============  ==============================================
mode         check       release 1.1   release 2.1   worst path of release 2.1
===========  ==========  ============  ============  ==============================================
func         setup, SS   36.1 ps       36.1 ps       ``out_ready`` to ``u_out_stream.out_word[7]``
func         hold, FF    14.9 ps       14.9 ps       ``sum2[0][6]`` to ``acc_re[10]`` (lane 3, SI)
scan_shift   setup, SS   4.60 ns       4.60 ns       ``scan_en`` to a lane register's SE
scan_shift   hold, FF    14.9 ps       14.9 ps       as in ``func``
mbist        setup, SS   36.1 ps       36.1 ps       as in ``func``
mbist        hold, FF    14.9 ps       14.9 ps       as in ``func``
===========  ==========  ============  ============  ==============================================

The ECO stage times the paths through each new cell in every mode at both
corners (``build/ctu_status/eco/eco.log``). In ``func`` and ``mbist``:

===============================  ======================================  ============  ===========
cell                             endpoint                                setup, SS     hold, FF
===============================  ======================================  ============  ===========
``u_ingress._4051__eco35758``    ``u_ingress.strobe``                    317.6 ps      32.4 ps
``_6624_``                       ``u_config.resp_value[2]``, ``[1]``     310.7 ps      138.1 ps
``_6625__eco35762``              ``u_config.resp_value[1]``              376.6 ps      109.7 ps
``eco35759``                     ``u_config.resp_value[2]``              310.7 ps      153.8 ps
``u_config._538__eco35761``      ``u_config.resp_value[4]``              261.5 ps      114.8 ps
===============================  ======================================  ============  ===========

No path passes the tie cell. In ``scan_shift`` the hold slacks are the
same or larger.

Sign-off
--------

``signoff run signoff/ctu_status.toml --record`` gave SIGNOFF PASS, with 29
checks passed and the rows ``ctu_status`` written to ``runs/signoff.csv``.
These lines are from its log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS ctu_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Line coverage is 100% and branch coverage 99.8%, and the mutant draw kills
29 of 30 and 20 of 20 in control; the survivor is release 1.0's reset value
of ``front_past_b``.

``equiv`` proved all 12,329 registers, 132 outputs and 2,684 macro inputs
of the final netlist equal to the resynthesized one, and ``rtl`` proved
10,043 of 10,045 next states equal to the fixed RTL, with the usual two
solver bits (``u_solver.sum1[1][1]`` and ``[2][1]``) resting on 64 random
runs. Every run of the 2.1 bench passed on the RTL and on both netlists.

===============================  ===================  ===================
figure                           release 1.1          release 2.1
===============================  ===================  ===================
power, workload at TT            178.2 mW             178.2 mW
IR drop, VDD / VSS               2.53% / 1.88%        2.53% / 1.88%
SLVT share of logic cells        13.98%               13.98%
logic cells placed               69,723               69,729
cell area                        10,633.7 um2         10,634.2 um2
wire length                      1.0787 m             1.0791 m
vias                             826,672              826,828
DRC (deck), router violations    0, 0                 0, 0
bench update / latency / sweep   248 / 296 / 22,602   248 / 296 / 22,602
MBIST                            5,132 cycles         5,132 cycles
===============================  ===================  ===================

The SLVT shares are those of ``check-vt``, run by hand on release 1.1's
final netlist and by ``make status-signoff`` on release 2.1's. The rest are
sign-off's figures.

Frozen check
------------

The frozen check compares the layout with release 1.1's final DEF and
keeps ports, pins, pin order, outline, placement and clock tree. It passed
with no exception, since it leaves fill cells out and a new cell is no
placement change. Its items and figures in ``report.json``:

.. code-block:: text

   ports       pass  0 changes
   pins        pass  0 changes
   pin_order   pass  0 changes
   outline     pass  0 changes
   placement   pass  0 changes
   clock_tree  pass  0 changes
   cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

The ECO's goals bound ``cells_added`` to 6, ``nets_rerouted`` to 25 and
the removed, moved and resized cells to 0, as counted above.

Own checks
----------

Every own check passed on the layout, in the order that
``make status-signoff`` runs them:

=========================  ==========================================================================
check                      result
=========================  ==========================================================================
``status-bench-frozen``    the 2.1 bench fails on the 1.1 RTL, in ``registers``, ``mbist_fault_one`` and
                           ``reset``, as it must
``check-scan``             32 chains of 385 or 386 flops, 12,327 flops, flushed with 0 wrong bits
``check-xprop``            no unknown control output after reset, on the RTL or the netlist
``check-macro-paths``      worst setup slack 109.3 ps into and 353.8 ps out of the macros (margin 50 ps)
``check-vt``               SLVT 13.98% of 69,729 logic cells (limit 25%)
``check-m7``               0 shapes on the reserved M7 tracks, 0 signal shapes above M7
``equivalence-points``     both solver registers proved
``status-check-views``     333 pins, port arcs within 2.9 ps at SS and 3.1 ps at FF (bound 10 ps),
                           ``rst_n`` 797.3 ps and 905.4 ps inside its bound
=========================  ==========================================================================

The first lines of the frozen bench runs show the three STATUS faults:

.. code-block:: text

   BENCH FAIL mbist_fault_one: cycle 61839: response 34 (address 02, tag 22): value 00000004 under mask ffffffff, expected 00000002 to 00000002
   BENCH FAIL registers: cycle 697: response 48 (address 02, tag 2c): value 00000000 under mask ffffffff, expected 00000010 to 00000010
   BENCH FAIL reset: cycle 24597: response 192 (address 06, tag c0): value 00000001 under mask ffffffff, expected 00000000 to 00000000

Hand-off views
--------------

``make status-handoff`` writes the views into ``build/ctu_status/handoff/``,
and their manifest names the stamps of releases 1.0 and 1.1 beside those of
release 2.1. Against release 1.1's views (``build/ctu_eco/handoff/``):

==========================  ==================================================
view                        change from release 1.1
==========================  ==================================================
``ctu.lef``                 none
mode SDCs                   none
``ctu_slow.lib``            area 37,120.613 to 37,121.050 um2; the setup
                            constraint of ``sym_strobe`` up to 30.7 ps larger
                            and its hold constraint up to 25.9 ps smaller,
                            for the AND gate now in its path; ``scan_out[1]``
                            up to 0.8 ps, other arcs 0.13 ps or less
``ctu_fast.lib``            the same area; ``sym_strobe`` up to 14.7 ps,
                            ``scan_out[1]`` up to 0.5 ps, others 0.06 ps or
                            less
``ctu.v``                   the six new cells and their nets, and fill
``scan_chains.tsv``,        none but the source named in the header line
``macros.tsv``
==========================  ==================================================

The abstract is the same because the ECO moved no pin and its cells and
wires lie inside the block's obstruction.

Not checked or open
-------------------

- Fill cells are outside the frozen comparison. Their changes are listed
  above from the stage's ``changes.tsv``.
- The global route after the edit ends with one gcell edge one track over
  the adjusted capacity (release 1.1 had none after its edit). Detailed
  routing and sign-off's routing, DRC and LVS checks are clean, and
  sign-off does not judge global-route overflow.
