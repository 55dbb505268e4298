Release 3.0: macro clock gating
===============================

Release 3.0 lays release 2.1's RTL out again at 1.0 GHz on release 1.0's
core, pins and macro places, with one change: a clock gate in each memory
collar between ``clk`` and the macro's clock pin, enabled by ``macro_ce``
(Coastline-CTU specification, section Release 3.0: macro clock gating). Its
sources are ``lp/rtl.patch`` and ``lp/tb.patch`` on release 2.1's patches,
and its layout runs release 1.0's stages with the variables of ``lp/lp.mk``
into ``build/ctu_lp``, at 8 threads. The layout signed off here was built
with the flow of commit ``a2f3c8a`` (the later flow commits change no stage
of this layout), and its sign-off was recorded as the rows ``ctu_lp`` of
``runs/signoff.csv`` at commit ``d107735``. Its final DEF has the SHA-256
``d3b7c9c4...``, which a fresh clone's ``make signoff`` rebuilt (run
``release_3_0``).

Bench
-----

Release 2.1's bench passes on the new RTL in all 12 runs, with its figures
unchanged: update 248 cycles, latency 296, sweep 22,602 and MBIST 5,132.
``lp/tb.patch`` adds a check, enabled in every run of release 3.0 by
``+gated_macro_clocks``, that counts each macro's clock-pin rising edges
against the clock cycles with its ``ce_in`` high, in the copied macro models,
which the bench and sign-off's gate-level runs both compile. Every run
checks all 20 macros, and on release 2.1's ungated RTL the check fails all
12 runs (``make lp-bench-ungated``):

.. code-block:: text

   BENCH FAIL workload: cycle 1: ctu_tb.dut.u_delta_store.g_bank[0]...u_macro: 1 rising edges at clk against 0 cycles with ce_in high
   PASS lp-bench-ungated: the clock check fails all 12 runs on the 2.1 RTL, as it must

Nine mutants of the new lines were written by hand and run through the
bench with and without the check (``make lp-gate-mutants``). All nine are
killed:

=================================  ============================  ================
mutant                             runs failed, with / without   first kill
                                   the check
=================================  ============================  ================
enable tied high                   12 / 0                        workload
enable tied low                    12 / 12                       workload
enable from ``func_ce`` only       6 / 4                         mbist
enable from ``test_ce`` only       10 / 10                       workload
macro clocked from ``clk``         12 / 0                        workload
test enable on ``test_mode``       1 / 0                         reset
plain AND gate, no latch           12 / 0                        workload
enable a cycle late                12 / 10                       workload
enable ``func_ce | test_ce``       1 / 0                         reset_random
=================================  ============================  ================

Four of them change no port, only a macro's clock pin, and only the new
check sees them. The last is caught only from the random start of
``reset_random``: after a reset ``func_ce`` stays low whenever ``bist_sel``
is high, so no run with a reset can see it at a port or a clock pin. That
reasoning was not proved formally. Sign-off's mutant draw kills 29 of 30
and 20 of 20 control mutants; the survivor is release 1.0's reset value of
``front_past_b``.

Runs
----

Tree and global-route figures are the flow's, at SS in every mode. The
overflow is the count of gcell edges over the router's adjusted capacity, all
with free tracks.

=========================  ==============  =========  ==========  =======  ==========  ========
run                        stage           WNS        TNS         hold     overflow    DRC
=========================  ==============  =========  ==========  =======  ==========  ========
RVT gate, 100 ps lead      clock tree      -101.1 ps  -46.5 ns    15.0 ps  --          --
RVT gate, 100 ps lead      global route    -68.0 ps   -12.9 ns    15.0 ps  2           --
SLVT gate, 50 ps lead      place           28.0 ps    0           --       --          --
SLVT gate, 50 ps lead      clock tree      21.2 ps    0           14.8 ps  --          --
SLVT gate, 50 ps lead      global route    33.7 ps    0           15.0 ps  2, then 0   --
SLVT gate, 50 ps lead      routed, repair  38.9 ps    0           14.4 ps  2           0
SLVT gate, 50 ps lead      sign-off        42.5 ps    0           14.2 ps  --          0
=========================  ==============  =========  ==========  =======  ==========  ========

The first layout took the RTL with ``ICGx8DC_ASAP7_75t_R`` and release 1.0's
macro lead of 100 ps. After the tree, ``func`` was met (worst 27.5 ps, the
reciprocal), but ``mbist`` missed by 101 ps at the gates' enables and by
84 ps at the macros' write data, all on paths from ``u_mbist.bist_sel``
across the die through its fan-out tree. The RVT gate's enable setup is 119
to 122 ps at SS and its clock pin sees the edge 48 ps before the macro's, so
its enable was required about 112 ps before the macro's ``ce_in``, against
the plan's estimate of 60 ps. Two changes went into the next run together. The
SLVT flavour of the same gate has 76 ps of setup and 31 ps of delay at SS,
about 58 ps less on the enable, and the lead was cut to 50 ps, as in the
1.1 GHz grade, which gives every macro input 50 ps and takes it from the read
paths, which kept 354 ps. With both, the tree stage ended with 135 ps at the
enables in ``mbist`` and 178 ps in ``func``, and no negative slack anywhere.
The third remedy of the plan, an enable taken a cycle earlier from the
selects, was not needed.

The global route of that stage ended its first route with 2 gcell edges
over, and the route after repair with none. The incremental route of the
repair on extracted wires ends with 2 again, listed in ``signoff/pending``
(``global_route_overflow_lp``) like the other layouts' rows. Detailed routing
and sign-off's routing and DRC checks are clean.

Gates and clock tree
--------------------

The clock tree stage places each gate in the first free row beside its
macro's clock pin, 3.4 to 5.0 um from it, and ends the macro tree at the
gates' clock pins. It delayed the register tree by two buffers for a lead of
42.8 ps at SS in its own estimate. Measured on the signed-off layout with
sign-off's parasitics (``make lp-gate-timing``, ``make lp-clock-latency``):

======  ==============  ===============  ===============  ===============  ===========
corner  gate delay      slew at macro    register mean    macro mean       lead
                                         insertion        insertion
======  ==============  ===============  ===============  ===============  ===========
SS      30.2 to 31.5    28.3 to 29.5 ps  295.9 ps         243.2 ps         52.7 ps
TT      21.9 to 22.9    19.6 to 20.7 ps  --               --               --
FF      17.0 to 17.9    14.9 to 16.1 ps  184.0 ps         157.3 ps         26.7 ps
======  ==============  ===============  ===============  ===============  ===========

Sign-off's clock-pin slew at TT is 34.6 ps at most, at a lane register,
against 60 ps. In ``func``, hold into the macros keeps 26.3 ps at FF (the
write enable of D2) and hold into the gates' enables 110.1 ps.

Enable timing
-------------

Release 2.1's ``ce_in`` slacks were measured first, on its sign-off database
and parasitics (run ``ctu_status``), with the extended ``check-macro-paths``:

==============================  ==================  ==================
worst setup slack at SS         release 2.1         release 3.0
==============================  ==================  ==================
``ce_in``, ``func``             223.0 ps (D2)       --
``ce_in``, ``mbist``            95.8 ps (I3)        --
gate enables, ``func``          --                  189.1 ps (D0)
gate enables, ``mbist``         --                  151.8 ps (I4)
macro inputs, ``func``          109.3 ps            129.2 ps
macro inputs, ``mbist``         84.2 ps             97.4 ps
macro outputs, ``func``         353.8 ps            264.1 ps
==============================  ==================  ==================

In ``func`` the enables come from the factor loader's read registers and
the inverse store's selects through 3 to 7 cells, and in ``mbist`` from
``bist_sel``. The check's items on release 3.0:

.. code-block:: text

   PASS  gates timed: 20 gates *.u_macro_gate.u_icg found, 20 expected, 20 with paths into ENA
   PASS  paths into gates: 20 enable endpoints, worst 189.1 ps, 0 under 50 ps
   PASS  gate agreement: 20 of 20 gate enable endpoints within 1 ps of sign-off's slack
   PASS check-macro-paths: worst setup slack into 129.2 ps, out of 264.1 ps, into gates 189.1 ps in func at SS (margin 50 ps)

Power
-----

The power was derived before the layout from release 2.1's sign-off and
each macro's enable cycles in the workload's busy window (specification,
section Release 3.0: macro clock gating; ``make lp-ce-duty``), and the goal
set at that figure plus 3%:

=============================  ===========  ==============  ==============
group                          release 2.1  3.0 derived     3.0 sign-off
=============================  ===========  ==============  ==============
macros                         153.11 mW    100.98 mW       100.98 mW
sequential                     10.32 mW     10.32 mW        10.29 mW
combinational                  10.30 mW     10.30 mW        10.04 mW
clock                          4.47 mW      4.52 mW         4.23 mW
total                          178.21 mW    126.12 mW       125.54 mW
=============================  ===========  ==============  ==============

The macros' figure equals the derivation to the hundredth. The clock tree
is 0.24 mW below release 2.1's, since it now drives the gates' clock pins
of 5.9 fF instead of the macros' 25 fF. Leakage is 2.67 mW. The drop falls
with the power, to 1.10% on VDD and 0.85% on VSS (2.53% and 1.88%). The
saving is the clock energy that the kit's macro views charge on an idle
edge; a compiler SRAM would give a smaller one.

Sign-off
--------

``signoff run signoff/ctu_lp.toml --record`` on the layout took 876 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  clocks       15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=125.54 period_ns=1 setup_slack_ns=0.042541 hold_slack_ns=0.014187 ...
   SIGNOFF PASS ctu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found ports, pins, pin order and outline equal to release
1.0's final DEF. The 20 macros stand at release 1.0's places and
orientations: the ``fakeram`` component lines of both final DEFs are equal.
Coverage is 100% of lines and 99.8% of branches.

The project's own checks on the layout (``make lp-signoff``):

=======================  ======================================================
check                    result
=======================  ======================================================
``check-scan``           32 chains of 385 or 386 flops, flushed, 0 wrong bits
``check-xprop``          RTL 0 and netlist 0 cycles with an unknown control
                         output after reset
``check-macro-paths``    as above, with the gates' enables
``check-vt``             SLVT 9.38% of the logic cells
``check-m7``             no shape on the reserved tracks, no signal above M7
``check-floorplan``      passes, and fails its bad cases
``check-spares``         504 spares in 56 groups, 44 middle, 6 west, 6 east
``equivalence-points``   both registers proved
``check-views``          port arcs within 2.9 ps at SS and 3.1 ps at FF
=======================  ======================================================

The first run of ``check-xprop`` stopped without a verdict, because the
RTL run had no model of ``ICGx8DC_ASAP7_75t_SL``; the check now models kit
cells of other threshold voltages by their RVT model in the RTL run too,
and fails a cell with no model (bad case ``unknown_cell``).

The hand-off folder (``make lp-handoff``) holds the views of release 2.1's
list and ``spare_cells.tsv``. Its LEF is byte for byte release 1.1's and the
grade's. The Liberty views give an area of 37,047.490 um2 (release 1.1:
37,120.613).

Not checked or open
-------------------

- The formal model of the ICG keeps every gate open, so the inverse store
  proof does not see the macro gating; the bench's clock-edge check stands
  for it.
- The test enable of the macro gates is tied low, so scan does not observe
  the gates' enable logic; no flop sits behind a gate.
- The overflow of the repair stage's incremental global route is open, as
  above.
- The saving and every macro timing figure rest on the kit's typical macro
  views.
