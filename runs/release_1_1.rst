Release 1.1
===========

Release 1.1 of Coastline-CTU is the ECO'd layout of commit ``f3a7473``: the
routed layout of release 1.0 with the one gate of the reset ECO (run record
``eco_reset``). It was built from a fresh clone of that commit with an empty
build folder and signed off there, in three steps, one after the other, on 8
threads:

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``make signoff``: release 1.0 from the RTL to GDS, its      PASS        2,992 s
sign-off and own checks; the ECO, its sign-off and own
checks
``make handoff check-views check-views-fail``               PASS        30 s
``signoff run signoff/ctu_eco.toml --release``              PASS        993 s
==========================================================  ==========  ==========

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS eco-bench-frozen: the 1.1 bench fails on the 1.0 RTL, as it must

The release run of ``signoff/ctu_eco.toml`` gave the same verdict, with the
lock, the frozen comparison with release 1.0, the ECO's goals and the record
among its passes:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ctu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt final DEF of release 1.0 has the SHA-256 ``ff4ce5b4...`` of that
release, and the ECO'd final DEF ``75f22321...``, the same as in the working
build that the records come from.

===============================  ==============  ==============
figure                           release 1.0     release 1.1
===============================  ==============  ==============
setup slack, SS, func and mbist  +36.1 ps        +36.1 ps
hold slack, FF, every mode       +14.9 ps        +14.9 ps
scan_shift setup slack, SS       +4.60 ns        +4.60 ns
IR drop, VDD / VSS               2.53% / 1.88%   2.53% / 1.88%
power, workload at TT            178.2 mW        178.2 mW
die area (goal 71,735 um2)       71,734 um2      71,734 um2
bench update / latency / sweep   248 / 296 /     the same
                                 22,602 cycles
MBIST                            5,132 cycles    5,132 cycles
coverage, lines / branches       100% / 99.8%    the same
mutants, all / control           29 of 30 /      the same
                                 20 of 20
cells added / nets rerouted      --              1 / 3
minimum reset                    4 cycles        2 cycles
===============================  ==============  ==============

Every own check passed in the same ``make signoff``, on release 1.0's layout
as in release 1.0, and on the ECO'd layout:

.. code-block:: text

   PASS eco-bench-frozen: the 1.1 bench fails on the 1.0 RTL, as it must
   PASS check-scan: 32 chains, 12327 flops, longest 386 (limit 500)
   PASS check-xprop: cycles with an unknown control output after reset: RTL 0, netlist 0
   PASS check-macro-paths: worst setup slack into 109.3 ps, out of 353.8 ps in func at SS (margin 50 ps)
   PASS check-vt: SLVT 13.98% of 69723 logic cells (limit 25%)
   PASS check-m7: 0 shapes on the reserved M7 tracks, 0 signal shapes above M7, 75388 routed nets
   u_solver.sum1[1][1]: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)
   u_solver.sum1[2][1]: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)
   PASS check-views: 333 signal pins, 0 items failed
   PASS 3 of 3 cases in tests/cases/views failed as they should

The hand-off folder ``build/ctu_eco/handoff`` comes from the ECO'd layout.
Its manifest was written again at commit ``cc8c2d1``, which adds the ECO's
stage stamps to it; the views were up to date and were not written again.

What stays open
---------------

The release bars leave nothing failed. The row of ``signoff/pending`` stays:
release 1.0's global route ends with 5 gcell edges one track over the
router's adjusted capacity (run ``ctu_route``, closing section), and the ECO
routed its three nets incrementally on that route. The known limits are
listed in the release notes (section Known limits), among them the short
resets that the 1.1 bench does not reach, and the fill changes of the ECO,
which sign-off's frozen check leaves out.
