Release 4.0
===========

Release 4.0 of Coastline-CTU is the compact part, release 3.0's RTL at
1.0 GHz on a floorplan of its own in the SoC's smaller slot (run record
``ctu_compact``). Its layout was built with the flow of commit ``f091478``
and its sign-off recorded at commit ``7da068a``. Later commits are records,
documents and the landing checks' record, and change no stage of any layout.

The release run of its configuration, on that layout, gave:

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

The landing checks (``.ci/run`` with an empty home) passed on a fresh clone
of ``9629ee3`` beside the release runs: 31 passed, 0 failed, in 1,722 s, and
on a fresh clone of ``1bd5c4a`` alone: 31 passed, 0 failed, in 1,024 s,
against release 3.1's 1,168 s. Release 4.0's placement replaces release
3.0's there (``compact-place``, 46 s alone), on the same RTL and synthesis
at 1.0 ns, and adds on that placement the crossing counts with their bad
case (``compact-crossings``, 6 s), the trial route (``compact-trial-route``,
9 s) and the floorplan check with its own bad cases (``compact-floorplan``,
15 s). Release 3.0's placement stays in ``make signoff``. Commits after
``1bd5c4a`` change this record and the README alone.
