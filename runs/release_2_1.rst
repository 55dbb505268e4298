Release 2.1
===========

Release 2.1 of Coastline-CTU fixes three faults of ``STATUS`` in both parts
(run records ``status_fix``, ``ctu_status`` and ``ctu_1g1_status``). Its
layouts are commit ``f10a0e1``, built from a fresh clone of that commit with
an empty build folder and signed off there on 8 threads, beside releases 1.0,
1.1 and 2.0, which ``make signoff`` rebuilds as the ECOs' starting points.

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``make signoff``: release 1.0 from the RTL to GDS with      see below   5,647 s
its sign-off and own checks, the ECO of 1.1, the grade
from the RTL to GDS, the functional ECO of 2.1 on 1.1 and
the spare-gate ECO of 2.1 on the grade, each with its
sign-off, own checks and, for the last three, hand-off
folder and view check
``make eco-signoff``, run again alone                       PASS        982 s
``make grade-signoff``, run again alone                     PASS        930 s
``signoff run signoff/ctu_1g1_status.toml --release``       PASS        784 s
``signoff run signoff/ctu_status.toml --release``           PASS        722 s
==========================================================  ==========  ==========

In the ``make signoff`` run, the sign-off runs of release 1.1
(``signoff/ctu_eco.toml``) and of the grade (``signoff/ctu_1g1.toml``) were
killed by the kernel's out-of-memory killer, because a release run of
``signoff/ctu_1g1_status.toml`` had been started beside them in another
checkout. Their own checks passed, and the other three sign-off runs passed.
The two were run again alone with the same make targets on the same build
folder, after the first run had ended:

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ctu_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the five layouts passed, among them
``status-bench-frozen``, ``check-wires`` (25 nets routed again) and
``check-spares`` with the 11 spares used, and the hand-off folders of release
1.1, the grade and both 2.1 layouts with their view checks.

The five final DEFs equal those of the working builds that the records come
from:

==================  =========================  ===================
part                final DEF SHA-256          record
==================  =========================  ===================
1.0                 ``ff4ce5b4...``            ``release_1_0``
1.1                 ``75f22321...``            ``release_1_1``
grade, 2.0          ``e27c94ea...``            ``ctu_1g1``
1.0 GHz, 2.1        ``b9c94b09...``            ``ctu_status``
grade, 2.1          ``8e442324...``            ``ctu_1g1_status``
==================  =========================  ===================

===============================  ==============  ==============  ==============  ==============
figure                           1.1             2.1, 1.0 GHz    2.0, grade      2.1, grade
===============================  ==============  ==============  ==============  ==============
setup slack, SS, func and mbist  +36.1 ps        +36.1 ps        +43.1 ps        +42.9 ps
hold slack, FF, every mode       +14.9 ps        +14.9 ps        +12.4 ps        +12.4 ps
IR drop, VDD                     2.53%           2.53%           2.78%           2.78%
power, workload at TT            178.2 mW        178.2 mW        195.7 mW        195.7 mW
cells added, moved, removed      1, 0, 0         6, 0, 0         --              0, 0, 0
nets rerouted                    3               25              --              25
===============================  ==============  ==============  ==============  ==============

The release runs give the lock, the frozen comparison, the goals and the
record among their passes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ctu_1g1_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ctu_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
