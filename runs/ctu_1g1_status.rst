STATUS fix on the 1.1 GHz grade's spares (run ``ctu_1g1_status``)
=================================================================

Release 2.1 of the 1.1 GHz grade takes the STATUS fix (run record
``status_fix``) in the metal layers of release 2.0's routed layout (final DEF
``e27c94ea...``). No cell is added, removed, moved or resized: eleven of the
grade's spare gates take the new logic, their inputs move from their group's
tie to the logic, their outputs take over four pins of the existing logic, and
only the 25 nets whose pins changed are routed again. Every other net keeps
its wires exactly. The figures below come from the flow of commit
``36f938a`` and its sign-off, recorded as the rows ``ctu_1g1_status`` in
``runs/signoff.csv`` at commit ``44f50b1``. The release run
(``release_2_1``) rebuilt the same final DEF (``8e442324...``) from a fresh
clone of ``f10a0e1`` and signed it off again.

The change on the spares
------------------------

``make grade-status-layout`` runs three steps in rounds. The mapping step
(``scripts/spare_eco.py``) reads release 2.0's routed netlist and finds the
change by the registers that the RTL names. It follows the fan-in of
``u_config.resp_value[1]``, ``[2]`` and ``[4]`` to the gate pins that read
``mbist_busy``, ``mbist_done`` and ``entry_valid[0]``, through buffers and
inverters, and requires that each such gate reaches no other register. The
strobe flop's D pin is the fourth pin. The step works out the polarity that
each pin needs, builds each function from the kinds that a group holds, checks
each network against its function by its truth table, and picks the free group
nearest to the pins that a network joins. The core reset for the strobe is
taken from a net whose function of ``sync_core``, ``test_mode`` and ``rst_n``
equals ``test_mode ? rst_n : sync_core``. The layout step
(``flow/spare_eco.tcl``) makes the new nets, moves the pins, holds every cell
and routes the changed nets in one incremental session. The third step
(``scripts/compare_wires.py``, also ``make check-wires``) compares every net's
wiring with release 2.0's.

In the first round the router moved one wire of ``_0200_``
(``mbist_cycles[3]``, M2 at x = 105.6 um, y = 108.2 um) to reach the pins
of spares in group g14, which that wire crossed. The second round avoided the
three spares under it, which moved the MBIST network to group g25, and held
every other net's wires.

============== ===== ====================== ============================== ===========
network        group spares                 function                       farthest
============== ===== ====================== ============================== ===========
status_mbist   g25   nand0 nand1 inv0 inv1  bit 1: ``!(busy | request |    56.0 um
                     nor0 mux0              wait | start)``; bit 2:
                                            ``!(done & !(request | wait |
                                            start))``
status_engine  g23   nand0 inv0 nor0        bit 4: ``!(entry | pending |   65.9 um
                                            push)``
status_strobe  g6    nand0 inv0             ``sym_strobe & core_rst_n``    89.2 um
                                            into the strobe flop
============== ===== ====================== ============================== ===========

The last column is the farthest pin that a spare of the network joins,
measured between cell origins. What each group has left, of two NAND2, two
NOR2, two INVx2 and one each of AOI21, OAI21 and AO22:

===== ======================================================
group free after the ECO
===== ======================================================
g25   nor1, aoi0, oai0
g23   nand1, nor1, inv1, aoi0, oai0, mux0
g6    nand1, nor0, nor1, inv1, aoi0, oai0, mux0
===== ======================================================

The other 53 groups are whole, so 493 of the 504 spares are free. The hand-off
table ``spare_cells.tsv`` names the network of each used spare in its column
``use``.

The 25 nets routed again are the 11 new spare outputs, the three ties, the
10 register and logic outputs that now also feed spares, and ``net10195``,
whose one pin in the STATUS read passed to a spare output. Three of the ten
(``_3300_``, ``_3301_`` and the strobe flop's input ``net28192``) gave up
such a pin too. Their wire on each layer, before and after:

===== ========= ======== ========
layer before um after um change
===== ========= ======== ========
M2    31.84     51.84    +20.00
M3    65.04     105.05   +40.01
M4    83.76     188.07   +104.31
M5    38.74     60.84    +22.10
M6    0.10      97.01    +96.91
M7    0.00      148.03   +148.03
===== ========= ======== ========

The strobe's two long nets run on M6 and M7, outside the M7 reservation
(``check-m7``: 0 shapes on the reserved tracks).

Timing
------

Each network was timed in every mode at both corners on extracted wires in
the layout step. The strobe path from ``sym_strobe`` (input delay 400 ps)
through two x1 spares and 89 um of wire each way closes with the least
margin, and every path meets 909 ps:

==================================== ========= ========= ========= =========
path through                         setup SS  hold SS   setup FF  hold FF
==================================== ========= ========= ========= =========
spare_g25_nor0 to resp_value[1]      +356.5    +235.9    +630.9    +100.4
spare_g25_mux0 to resp_value[2]      +341.6    +225.9    +622.4    +97.2
spare_g23_nor0 to resp_value[4]      +194.2    +389.5    +541.1    +183.5
spare_g6_inv0 to the strobe flop     +84.3     +221.3    +292.6    +95.9
==================================== ========= ========= ========= =========

Sign-off against release 2.0 (ps):

============== ============ ============
figure         release 2.0  release 2.1
============== ============ ============
setup, SS      +43.1        +42.9
hold, FF       +12.4        +12.4
scan shift     +4.53 ns     +4.53 ns
power          195.7 mW     195.7 mW
IR drop VDD    2.78%        2.78%
============== ============ ============

Sign-off
--------

``signoff run signoff/ctu_1g1_status.toml`` takes the grade's locked limits
and the shared settings. Its ``[frozen]`` table keeps ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against
release 2.0's final DEF, with no ``except`` entry, and its goals bound the
cells added, removed, moved and resized to 0. ``equiv`` compares the layout
with the synthesis of the fixed RTL at 909 ps (57,168 cells).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  goals        9 of 9 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

The project's own checks on the layout pass: the scan flush of 32 chains, the
four-state reset check, macro paths, SLVT share (14.04%), M7, floorplan,
spares with the 11 used ones joined (``--used``), the wire comparison, the
equivalence points and the hand-off view check (port arcs within 2.4 ps at
SS and 2.5 ps at FF, LEF equal to release 2.0's). ``make check-scripts-fail``
shows the new checks failing on bad inputs: ``check-wires`` on a neighbour's
wire moved one track and on a VDD rail cut short, and ``check-spares`` on a
spare listed as used whose inputs stay on the tie.
