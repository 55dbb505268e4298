Release 2.0
===========

Release 2.0 of Coastline-CTU adds the 1.1 GHz grade to releases 1.0 and 1.1
(run record ``ctu_1g1``). It is commit ``c522861``, built from a fresh clone
of that commit with an empty build folder and signed off there, in two steps,
one after the other, on 8 threads:

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``make signoff``: release 1.0 from the RTL to GDS, its      PASS        4,219 s
sign-off and own checks; the ECO of 1.1, its sign-off and
own checks; the grade from the RTL to GDS, its sign-off
and own checks, its hand-off folder and view check
``signoff run signoff/ctu_1g1.toml --release``              PASS        875 s
==========================================================  ==========  ==========

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of ``signoff/ctu_1g1.toml`` gave the same verdict, with the
lock, the frozen comparison with release 1.0, the goals and the record among
its passes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ctu_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three final DEFs are those of the working builds that the records come
from:

==========  =========================  ===============
part        final DEF SHA-256          record
==========  =========================  ===============
1.0         ``ff4ce5b4...``            ``release_1_0``
1.1         ``75f22321...``            ``release_1_1``
grade       ``e27c94ea...``            ``ctu_1g1``
==========  =========================  ===============

===============================  ==============  ==============
figure                           release 1.1     grade
===============================  ==============  ==============
period                           1.0 ns          0.909 ns
setup slack, SS, func and mbist  +36.1 ps        +43.1 ps
hold slack, FF, every mode       +14.9 ps        +12.4 ps
scan_shift setup slack, SS       +4.60 ns        +4.53 ns
IR drop, VDD / VSS               2.53% / 1.88%   2.78% / 2.06%
power, workload at TT            178.2 mW        195.7 mW
die area (goal 71,735 um2)       71,734 um2      71,734 um2
bench update / latency / sweep   248 / 296 /     the same
                                 22,602 cycles
MBIST                            5,132 cycles    5,132 cycles
coverage, lines / branches       100% / 99.8%    the same
mutants, all / control           29 of 30 /      the same
                                 20 of 20
spare cells                      none            504, in 56 groups
===============================  ==============  ==============

Every own check of the grade passed in the same ``make signoff``:

.. code-block:: text

   PASS eco-bench-pulses: the grade's reset steps pass on the 1.1 RTL
   PASS check-scan: 32 chains, 12327 flops, longest 386 (limit 500)
   PASS check-xprop: cycles with an unknown control output after reset: RTL 0, netlist 0
   PASS check-macro-paths: worst setup slack into 109.9 ps, out of 126.0 ps in func at SS (margin 50 ps)
   PASS check-vt: SLVT 14.04% of 72678 logic cells (limit 25%)
   PASS check-m7: 0 shapes on the reserved M7 tracks, 0 signal shapes above M7, 77682 routed nets
   PASS  facing pairs: five pairs a row around 18 um pin channels
   PASS check-spares: 504 spares in 56 groups, 44 middle, 6 west, 6 east
   u_solver.sum1[1][1]: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)
   u_solver.sum1[2][1]: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)
   PASS check-views: 333 signal pins, 0 items failed
   PASS 3 of 3 cases in tests/cases/views failed as they should

What stays open
---------------

The release bars leave nothing failed. Two rows of ``signoff/pending``, the
project's own, stay: release 1.0's global route ends with 5 gcell edges one
track over the router's adjusted capacity (run ``ctu_route``, closing
section), and the grade's with 14 (run ``ctu_1g1``, section Global routing),
none short of tracks and each detailed route clean. The grade's IR drop
meets the 3% only with the SoC's straps every 46 um, and the integration
notes say so. The other known limits are listed in the release notes
(section Known limits).

Later commits change records, documents and the DEF reader shared by two
own checks (``check-m7``, ``check-spares``), which were run again on the
grade's final DEF with the same results; no stage of any layout changed.
