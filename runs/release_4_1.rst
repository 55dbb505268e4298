Release 4.1
===========

Release 4.1 is the configuration write fix (run record ``order_fix``) taken
into the three current parts by metal-only ECOs on their spare gates (run
records ``ctu_lp_order``, ``ctu_1g1_lp_order`` and ``ctu_compact_order``).
Its layouts were built with the flow of commit ``aca5410`` and their
sign-offs recorded at commit ``11c5ad0``. Later commits change documents
and records only.

Release run
-----------

The release run built release 4.1 on a fresh clone of commit ``11c5ad0``
with an empty build folder and 8 threads a run, from 08:09:30 to 10:33:17 on
2026-12-27, exit 0 (8,627 s). It made the sources, the layouts of releases 3.0 and 3.1 side by
side, then release 4.0's layout beside the frozen bench, and then each
part's ECO, final database, GDS, picture, sign-off and own checks in turn
(``make lp-order-signoff``, ``grade-lp-order-signoff``,
``compact-order-signoff``), followed by the gate timing and clock latency
of each part. ``make signoff``, which would also rebuild and sign off the
eight earlier layouts, was not run for this release.

The landing checks ran on another fresh clone beside the release run from
about 08:33 to 09:04, and the in-tree reading of the base hand-off folders
and the parts' own checks ran beside its first 15 minutes. The machine's
used memory, sampled every 10 s, was at most 31.8 GB, at 08:32, with all of
that running.

============================  ==================  =====================
step                          ended               final DEF SHA-256
============================  ==================  =====================
layouts of 3.0 and 3.1        08:17:53            ``d3b7c9c4...``,
                                                  ``bad6d730...``
layout of 4.0, frozen bench   08:24:58            ``1f3371db...``
``ctu_lp_order``              09:03:40            ``f11ff731...``
``ctu_1g1_lp_order``          09:42:40            ``c492aa60...``
``ctu_compact_order``         10:18:42            ``ede4d5b2...``
============================  ==================  =====================

Every make target exited 0, and every final DEF equals its record. The
verdicts, with ``record`` now compared:

.. code-block:: text

   PASS order-bench-frozen: on the 3.0 RTL all 4 clears behind reads lose the count, as they must
   SIGNOFF PASS ctu_lp_order: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1_lp_order: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_compact_order: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on each part and every bad case failed as it must:
the scan flush, the four-state reset check, macro paths in ``func`` and
``mbist``, SLVT share, M7, floorplan and its bad cases, spares, the wire
comparison, the equivalence points, the view check and its three bad views,
and the drop at 92 um. ``scripts/compare_figures.py`` found all 19 recorded
figures of each part equal to the run's:

.. code-block:: text

   PASS ctu_lp_order: 19 of 19 recorded figures equal; verdict PASS
   PASS ctu_1g1_lp_order: 19 of 19 recorded figures equal; verdict PASS
   PASS ctu_compact_order: 19 of 19 recorded figures equal; verdict PASS

The figures that sign-off does not record came out as in the README: macro
paths (129.2, 136.4 and 143.7 ps into the macros in ``func``), drop at
92 um (1.47%, 1.63% and 1.76% on VDD), port arcs within 2.9, 2.6 and 2.4 ps
at SS, gate slew at the macro clock pins of 19.6 to 20.7, 19.5 to 20.4 and
19.6 to 20.7 ps at TT, and macro clock lead of 52.7, 55.0 and 66.4 ps at SS
and 26.7, 27.9 and 41.4 ps at FF (295.9 - 243.2, 283.4 - 228.4 and
306.7 - 240.3 ps; 184.0 - 157.3, 174.6 - 146.7 and 190.5 - 149.1 ps).

Landing checks
--------------

``.ci/run`` with an empty home on a fresh clone of commit ``697b8a3``, which
holds every stage and check of ``11c5ad0``, ran beside the release run from
about 08:33 to 09:04:35: 36 passed, 0 failed. The five new steps passed:

.. code-block:: text

   ci: order-function passed in 121 s
   ci: order-bench-frozen passed in 16 s
   ci: grade-lp-order-function passed in 17 s
   ci: order-map passed in 44 s
   36 passed, 0 failed

``.ci/run`` on a fresh clone of commit ``78e0807``, the release run's record,
from 10:34:17 to 11:13:59 (2,382 s): 36 passed, 0 failed. A ``make -n
signoff`` started in the working tree to check the make files ran the
sign-off recipe, since make runs lines that call ``$(MAKE)`` even with
``-n``, and it ran beside the first 30 minutes of these checks until it was
stopped. The time is therefore longer than the checks alone take. The
records of the working tree were not changed by it.
