Release 2.1
===========

Release 2.1 of Coastline-CTU fixes three faults of ``STATUS`` in both parts
(run records ``status_fix``, ``ctu_status`` and ``ctu_1g1_status``). Its
layouts are commit ``f10a0e1``; commit ``3f63111`` adds only records and
documents. The release figures come from one run of ``make signoff`` on a
fresh clone of ``3f63111`` with an empty build folder, alone on a machine
with 15 cores and 47 GB, on 8 threads. It rebuilt release 1.0 from the RTL,
the ECO of 1.1, the grade from the RTL, the functional ECO of 2.1 on 1.1 and
the spare-gate ECO of 2.1 on the grade, and signed off each with its own
checks and, for the last four, its hand-off folder and view check.

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``make signoff`` on a fresh clone of ``3f63111``, alone     PASS        6,932 s
(exit status 0, at most 15.2 GB resident)
``signoff run signoff/ctu_1g1_status.toml --release``       PASS        784 s
``signoff run signoff/ctu_status.toml --release``           PASS        722 s
==========================================================  ==========  ==========

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed
   SIGNOFF PASS ctu_eco: 30 passed
   SIGNOFF PASS ctu_1g1: 30 passed
   SIGNOFF PASS ctu_status: 30 passed
   SIGNOFF PASS ctu_1g1_status: 30 passed

Every own check and bad case gave the required verdict, among them
``status-bench-frozen``, ``check-wires`` (25 nets routed again) and
``check-spares`` with the 11 spares used, and the checkout was left
unmodified. The two release runs were made on a fresh clone of ``f10a0e1``.

An earlier run of ``make signoff`` on a fresh clone of ``f10a0e1`` took
5,647 s, but its sign-off runs of releases 1.1 and 2.0 were killed by the
out-of-memory killer, because a release run had been started beside them.
Run again alone on that build, they passed (982 s and 930 s). The single run
above replaces that composite record, and its figures equal it.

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
