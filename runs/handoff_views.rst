Hand-off views and the view check
=================================

``make handoff`` writes the views for chip integration into
``build/ctu/handoff/`` from the signed-off database, and ``manifest.tsv``
there names the commit, the stage stamps and the hash of each file. This run
used the closure layout, whose final DEF has the SHA-256 ``ff4ce5b4...`` (the
DEF of the whole sign-off run recorded at commit ``fa5a170``) and whose final
stage stamp hashes to ``77538cd4``. The manifest and the view check were
made at commit ``a51333e`` with
``make -o gds handoff check-views check-views-fail``. Every stage of the
views was up to date, so they were written from that commit's flow and
constraints. Every item of the check passed, and it failed both bad inputs.

Release 1.1
-----------

From release 1.1, ``make handoff`` writes the views into
``build/ctu_eco/handoff/`` from the ECO'd layout (run record
``eco_reset``). Made at commit ``61fb459`` from the ECO'd final DEF, they
differ from those of release 1.0 as follows, and in nothing else:

==========================  ==================================================
view                        change from release 1.0
==========================  ==================================================
``ctu.lef``, mode SDCs      none
``ctu_slow.lib``            area 37,120.525 to 37,120.613 um2 (the OR gate),
                            one table entry 0.01 ps lower
``ctu_fast.lib``            the same area
``ctu.v``                   the OR gate and its output net
``scan_chains.tsv``,        none but the source named in the header line
``macros.tsv``
==========================  ==================================================

The view check passed every item on them with the figures of release 1.0:
port arcs within 2.9 ps at SS and 3.1 ps at FF, and ``rst_n`` 797.4 ps and
905.4 ps inside its bound.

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
the port loads, the environment's derates, the case analysis on
``test_mode`` and ``scan_en``, and the budgets of the integration notes.
The budgets count from the mean clock arrival at the SDC's reference
register (``u_lane_array.g_lane[2].u_lane.product3[2][18]``), which the
wrapper does not have, so the flat session measures that arrival, midway
between early and late (345.8 ps at SS, 212.3 ps at FF), and both sessions
take the budgets as plain delays from it. Each port's worst path at max and
at min gives one arc, and the two views' slacks of an arc are compared.

Because the budgets count from the mean and not from the late arrival, the
check's slacks are not sign-off's. The setup arc of ``out_ready``, the
worst path of the block in sign-off at 36.1 ps, reads 57.8 ps flat and
58.4 ps in the view at SS. Only the difference between the two views is
checked.

The bound is 10 ps, a third of the 30 ps setup uncertainty, so that an error
of the view uses at most a third of the margin that the SoC keeps on each
clocked path. The smallest hold slack of any port arc is 38.0 ps at FF
(``scan_in[22]``), so an error within the bound cannot hide a hold
violation either.

``rst_n`` is asynchronous. The timing views are written without any arc on
it, and the check passes it only if the view has no arc on the pin and the
flat netlist meets the 1,000 ps maximum delay into the synchronizer's first
flop, ``u_reset_sync.sync_meta``, that the hand-off ``func`` SDC keeps.

Results
-------

.. code-block:: text

   PASS  cells: LEF macro ctu, netlist module ctu, Liberty cells ctu at SS, ctu at FF
   PASS  pins: 333 in LEF, 333 in netlist, 333 in Liberty SS, 333 in Liberty FF; 0 pin bits differ
   PASS  supply pins: LEF VDD power, VSS ground; the same in the Liberty views
   PASS  size: LEF SIZE 308.934 x 232.2 um, die of ctu.def 308.934 x 232.2 um
   PASS  asynchronous rst_n SS: flat max delay 797.4 ps slack to u_reset_sync.sync_meta$_DFF_P_/D;
         Liberty view has no arc, as asynchronous
   PASS  port arcs SS: 638 arcs in both views; largest difference +2.9 ps on scan_in[1] input hold
         (flat 158.3 ps, Liberty 161.2 ps slack), bound 10 ps; ...
   PASS  asynchronous rst_n FF: flat max delay 905.4 ps slack to u_reset_sync.sync_meta$_DFF_P_/D;
         Liberty view has no arc, as asynchronous
   PASS  port arcs FF: 638 arcs in both views; largest difference +3.1 ps on scan_in[1] input hold
         (flat 87.3 ps, Liberty 90.4 ps slack), bound 10 ps; ...
   PASS check-views: 333 signal pins, 0 items failed

===================================  ==================================  ==================================
largest difference, Liberty less     SS                                  FF
flat, by arc
===================================  ==================================  ==================================
clock-to-out max                     +0.6 ps, ``scan_out[21]``           -0.5 ps, ``scan_out[27]``
clock-to-out min                     -0.8 ps, ``scan_out[29]``           -0.5 ps, ``scan_out[11]``
input setup                          -2.2 ps, ``scan_in[1]``             -2.6 ps, ``scan_in[1]``
input hold                           +2.9 ps, ``scan_in[1]``             +3.1 ps, ``scan_in[1]``
``rst_n``                            no arc in the view, flat bound met  no arc in the view, flat bound met
                                     with 797.4 ps                       with 905.4 ps
===================================  ==================================  ==================================

Every clocked arc agrees within 3.1 ps. The largest differences are both
arcs of ``scan_in[1]``, whose worst path ends at the scan input of
``u_ingress.skid1[11]``. The timing view is written with its setup and hold
checks derated but its delay arcs (clock-to-out and the clock tree path)
not, so the check applies the environment's derates in both sessions. The
SoC must therefore derate the block's cell delays as it derates its own
cells, and leave its checks alone.

The ``rst_n`` miss
------------------

On the earlier layout (final stage stamp ``2d06c014``, flow of commit
``12e4f12``) the check failed on ``rst_n`` alone, by 313.5 ps at SS (flat
786.2 ps, Liberty 1099.6 ps slack) and 199.6 ps at FF. That was not a
timing fault of the block but the view's modelling of the flat bound. The 1,000 ps maximum delay on ``rst_n``
ignores the clock latency, and the view kept it as a setup check against
``clk`` that counted the clock latency of the synchronizer, so the view's
slack on the pin read 313.5 ps more than the netlist's at SS. The flat
netlist met the bound throughout.

It was settled by treating ``rst_n`` as what it is, an asynchronous input.
``ASYNC_PORTS`` in the hand-off make include names it, and the script that
writes the timing views drops the maximum delay and the hold exception of
``rst_n`` from the view's constraints and declares a false path from it, so
the view carries no arc on the pin. The check now asserts that the view has
no arc on ``rst_n`` and times the 1,000 ps bound on the flat netlist, which
it meets with 797.4 ps to spare at SS and 905.4 ps at FF. At the SoC,
``rst_n`` needs no timing against ``clk`` (integration notes, section
Reset).

Bad inputs
----------

``make check-views-fail`` runs the check on three bad inputs described in
``tests/cases/views/``. Two of them spoil the built abstract: the case
runner (``scripts/check_cases.py``) copies the hand-off LEF into the case's
build folder and removes the pin ``scan_out[31]``, or takes 1.08 um (four
rows) off the height, and a spoil that cannot be applied fails the case. The
third declares ``sym_strobe`` asynchronous. On the views of release 1.1 the
check fails each of them:

.. code-block:: text

   case missing_pin:   spoiled copy build/ctu_eco/handoff-work/cases/missing_pin/ctu.lef
   FAIL check-views: 332 signal pins, 3 items failed; failed: pins, port arcs SS, port arcs FF
   case missing_pin passed: the check failed on 'pins' as it should
   FAIL  size: LEF SIZE 308.934 x 231.12 um, die of ctu.def 308.934 x 232.2 um
   case short_die passed: the check failed on 'size' as it should
   FAIL check-views: 333 signal pins, 2 items failed; failed: asynchronous sym_strobe SS, asynchronous sym_strobe FF
   case timed_async passed: the check failed on 'asynchronous sym_strobe SS' as it should
   PASS 3 of 3 cases in tests/cases/views failed as they should

Release 1.0 kept two full copies of the abstract (5,500 lines) as these bad
inputs. Each case now holds only its description.

Tables
------

``scan_chains.tsv`` lists 12,327 flops in 32 chains, traced in the netlist
from each ``scan_out`` back to its ``scan_in`` and equal to the stitch
list. 25 chains invert at ``scan_out``. ``macros.tsv`` places the 20 macros
of the final DEF with their bank, MBIST group and ``MBIST_FAIL`` bit from
the specification, section Memory BIST.

Not checked
-----------

No bad input has a netlist that misses the ``rst_n`` bound, so that half of
the asynchronous item has not been seen to fail. The scan_shift and mbist SDCs were written but not timed against
anything, since the timing views are of ``func`` alone. The comparison
covers the ports' worst paths, not the clock tree path arcs or the pin
capacitances of the timing view. The hand-off SPEF is one extraction, and
``ctu_slow.spef`` and ``ctu_fast.spef`` are the same file.
