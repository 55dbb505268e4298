Placed design at SS
===================

This run takes the RTL of commit ``ab097c0`` (18 files, SHA-256 of their
contents ``e949fd5b48db652a``) with ``LANES`` = 4 through detailed placement. Synthesis gave 54,793 cells with the 20 macros, 12,329
of them registers. The core is 306.774 x 230.040 um, and 12,327 scan flops stand in 32 chains of
385 or 386. Timing is at SS with the ``func`` constraints, the scan flops in
place, 5% derates on cells and nets, 10% on the macros, 30 ps of setup
uncertainty, ideal clocks and wires estimated from placement.

==========================  ============
figure                      value
==========================  ============
worst setup slack           39.8 ps
total negative slack        0
worst hold slack            33.2 ps
worst macro read path       187.0 ps
worst path into a macro     110.5 ps
global placement overflow   0.099
cell area with macros       37,303 um2
==========================  ============

The target of -50 ps is met with 89.8 ps to spare, so no path needs a change
of the RTL. The paths of the macros keep far more than the 50 ps that ``func``
asks of them. The worst paths end in the solver's determinant and the lanes'
multipliers:

.. code-block:: text

   u_solver.magnitude3[19]$_DFFE_PP_/D                        938.2  898.4   39.8 (MET)
   u_solver.magnitude3[17]$_DFFE_PP_/D                        938.2  897.7   40.4 (MET)
   u_solver.sum1[0][16]$_DFFE_PP_/D                           922.4  879.7   42.8 (MET)
   u_lane_array.g_lane[0].u_lane.product3[1][31]$_DFFE_PP_/D  937.6  891.7   46.0 (MET)
   u_solver.magnitude3[28]$_DFFE_PP_/D                        938.2  892.1   46.2 (MET)

The worst one starts at ``u_solver.product2[1][0]``, runs through 15 full
adders and an XOR2, then fans out to 36 loads behind one buffer (34.6 ps)
before the magnitude register. Most of its cells are SLVT already. The
derates on a propagated clock and the skew of the tree are not in these
figures and will come out of this slack.

Placement left no slew, capacitance or fanout violation. The early sign-off
run on ``build/ctu/place/ctu.def`` passed every check it runs (lock, taps,
sdc, constrained, exceptions), with SIGNOFF PARTIAL. The equivalence check of
``build/ctu/place/ctu.v`` against the RTL, with ``scan_en`` at 0 and the scan
outputs taken off, ended EQUIVALENT (exit 0).

Not checked: clock tree, routing, DRC and the FF corner, which come after this
flow.
