Release 4.1 in the SoC's smaller slot
=====================================

This part is release 4.0's routed layout (final DEF ``1f3371db...``, rebuilt
from the tree by ``make compact-gds`` and equal to its record
``ctu_compact``) with the configuration write fix of release 4.1 made of two
of its spare gates in the metal layers (run record ``order_fix``). The
figures come from the flow of commit ``aca5410`` (``make
compact-order-layout`` and the stages after it, 8 threads) and from its
sign-off with ``--record``, whose rows ``ctu_compact_order`` went into
``runs/signoff.csv``.

Mapping and route
-----------------

Six gate pins of release 4.0 read the response flag, and four take the new
ready or its complement:

======================  ===============  ===========================
pin                     reads            after the ECO
======================  ===============  ===========================
``remap17317/B``        ``!resp_valid``  new ready
``u_config._380_/A``    ``!resp_valid``  new ready
``u_ingress._3806_/B``  ``!resp_valid``  new ready
``u_ingress._4761_/B``  ``resp_valid``   complement of the new ready
``remap17450/A``        ``resp_valid``   the flag
``u_config._574_/A3``   ``resp_valid``   the flag
======================  ===============  ===========================

The reference is the synthesis of the fixed RTL at 1000 ps, the same as for
release 3.0's part. Here the NOR2 variant joined the fewest um of wire:
``spare_g3_nor0`` gives the complement of the new ready from
``!resp_valid`` and ``cfg_wr_valid``, and ``spare_g3_inv0`` the new ready,
at (100.5, 91.0) um, at most 7.6 um from a pin that they join. The first
round held every other net's wires:

.. code-block:: text

   spare ECO: overflow 0.0 edges 0 violations 0 setup 30.67987060546875 hold 10.843452453613281 tns 0.0
   PASS  held: 74598 nets before, 2 added, 0 removed, 4 with other wires; all within the 6 nets whose pins changed
   PASS compare-wires: 6 nets routed again

The six nets gained 28.1 um of wire, most on M4. The stage's timing after
the ECO equals that of release 4.0 (setup 30.7 ps, hold 10.8 ps).

Sign-off
--------

``signoff run signoff/ctu_compact_order.toml --record`` gave **SIGNOFF
PASS** with release 4.0's die and power goals, the frozen table against
release 4.0's final DEF and ``equiv`` against the fixed RTL's synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS ctu_compact_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 release 4.0         release 4.1
=====================================  ==================  ==================
setup at SS, hold at FF                +36.7, +8.3 ps      +36.7, +8.3 ps
workload power at TT, of it macros     125.84, 100.98 mW   125.84, 100.98 mW
clock pin slew at TT                   36.5 ps             36.5 ps
drop at 46 um (VDD, VSS)               1.69%, 1.49%        1.69%, 1.49%
die                                    63,930 um2          63,930 um2
coverage, mutants                      100%, 99.8%;        100%, 99.8%;
                                       29 of 30, 20 of 20  29 of 30, 20 of 20
cells added, removed, moved, resized   --                  0, 0, 0, 0
=====================================  ==================  ==================

Own checks
----------

Every own check passes on the part: the scan flush of 32 chains, the
four-state reset check, macro paths (143.7 ps into the macros and 210.9 ps
into the gate enables in ``func``, 118.1 and 158.4 ps in ``mbist``), SLVT
share 10.21%, M7, floorplan, spares with the two used ones joined, the wire
comparison, the equivalence points, the hand-off view check (port arcs
within 2.4 ps at SS and 2.6 ps at FF) and its three bad views, and the drop
at 92 um (1.76% on each rail). The gates give 19.6 to 20.7 ps of slew at the
macro clock pins at TT, and the macros lead the registers by 66.4 ps at SS
and 41.4 ps at FF, as in release 4.0. The hand-off's LEF, scan chain and
macro tables equal release 4.0's, and no arc of its Liberty views moved by
more than 0.03 ps.

The final DEF has the SHA-256 ``ede4d5b2...`` and the GDS ``2c27b37e...``.
Picture: ``doc/ctu_compact_order_final.png``.
