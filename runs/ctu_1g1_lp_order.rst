Release 4.1 at 1.1 GHz
======================

This part is release 3.1's routed layout (final DEF ``bad6d730...``, rebuilt
from the tree by ``make grade-lp-gds`` and equal to its record
``ctu_1g1_lp``) with the configuration write fix of release 4.1 made of two
of its spare gates in the metal layers (run record ``order_fix``). The
figures come from the flow of commit ``aca5410`` (``make
grade-lp-order-layout`` and the stages after it, 8 threads), timed at
909 ps, and from its sign-off with ``--record``, whose rows
``ctu_1g1_lp_order`` went into ``runs/signoff.csv``.

Mapping and route
-----------------

Seven gate pins of release 3.1 read the response flag. Five take the new
ready or its complement:

=========================  ===============  ===========================
pin                        reads            after the ECO
=========================  ===============  ===========================
``remap21130/A``           ``!resp_valid``  new ready
``remap21201/A``           ``!resp_valid``  new ready
``u_config._405_/B``       ``!resp_valid``  new ready
``u_ingress._3548_/B``     ``!resp_valid``  new ready
``u_ingress._4274_/B``     ``resp_valid``   complement of the new ready
``u_config._675_/A3``      ``resp_valid``   the flag
``u_out_stream._4055_/B``  ``resp_valid``   the flag
=========================  ===============  ===========================

The reference is the synthesis of the fixed RTL at 909 ps (57,537 cells).
The new ready is ``spare_g13_nand0`` with ``spare_g13_inv0`` at (80.8,
108.0) um, at most 43.2 um from a pin that they join. It took four rounds:
in the first three the router moved a neighbour's wire to reach a spare of
group g24 (``u_solver._07553_``, then ``_5907_`` twice), and the rounds
avoided those spares in turn. The fourth held every other net's wires:

.. code-block:: text

   spare ECO rounds: u_solver._07553_ moved at (80.487, 123.543) to (80.865, 123.975) um; avoiding spare_g24_nand0
   spare ECO rounds: _5907_ moved at (84.429, 116.523) to (85.257, 116.652) um; avoiding spare_g24_inv0
   spare ECO rounds: _5907_ moved at (84.429, 116.523) to (85.257, 116.652) um; avoiding spare_g24_nand1
   spare ECO rounds: round 4 holds every other net's wires
   spare ECO: overflow 0.0 edges 0 violations 0 setup 33.41331481933594 hold 11.074928283691406 tns 0.0

The six nets gained 79.2 um of wire, most on M3, M5 and M6. In the stage's
own timing the worst setup slack fell from 37.1 to 33.4 ps, on the clear
path from the new NAND2 to ``u_config.bad_count[14]``, and hold stayed at
11.1 ps. Sign-off's timing on its own extraction gives the worst setup
elsewhere, at +46.0 ps as in release 3.1.

Sign-off
--------

``signoff run signoff/ctu_1g1_lp_order.toml --record`` gave **SIGNOFF PASS**
in 1,053 s under the grade's limits, with the frozen table against release
3.1's final DEF and ``equiv`` against the fixed RTL's synthesis at 909 ps:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS ctu_1g1_lp_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 release 3.1         release 4.1
=====================================  ==================  ==================
setup at SS, hold at FF                +46.0, +10.9 ps     +46.0, +10.9 ps
workload power at TT                   138.95 mW           138.95 mW
clock pin slew at TT                   39.3 ps             39.3 ps
drop at 46 um (VDD, VSS)               1.20%, 0.98%        1.20%, 0.98%
coverage, mutants                      100%, 99.8%;        100%, 99.8%;
                                       29 of 30, 20 of 20  29 of 30, 20 of 20
cells added, removed, moved, resized   --                  0, 0, 0, 0
=====================================  ==================  ==================

Own checks
----------

Every own check passes on the part: the scan flush of 32 chains, the
four-state reset check, macro paths (136.4 ps into the macros and 146.7 ps
into the gate enables in ``func``, 61.6 and 76.4 ps in ``mbist``), SLVT
share 18.84%, M7, floorplan, spares with the two used ones joined, the wire
comparison, the equivalence points, the hand-off view check (port arcs
within 2.6 ps at SS and 2.8 ps at FF) and its three bad views, and the drop
at 92 um (1.63% VDD, 1.45% VSS). The gates give 19.5 to 20.4 ps of slew at
the macro clock pins at TT, and the macros lead the registers by 55.0 ps at
SS and 27.9 ps at FF, as in release 3.1.

The hand-off's LEF, scan chain and macro tables equal release 3.1's. Its
slow Liberty view gives a minimum period of 875.6 ps against 871.9 ps for
release 3.1, since the views are timed like the flow's stages, where the
clear path through the new NAND2 has 33.4 ps, and every other arc of the
two views moved by at most 0.01 ps.

The final DEF has the SHA-256 ``c492aa60...`` and the GDS ``de7e53a8...``.
Picture: ``doc/ctu_1g1_lp_order_final.png``.
