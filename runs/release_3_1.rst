Release 3.1
===========

Release 3.1 of Coastline-CTU is the 1.1 GHz grade with each macro's clock
gated by its enable, release 3.0's RTL laid out again at 909 ps in release
1.0's slot (run record ``ctu_1g1_lp``). Its layout was built with the flow of
commit ``77f5988`` and its sign-off recorded at commit ``2edd3cf``. Later
commits add ``grade-lp-signoff`` to ``make signoff``, records, documents and
the landing checks, and change no stage of any layout.

The release run of its configuration, on that layout, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ctu_1g1_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``signoff run signoff/ctu_1g1_lp.toml --release``           PASS        839 s
``make signoff`` on a fresh clone of ``6024f1a``            PASS        10,887 s
(exit status 0, at most 15.0 GB resident in one process)
==========================================================  ==========  ==========

``make signoff`` ran on a fresh clone of commit ``6024f1a`` with an empty
build folder, on 8 threads, with nothing else running but the landing checks
of CI for their first 24 minutes and two short simulations. It rebuilt release 1.0 from the RTL, the
ECO of 1.1, the grade from the RTL, both ECOs of 2.1, release 3.0 and
release 3.1 from the RTL, and signed off each with its own checks and, for
all but 1.0, its hand-off folder and view check:

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed
   SIGNOFF PASS ctu_eco: 30 passed
   SIGNOFF PASS ctu_1g1: 30 passed
   SIGNOFF PASS ctu_status: 30 passed
   SIGNOFF PASS ctu_1g1_status: 30 passed
   SIGNOFF PASS ctu_lp: 30 passed
   SIGNOFF PASS ctu_1g1_lp: 30 passed

Every own check and bad case gave the required verdict, and release 3.1's
drop at the 92 um feed read 1.63% on VDD and 1.45% on VSS. The seven final DEFs equal those of the
working builds that the records come from:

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
==================  =========================  ===================

The run took 10,887 s (3:01:27) for seven layouts, against 7,867 s for
release 3.0's run of six. Wall times of the same run on these machines have
varied by about a third.

Landing checks
--------------

The landing checks (``.ci/run`` with an empty home) passed on a fresh clone
of ``05f7c63``: 28 passed, 0 failed, in 1,452 s while ``make signoff`` ran
beside them, and on a fresh clone of ``e37da66`` alone: 28 passed, 0 failed,
in 1,168 s, against release 3.0's 1,177 s. Release 3.1 adds its bench at 909 ps
(``grade-lp-function``, 19 s), its placement (``grade-lp-place``, 106 s)
and, on that placement, sign-off's early checks and the spare check
(``grade-lp-early``, ``grade-lp-spares``). These steps were dropped because
another step repeats them:

==========================  ===========================================================
dropped step                repeated by
==========================  ===========================================================
``eco-function``            ``eco-bench-pulses``: the same configuration, RTL and clock,
                            with the grade's reset steps added to the bench
``status-function``         ``grade-status-function``: the same sources and bench at
                            909 ps, with coverage and mutants
``grade-place``,            ``grade-lp-place``, ``grade-lp-early``, ``grade-lp-spares``:
``grade-early``,            the grade's synthesis, floorplan, spare groups and early
``grade-spares``            checks, on release 3.1's RTL with the gates
==========================  ===========================================================
