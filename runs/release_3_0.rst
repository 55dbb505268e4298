Release 3.0
===========

Release 3.0 of Coastline-CTU is the 1.0 GHz part with each macro's clock
gated by its enable, laid out again in release 1.0's slot (run record
``ctu_lp``). Its layout was built with the flow of commit ``a2f3c8a`` and
its sign-off recorded at commit ``d107735``; later commits change the
gate-timing report, a bad case of ``check-xprop``, records and documents,
and no stage of any layout.

The release run of its configuration, on that layout, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ctu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``signoff run signoff/ctu_lp.toml --release``               PASS        948 s
``make signoff`` on a fresh clone of ``3ce08bd``            PASS        7,867 s
(exit status 0, at most 14.9 GB resident in one process)
==========================================================  ==========  ==========

``make signoff`` ran on a fresh clone of commit ``3ce08bd`` with an empty
build folder, on 8 threads, with nothing else running but the landing
checks of CI for their first 23 minutes. It rebuilt release 1.0 from the RTL,
the ECO of 1.1, the grade from the RTL, both ECOs of 2.1 and release 3.0
from the RTL, and signed off each with its own checks and, for all but 1.0,
its hand-off folder and view check:

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed
   SIGNOFF PASS ctu_eco: 30 passed
   SIGNOFF PASS ctu_1g1: 30 passed
   SIGNOFF PASS ctu_status: 30 passed
   SIGNOFF PASS ctu_1g1_status: 30 passed
   SIGNOFF PASS ctu_lp: 30 passed

Every own check and bad case gave the required verdict. An earlier run of
commit ``03e6255`` stopped being useful at release 1.0's own checks, where
the new bad case ``unknown_cell`` of ``check-xprop`` read release 3.0's
copied sources before any step had made them; it was stopped, the case was
made to stand on committed files (``3ce08bd``), and the run above started
afresh.

The six final DEFs equal those of the working builds that the records come
from:

==================  =========================  ===================
part                final DEF SHA-256          record
==================  =========================  ===================
1.0                 ``ff4ce5b4...``            ``release_1_0``
1.1                 ``75f22321...``            ``release_1_1``
grade, 2.0          ``e27c94ea...``            ``ctu_1g1``
1.0 GHz, 2.1        ``b9c94b09...``            ``ctu_status``
grade, 2.1          ``8e442324...``            ``ctu_1g1_status``
3.0                 ``d3b7c9c4...``            ``ctu_lp``
==================  =========================  ===================

The landing checks (``.ci/run`` with an empty home) passed on a fresh clone
of ``3ce08bd``: 29 passed, 0 failed, in 1,377 s while ``make signoff`` ran
beside them, and in 1,177 s alone on a fresh clone of ``eea4cc7``, whose
checks differ only in the bad case above.
