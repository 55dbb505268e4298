Release 4.1 in release 1.0's slot
==================================

This part is release 3.0's routed layout (final DEF ``d3b7c9c4...``, rebuilt
from the tree by ``make lp-gds`` and equal to its record ``ctu_lp``) with
the configuration write fix of release 4.1 made of two of its spare gates
in the metal layers (run record ``order_fix``). The figures come from the
flow of commit ``aca5410`` (``make lp-order-layout`` and the stages after
it, 8 threads) and from its sign-off with ``--record``, whose rows
``ctu_lp_order`` went into ``runs/signoff.csv``.

Mapping and route
-----------------

Six gate pins of release 3.0 read the response flag. Four take the new
ready or its complement, and two keep the flag, which the response register
itself and the streamer read:

=========================  ===============  ===========================
pin                        reads            after the ECO
=========================  ===============  ===========================
``u_config._380_/A``       ``!resp_valid``  new ready
``u_config._544_/E``       ``!resp_valid``  new ready
``u_ingress._3806_/B``     ``!resp_valid``  new ready
``u_ingress._4761_/B``     ``resp_valid``   complement of the new ready
``u_config._574_/A3``      ``resp_valid``   the flag
``u_out_stream._3928_/B``  ``resp_valid``   the flag
=========================  ===============  ===========================

Of the 237 registers behind these pins, 55 next states were compared on
every combination of their leaves and 182 on 65,536 random vectors, against
the synthesis of the fixed RTL at 1000 ps (55,105 cells). The new ready is
``spare_g3_nand0`` (NAND2 of ``resp_valid`` and the complement of
``cfg_wr_valid``) with ``spare_g3_inv0`` for its complement, at (105.1,
92.6) um, at most 27.3 um from a pin that they join. The first round held
every other net's wires:

.. code-block:: text

   spare ECO: overflow 0.0 edges 0 violations 0 setup 38.84820556640625 hold 14.41522216796875 tns 0.0
   PASS  held: 75136 nets before, 2 added, 0 removed, 4 with other wires; all within the 6 nets whose pins changed
   PASS compare-wires: 6 nets routed again

The six nets gained 47.9 um of wire, most on M2 and M6. The stage's timing
after the ECO equals that of release 3.0 (setup 38.8 ps, hold 14.4 ps), and
the router left no violation.

Sign-off
--------

``signoff run signoff/ctu_lp_order.toml --record`` gave **SIGNOFF PASS** in
1,046 s. Its frozen table keeps base layers, ports, pins, pin order, outline
and clock tree against release 3.0's final DEF, and ``equiv`` proves the
layout against the fixed RTL's synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   figures: ... power_mw=125.54 period_ns=1 setup_slack_ns=0.042541 hold_slack_ns=0.014187 ...
   SIGNOFF PASS ctu_lp_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 release 3.0         release 4.1
=====================================  ==================  ==================
setup at SS, hold at FF                +42.5, +14.2 ps     +42.5, +14.2 ps
workload power at TT                   125.54 mW           125.54 mW
clock pin slew at TT                   34.6 ps             34.6 ps
macro inputs, gate enables in func     129.2, 189.1 ps     129.2, 189.1 ps
the same in mbist                      97.4, 151.8 ps      97.4, 151.8 ps
drop at 46 um (VDD, VSS)               1.10%, 0.85%        1.10%, 0.85%
drop at 92 um (VDD, VSS)               1.47%, 1.20%        1.47%, 1.20%
macro clock lead at SS, FF             52.7, 26.7 ps       52.7, 26.7 ps
coverage, mutants                      100%, 99.8%;        100%, 99.8%;
                                       29 of 30, 20 of 20  29 of 30, 20 of 20
cells added, removed, moved, resized   --                  0, 0, 0, 0
=====================================  ==================  ==================

The record's synthesized cell count (``synth_cells``) is 55,085 against
3.0's 54,903, since the reference is a new synthesis of the fixed RTL. The
layout's cells are 3.0's.

Own checks
----------

Every own check passes on the part: the scan flush of 32 chains, the
four-state reset check, macro paths in ``func`` and ``mbist``, SLVT share
9.38%, M7, floorplan, spares with the two used ones joined, the wire
comparison, the equivalence points, the hand-off view check (port arcs
within 2.9 ps at SS and 3.1 ps at FF) and its three bad views, and the drop
at 92 um. In the first run of the checks the four-state check was given the
copied sources' design description, whose paths are relative to that copy,
and stopped with ``missing input rtl/ctu_macro_clock_gate.sv``; it passes
with the part's own design description, which ``order/order.mk`` now
gives it.

The hand-off's LEF, scan chain and macro tables equal release 3.0's, and no
arc of its Liberty views moved by more than 0.03 ps. The gates give 19.6 to
20.7 ps of slew at the macro clock pins at TT, and the macros lead the
registers by 52.7 ps at SS and 26.7 ps at FF, as in release 3.0.

The final DEF has the SHA-256 ``f11ff731...`` and the GDS ``4790cb77...``.
Picture: ``doc/ctu_lp_order_final.png``.
