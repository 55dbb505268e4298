Hand-off views and the view check
=================================

``make handoff`` writes the views for chip integration into
``build/ctu/handoff/`` from the signed-off database, and ``manifest.tsv``
there names the commit, the stage stamps and the hash of each file. This run
used the layout whose final stage stamp hashes to ``2d06c014`` and the flow
at commit ``12e4f12``. ``make check-views`` then compared the views, and
failed on one arc, ``rst_n``.

What the check compares
-----------------------

The pins of the abstract, the netlist's ports and the pins of both Liberty
views must be the same bits with the same directions, the supply pins of
the abstract and the Liberty views must agree, and the abstract's ``SIZE``
must equal the die of the final DEF.

The ports are then timed twice at each corner, each time in a session of
its own: flat on ``ctu.v`` with its SPEF and the hand-off ``func`` SDC, and
through ``ctu_slow.lib`` or ``ctu_fast.lib`` and ``ctu.lef`` in a wrapper
with the block's ports. Both sessions get the same port constraints: the
clock and its uncertainty, propagated, ``BUFx2_ASAP7_75t_R`` on every input,
the port loads, the environment's derates, the ``rst_n`` exceptions, the
case analysis on ``test_mode`` and ``scan_en``, and the budgets of the
integration notes. The budgets count from the mean clock arrival at the
SDC's reference register, which the wrapper does not have, so the flat
session measures that arrival (362.5 ps at SS, 226.0 ps at FF) and both
sessions take the budgets as plain delays from it. Each port's worst path
at max and at min gives one arc, and the two views' slacks of an arc are
compared.

The bound is 10 ps, a third of the 30 ps setup uncertainty, so that an error
of the view uses at most a third of the margin that the SoC keeps on each
clocked path. The smallest hold slack of any port is 27.5 ps at FF, so an
error within the bound cannot hide a hold violation either.

Results
-------

.. code-block:: text

   PASS  pins: 333 in LEF, 333 in netlist, 333 in Liberty SS, 333 in Liberty FF; 0 pin bits differ
   PASS  size: LEF SIZE 308.934 x 232.2 um, die of ctu.def 308.934 x 232.2 um
   FAIL  port arcs SS: 611 arcs in both views; largest difference +313.5 ps on rst_n max delay
         (flat 786.2 ps, Liberty 1099.6 ps slack), bound 10 ps; by arc: clock-to-out max +0.5 ps on
         scan_out[14], clock-to-out min -0.6 ps on scan_out[14], input hold +1.6 ps on scan_in[31],
         input setup -1.0 ps on scan_in[31], max delay +313.5 ps on rst_n
   FAIL  port arcs FF: ... largest difference +199.6 ps on rst_n max delay (flat 901.0 ps, Liberty
         1100.7 ps slack) ... input hold +1.9 ps on scan_in[31] ...

=========================================  ===============================  ===============================
largest difference (Liberty less flat)     SS                               FF
=========================================  ===============================  ===============================
clocked arcs, wrapper without derates      +32.5 ps, ``scan_out[6]``        +18.4 ps, ``scan_out[6]``
(first comparison)                         clock-to-out max                 clock-to-out max
clocked arcs, derates in both sessions     +1.6 ps, ``scan_in[31]`` hold    +1.9 ps, ``scan_in[31]`` hold
``rst_n`` max delay                        +313.5 ps                        +199.6 ps
=========================================  ===============================  ===============================

Every clocked arc agrees within 1.9 ps. The first comparison left the
derates out of the wrapper, and every clock-to-out arc of the Liberty view
came out about 5% short, the late derate of 1.05. The timing view is
written with its setup and hold checks derated but its delay arcs
(clock-to-out and the clock tree path) not. The SoC must therefore derate
the block's cell delays as it derates its own cells, and leave its checks
alone. The check now applies the environment's derates in both sessions.

``rst_n`` is bounded by a 1,000 ps maximum delay that ignores the clock
latency. The timing view keeps that path as a setup check against ``clk``,
which carries the clock latency of the synchronizer, so a maximum delay set
on the view's pin reads 313.5 ps optimistic at SS and 199.6 ps at FF. This
is a miss of the timing view, and the check fails on it with the bound left
at 10 ps. At the SoC, ``rst_n`` must be bounded to 1,000 ps less the view's
maximum clock tree path (344 ps at SS and 224 ps at FF for a sharp clock
edge, more than the error, so on the safe side), or timed on the netlist.

The mode SDCs were first written while the timer saw no wires of the
extraction. They are now written after the parasitics are read back, and
the reference register of ``func`` moved from
``u_lane_array.g_lane[2].u_lane.acc_im[10]$_DFFE_PP_`` to
``u_lane_array.g_lane[0].u_lane.sum2[1][27]$_DFFE_PP_``.

Bad inputs
----------

``make check-views-fail`` runs the check on two spoiled abstracts in
``tests/cases/views/``, and it fails both:

.. code-block:: text

   FAIL  pins: 332 in LEF, 333 in netlist, 333 in Liberty SS, 333 in Liberty FF; 1 pin bits differ,
         first scan_out[31]: LEF missing, netlist output, Liberty SS output, Liberty FF output
   FAIL  size: LEF SIZE 308.934 x 231.12 um, die of ctu.def 308.934 x 232.2 um
   PASS 2 of 2 cases in tests/cases/views failed as they should

Tables
------

``scan_chains.tsv`` lists 12,327 flops in 32 chains, traced in the netlist
from each ``scan_out`` back to its ``scan_in`` and equal to the stitch
list. 25 chains invert at ``scan_out`` (chains 7 to 31), as in the scan
check's shift simulation. ``macros.tsv`` places the 20 macros of the final
DEF with their bank, MBIST group and ``MBIST_FAIL`` bit from the
specification, section Memory BIST.

Not checked
-----------

The scan_shift and mbist SDCs were written but not timed against anything,
since the timing views are of ``func`` alone. The comparison covers the
ports' worst paths, not the clock tree path arcs or the pin capacitances of
the timing view. The views were built with ``THREADS=2``.
