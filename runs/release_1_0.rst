Release 1.0
===========

Release 1.0 of Coastline-CTU is the layout of commit ``a6f52a5``, built from
a fresh clone with an empty build folder and signed off there. The commits
after it change records, documents, the Makefile's default goal and the view
check's judgement of asynchronous inputs, and no stage of the layout.

The release was made in three steps, one after the other, on 8 threads:

======================================================  ==========  ==========
step                                                    verdict     wall time
======================================================  ==========  ==========
``make signoff``: RTL to GDS, sign-off, own checks       PASS        1,422 s
``make handoff check-views``                            PASS        12 s
``signoff run signoff/ctu.toml --release``              PASS        755 s
======================================================  ==========  ==========

.. code-block:: text

   SIGNOFF PASS ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed

Both sign-off runs, the plain one of ``make signoff`` and the one with
``--release``, gave the same verdict and figures, and the record check found
every figure within 2% of ``runs/signoff.csv`` (commit ``fa5a170``). The
rebuilt final DEF has the SHA-256 ``ff4ce5b4...`` of the working build that
the figures of the release notes (section Release 1.0) come from; the GDS
differs only in its header.

===============================  =================================  ==============
figure                           release notes (``ctu_signoff``)    release 1.0
===============================  =================================  ==============
setup slack, SS, func and mbist  +36.1 ps                           +36.1 ps
hold slack, FF, every mode       +14.9 ps                           +14.9 ps
scan_shift setup slack, SS       +4.60 ns                           +4.60 ns
IR drop, VDD / VSS               2.53% / 1.88%                      2.53% / 1.88%
power, workload at TT            178.2 mW                           178.2 mW
die area (goal 71,735 um2)       71,734 um2                         71,734 um2
bench update / latency / sweep   248 / 296 / 22,602 cycles          the same
MBIST                            5,132 cycles                       5,132 to 5,139
coverage, lines / branches       100% / 99.8%                       the same
mutants, all / control           29 of 30 / 20 of 20                the same
===============================  =================================  ==============

Every check of the project's own passed in the same ``make signoff``: the
formal proofs and their broken copies, the register proof and its broken
copies, the stage check's bad cases, every own check on its bad inputs, and
on the layout:

.. code-block:: text

   PASS check-scan: 32 chains, 12327 flops, longest 386 (limit 500)
   PASS check-xprop: cycles with an unknown control output after reset: RTL 0, netlist 0
   PASS check-macro-paths: worst setup slack into 109.3 ps, out of 353.8 ps in func at SS (margin 50 ps)
   PASS check-vt: SLVT 13.98% of 69722 logic cells (limit 25%)
   PASS check-m7: 0 shapes on the reserved M7 tracks, 0 signal shapes above M7, 75387 routed nets
   PASS check-views: 333 signal pins, 0 items failed

The hand-off folder's manifest names commit ``a6f52a5`` with a clean tree.

What stays open
---------------

The release bars leave nothing failed. One requirement of the flow stays
open in ``signoff/pending``, since no sign-off check judges it: global
routing ends with 5 gcell edges one track over the router's adjusted
capacity (run ``ctu_route``, closing section), though none is short of
tracks and detailed routing is clean. The known limits of what was checked
are listed in the release notes (section Known limits): the IR drop rests on
the SoC's feed along every M9 pin, the macro figures on a typical Liberty,
the DRC deck on 149 of 744 windows, and two registers of the RTL check on
the project's own proof.
