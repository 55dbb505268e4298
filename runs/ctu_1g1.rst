The 1.1 GHz grade
=================

The grade lays out release 1.1's RTL again at 909 ps on release 1.0's core,
with the macro clock lead cut from 100 to 50 ps and 504 spare cells in 56
groups (Coastline-CTU specification, section The 1.1 GHz grade). Release
1.1's layout, timed at 909 ps unchanged, would miss setup by about 55 ps at
``out_ready`` and by 15 to 20 ps in the lanes and the reciprocal, and leave
18 ps on the paths into the macros against their 50 ps margin.

The first layout was built with the flow of commit ``d7ee22f`` into
``build/ctu_1g1``, and its sign-off ran on that layout with the flow of
commit ``0fed97a``, which changed only the hand-off. A trial without spare
cells came first, and a trial at a lower placement density followed, both
in folders of their own.

Synthesis at the new clock
--------------------------

Synthesis of the unchanged RTL at 909 ps gave 57,442 cells, against 54,783 at
1.0 ns, and its estimate of the layout met the clock with 6 ps to spare. At
1.0 ns it had stopped where the paths met 1.0 ns. At 909 ps it maps them
with shallower logic: the worst paths of the lanes have 688 ps of cell delay
and those of the solver 685 ps, against 749 and 761 ps in release 1.1, with
fewer stages and less SLVT (run record ``ctu_1g1_paths``). The lanes and
the solver therefore needed no pipeline change. The placed
design then met 909 ps with 14.2 ps to spare before the clock tree, with scan
flops, clock gates, derates and uncertainty in, well inside the 45 ps that
were allowed for.

Runs
----

Placed and tree figures are the flow's, at SS in every mode with the
placement's parasitics. Global route figures are after repair on the
routes, and the overflow is the count of gcell edges over the router's
adjusted capacity after that repair, none short of tracks.

================  ==============  ========  ========  =======  ========  ==========  ==========
run               stage           WNS       TNS       hold     overflow  DRC count   area (um2)
================  ==============  ========  ========  =======  ========  ==========  ==========
trial, no spares  place           14.2 ps   0         29.8 ps  --        not routed  37,643
trial, no spares  clock tree      14.3 ps   0         13.9 ps  --        not routed  37,955
trial, no spares  global route    34.7 ps   0         15.0 ps  11        --          38,076
trial, no spares  routed, ECO     49.5 ps   0         15.0 ps  11        0           --
trial, no spares  sign-off slack  56.0 ps   0         14.8 ps  11        --          --
grade             place           14.4 ps   0         --       --        not routed  37,692
grade             clock tree      10.7 ps   0         14.9 ps  --        not routed  37,999
grade             global route    28.0 ps   0         15.0 ps  14        --          38,129
grade             routed, ECO     30.3 ps   0         10.3 ps  14        0           --
grade             sign-off        43.1 ps   0         12.4 ps  14        0           --
density 0.55      global route    -75.3 ps  -35.6 ns  15.0 ps  0         --          38,198
================  ==============  ========  ========  =======  ========  ==========  ==========

The trial's sign-off ran only the slack, electrical, clocks and sdc checks,
and gave 56.0 ps of setup at SS (the lanes' ``product3``) and 14.8 ps of hold
at FF, with ``out_ready`` at 60.5 ps. The spare cells cost the grade about
13 ps of that, mostly in the solver, whose placement moved.

Global routing
--------------

The grade's first global route ends with 8 gcell edges one track over the
router's adjusted capacity, and 14 after the repair on the routes, none
short of tracks. They lie in the middle band of the lanes, at x = 199 to
212 um and y = 95 to 101 um, and at four single places elsewhere. Release
1.0 had none before repair and 5 after it, so the denser logic of the faster
synthesis and the spares in the middle band add them. Detailed routing was
clean, as it is for release 1.0's 5 edges.

A placement density of 0.55 instead of 0.6 spread the cells and ended global
routing with no overflow. But it drew the memory collars' logic away from
the macros, and after repair the write paths into the macros still missed by
75.3 ps (``u_inv_store.g_bank[3]`` ``wd_in[12]``), with 1,092 endpoints
failing. The grade keeps the density of 0.6, and the 14 edges stand as an
open item in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/ctu_1g1.toml`` passed every check but ``record``, which
had no rows of the grade yet. Its figures were then recorded as the rows
``ctu_1g1`` of ``runs/signoff.csv`` by a second run with ``--record``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 327 s
   PASS  slack        54 of 54 items passed, 312 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  drc          3 of 3 items passed, 899 s
   figures: bench_update_cycles=248 bench_latency_cycles=296 bench_sweep_cycles=22602
     bench_mbist_cycles=5132 synth_cells=57422 die_area_um2=71734 power_mw=195.71
     period_ns=0.909 setup_slack_ns=0.043064 hold_slack_ns=0.012353

======================  ====================  =====================
figure                  release 1.1           grade
======================  ====================  =====================
period                  1.0 ns                0.909 ns
setup at SS             36.1 ps               43.1 ps
hold at FF              14.9 ps               12.4 ps (scan shift)
scan shift setup        4.60 ns               4.53 ns
power, workload         178.2 mW              195.7 mW
IR drop, worst rail     2.53%                 2.78%
coverage                100% lines, 99.8%     100% lines, 99.8%
                        branches              branches
mutants                 29 of 30, 20 of 20    29 of 30, 20 of 20
======================  ====================  =====================

The frozen check found the ports, pins, pin order and outline of release
1.0's final DEF unchanged. The surviving mutant is release 1.1's, the reset
value of ``front_past_b`` in the sequencer, which the project's own proof
shows to change no output. Sign-off's RTL check left the same two registers
as in release 1.1 to random cycles, ``u_solver.sum1[1][1]`` and
``u_solver.sum1[2][1]``, and ``make equivalence-points`` proved both on the
grade's final netlist.

The project's own checks on the grade's layout:

=======================  ======================================================
check                    result
=======================  ======================================================
``eco-bench-pulses``     the grade's reset steps pass on release 1.1's RTL
``check-scan``           32 chains of 385 or 386 flops, flushed in simulation
``check-xprop``          no unknown control output after reset, RTL and netlist
``check-macro-paths``    109.9 ps into and 126.0 ps out of the macros, all 20
``check-vt``             SLVT 14.04% of 72,678 logic cells
``check-m7``             no shape on the reserved M7 tracks
``check-floorplan``      pass, and its bad case fails
``check-spares``         504 spares in 56 groups, 44 middle, 6 west, 6 east
``equivalence-points``   both registers proved
=======================  ======================================================

Hold into the macros at FF keeps 27.9 ps, at the write enable of D1, in a
timing session with sign-off's FF parasitics.

Integration figures
-------------------

``make grade-clock-latency`` read the grade's final database with sign-off's
parasitics, one corner a session, and ``make grade-ir-wide`` ran sign-off's
power and IR checks with the feed points on each M9 pin twice as far apart
(92 um), on the same layout:

.. code-block:: text

   corner  sinks      count  min_ps  mean_ps  max_ps
   slow    registers  9865   270.3   280.7    296.6
   slow    macros     20     219.4   223.3    230.6
   fast    registers  9865   164.0   172.1    181.1
   fast    macros     20     137.6   141.1    148.6

   Percentage drop  : 3.11 %      (VDD)
   Percentage drop  : 2.23 %      (VSS)
   FAIL  ir           1 of 2 items passed, 659 s

At sign-off's pitch of 46 um the drop is 2.78% on VDD and 2.06% on VSS, so
the 3% holds only at that pitch. The worst point at either pitch is the
weights macro W, near the south edge.

Not checked
-----------

- The trial at density 0.55 was judged at global route and not routed.
- Whether another spread of the spare groups would remove the 14 edges was
  not tried.
- The macro figures rest on typical-only Liberty views and are estimates.
