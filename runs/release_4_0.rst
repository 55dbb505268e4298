Release 4.0
===========

Release 4.0 of Coastline-CTU is the compact part, release 3.0's RTL at
1.0 GHz on a floorplan of its own in the SoC's smaller slot (run record
``ctu_compact``). Its layout was built with the flow of commit ``f091478``
and its sign-off recorded at commit ``7da068a``. Later commits are records,
documents, reading targets and the landing checks' record, and change no
stage of any layout.

Release run
-----------

``make signoff`` ran once, uninterrupted, on a fresh clone of commit
``956249a`` with an empty build folder, on 8 threads, from 19:47:05 to
22:57:58 on 2026-12-26: exit 0, wall time 11,453 s (3:10:53), 88,841 s of
user time (800% of a core on average). It rebuilt release 1.0 from the RTL,
the ECO of 1.1, the grade from the RTL, both ECOs of 2.1, releases 3.0, 3.1
and 4.0 from the RTL, and signed off each with its own checks and bad cases
and, for all but 1.0, its hand-off folder and view check. Nothing else of
the project's ran beside it but a memory sampler (every 5 s, reading
``/proc``) and, in its first ten minutes, reads of release 4.0's finished
database in another folder (``make compact-port-reach``, about 3 s each,
and a few queries of under 2 s), for the run record ``ctu_compact``.

Memory of the whole process tree, sampled every 5 s: at most 29.7 GB
resident (29.2 GB proportional, counting shared pages once), at 19:59:17,
in release 1.0's sign-off; the largest single process reached 15.5 GB (the
run's timer, ``Maximum resident set size``), a sign-off run. Samples 5 s
apart can miss a shorter peak.

==================  ========================  ========================  =========
part                layout done, sign-off     sign-off ended            final DEF
                    started                                             SHA-256
==================  ========================  ========================  =========
1.0                 19:51:27, 19:55:49        20:07:57                  ``ff4ce5b4...``
1.1 (ECO)           19:54:06, 20:13:28        20:24:44                  ``75f22321...``
grade, 2.0          20:31:20, 20:32:49        20:45:45                  ``e27c94ea...``
1.0 GHz, 2.1        20:50:12, 20:51:39        21:03:38                  ``b9c94b09...``
grade, 2.1          21:08:53, 21:10:35        21:23:55                  ``8e442324...``
3.0                 21:31:33, 21:33:03        21:46:07                  ``d3b7c9c4...``
3.1                 21:55:22, 21:57:06        22:10:06                  ``bad6d730...``
4.0                 22:29:11, 22:30:50        22:43:56                  ``1f3371db...``
==================  ========================  ========================  =========

Each part's own checks ran after its sign-off, so a part's time runs to
the start of the next layout's stages. Every final DEF equals its record
(``release_1_0``, ``release_1_1``, ``ctu_1g1``, ``ctu_status``,
``ctu_1g1_status``, ``ctu_lp``, ``ctu_1g1_lp``, ``ctu_compact``). The
verdicts:

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed, and every bad case failed as it must: the formal
proofs and their broken copies, the equivalence points and their broken
copy, the stage check's 7 bad cases, the scripts' bad inputs (scan 3, xprop
2, macro paths 5, vt 2, m7 3, spares 4, wires 2), the view check's 3 bad
views on each of the six parts with views, the floorplan check's bad
cases, and the benches of releases 1.1, 2.1 and 3.0 on the older RTL
(``PASS eco-bench-frozen: the 1.1 bench fails on the 1.0 RTL, as it must``
and the rest). ``make signoff`` exits 1 on any miss of either kind.

Against the records and the README
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_figures.py`` read each part's sign-off report from the run
beside its rows of ``runs/signoff.csv``: for all eight parts, 19 of 19
recorded figures are equal at the record's digits (setup and hold slack,
power, die, core and cell area, wire length, cell count, bench cycles and
the rest). Given a copy of the record with release 3.0's power changed to
126.54 mW, it fails on that row.

Every figure of the README's table for releases 3.0, 3.1 and 4.0 was read
from the run and is the same:

=====================================  ==========================  ==========================  ==========================
figure (README row)                    3.0                         3.1                         4.0
=====================================  ==========================  ==========================  ==========================
setup at SS, hold at FF                +42.5, +14.2 ps             +46.0, +10.9 ps             +36.7, +8.3 ps
power, of it macros                    125.54, 100.98 mW           138.95, 110.80 mW           125.84, 100.98 mW
clock pin slew at TT                   34.6 ps                     39.3 ps                     36.5 ps
macro inputs, gate enables, ``func``   129.2, 189.1 ps             136.4, 146.7 ps             143.7, 210.9 ps
the same in ``mbist``                  97.4, 151.8 ps              61.6, 76.4 ps               118.1, 158.4 ps
drop at 46 um (VDD, VSS)               1.10%, 0.85%                1.20%, 0.98%                1.69%, 1.49%
drop at 92 um (VDD, VSS)               1.47%, 1.20% (after)        1.63%, 1.45%                1.76%, 1.76%
gate slew at macro clock pins, TT      19.6 to 20.7 ps (after)     19.5 to 20.4 ps (after)     19.6 to 20.7 ps (after)
macro clock lead at SS, FF             52.7, 26.7 ps (after)       55.0, 27.9 ps (after)       66.4, 41.4 ps (after)
bench cycles                           248, 296, 22,602, 5,132     the same                    the same
scan chains                            32 of 385 or 386 flops      the same                    the same
spare cells                            504 in 56 groups            the same                    the same
SLVT share                             9.38%                       18.84%                      10.21%
M7 reservation                         0 shapes reserved, none     the same                    the same
                                       above M7
DRC, LVS                               0, clean                    0, clean                    0, clean
coverage, mutants                      100%, 99.8%; 29 of 30,      the same                    the same
                                       20 of 20
view check (SS, FF)                    2.9, 3.1 ps                 2.6, 2.8 ps                 2.4, 2.6 ps
=====================================  ==========================  ==========================  ==========================

The rows marked "after" are README figures that ``make signoff`` does not
make. They were made on the clone after the run ended, from its layouts and
sign-off results: the gate timing and clock latency of the three parts
(``make lp-gate-timing``, ``lp-clock-latency``, ``grade-lp-gate-timing``,
``grade-lp-clock-latency``, ``compact-gate-timing`` and
``compact-clock-latency``, each exit 0) and release 3.0's drop at 92 um
(``make ir-wide FEED_CONFIG=signoff/ctu_lp.toml``, exit 0). The lead is the
registers' mean insertion delay less the macros' (295.9 - 243.2 and
184.0 - 157.3 ps for 3.0, 283.4 - 228.4 and 174.6 - 146.7 ps for 3.1,
306.7 - 240.3 and 190.5 - 149.1 ps for 4.0). The run record's reading of
release 4.0's output ports (``make compact-port-reach``) on the clone's
database gave tables byte-identical to those of the run record, and its
output slacks come from this run's sign-off of release 4.0.

``make signoff`` gives no ``--release`` verdict. Release 4.0's ``signoff run
signoff/ctu_compact.toml --release`` gave SIGNOFF PASS on the same final DEF
in the earlier run below. Alone, the eight layouts took less time than the
composite run's seven took beside other runs (11,443 s), so ``make signoff``
takes about 3 h 11 min on this machine, not the four hours first expected.

Earlier composite run (superseded)
----------------------------------

This section is history: the single run above supersedes it. The first
release run of release 4.0, on a fresh clone of ``f091478``, was not one
clean run, as follows.

``signoff run signoff/ctu_compact.toml --release`` on the layout gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ctu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``signoff run signoff/ctu_compact.toml --release`` (4 of    PASS        2,817 s
15 cores, beside the run below and the landing checks)
``make signoff`` on a fresh clone of ``f091478``, releases  PASS, but   11,443 s
1.0 to 3.1                                                  see below   until stopped
``make compact-signoff`` in the same clone, beside it       PASS        2,850 s
(at most 11.6 GB resident in one process)
``signoff run signoff/ctu.toml`` again in the same clone    PASS        2,890 s
(4 of 15 cores; at most 10.9 GB resident in one process)
==========================================================  ==========  ==========

``make signoff`` started at 15:44:47 on a fresh clone of commit ``f091478``
with an empty build folder, on 8 threads. It rebuilt release 1.0 from the
RTL, the ECO of 1.1, the grade from the RTL, both ECOs of 2.1, release 3.0
and release 3.1 from the RTL, and signed off each with its own checks and,
for all but 1.0, its hand-off folder and view check. The run is not one
clean run, and this record says where:

- Its sign-off of release 1.0 (``signoff run signoff/ctu.toml``) was killed
  five minutes in, by a stop signal meant for another sign-off run on the
  machine, not by a fault of the run; release 1.0's own checks after it
  all passed. The same command, run again on the same build in the same
  clone beside the run, gave SIGNOFF PASS (29 passed, the record check
  among them).
- Before it reached release 4.0, the clone was brought from ``f091478`` to
  ``7da068a``, which adds the record rows of ``ctu_compact`` and lines of
  ``tools/README.rst``, and no input of any stage.
- Release 4.0 was built and signed off in the same clone by ``make
  compact-signoff``, started at 17:34 beside the run, which it left time to
  finish: exit 0, every own check passed, its drop at the 92 um feed 1.76%
  on each rail. When ``make signoff`` itself reached release 4.0 at 18:55,
  every stage of its layout was up to date, so the layout is the same; the
  run was stopped there, as it began a second sign-off of the same layout, to
  leave the machine to the landing checks alone. Its wall time up to then
  was 11,443 s (3:10:43). The tool that would have given its peak memory
  was stopped with it.

The sign-off verdicts from the clone:

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (run again)
   SIGNOFF PASS ctu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check and bad case gave the required verdict. The new target
``check-macro-paths-mbist`` gave 97.4 ps into the macros and 151.8 ps into
the gates for release 3.0, and 61.6 and 76.4 ps for release 3.1, as on the
working builds. The eight final DEFs equal those of the records:

==================  =========================  ===================
part                final DEF SHA-256          record
==================  =========================  ===================
1.0                 ``ff4ce5b4...``            ``release_1_0``
1.1                 ``75f22321...``            ``release_1_1``
grade, 2.0          ``e27c94ea...``            ``ctu_1g1``
1.0 GHz, 2.1        ``b9c94b09...``            ``ctu_status``
grade, 2.1          ``8e442324...``            ``ctu_1g1_status``
3.0                 ``d3b7c9c4...``            ``ctu_lp``
3.1                 ``bad6d730...``            ``ctu_1g1_lp``
4.0                 ``1f3371db...``            ``ctu_compact``
==================  =========================  ===================

The flow's changes of this release (the arrangement, unit boxes, port ECO
and trial route variables, the floorplan check's own figures, the split of
the feed points from the shared settings and two new hooks) left every
earlier layout as it was. With the earlier parts' 3:10:43 and release 4.0's
0:47:30, ``make signoff`` of the eight layouts takes about four hours on
this machine, as the plan expected; release 3.1's run of seven took
10,887 s.

Landing checks
--------------

After the single release run ended, the landing checks (``.ci/run`` with an
empty home) passed alone on a fresh clone of ``751213d``: 31 passed, 0
failed, in 1,310 s (``compact-place`` 58 s, ``compact-crossings`` 6 s,
``compact-trial-route`` 9 s, ``compact-floorplan`` 16 s). Commits after
``751213d`` change this record alone.

Before it, the landing checks passed on a fresh clone
of ``9629ee3`` beside the release runs: 31 passed, 0 failed, in 1,722 s, and
on a fresh clone of ``1bd5c4a`` alone: 31 passed, 0 failed, in 1,024 s,
against release 3.1's 1,168 s. Release 4.0's placement replaces release
3.0's there (``compact-place``, 46 s alone), on the same RTL and synthesis
at 1.0 ns, and adds on that placement the crossing counts with their bad
case (``compact-crossings``, 6 s), the trial route (``compact-trial-route``,
9 s) and the floorplan check with its own bad cases (``compact-floorplan``,
15 s). Release 3.0's placement stays in ``make signoff``.
