Release 3.1: the 1.1 GHz grade with gated macro clocks
======================================================

Release 3.1 lays release 3.0's RTL out again at 909 ps on release 1.0's
core, pins and macro places, with the grade's synthesis, 50 ps macro clock
lead and spare groups (Coastline-CTU specification, section Release 3.1: the
1.1 GHz grade with gated macro clocks). Its sources are release 3.0's patched
copy (``make lp-sources``), its design description ``lp/design_1g1_lp.json``,
and its layout runs release 1.0's stages with the variables of
``lp/grade_lp.mk`` into ``build/ctu_1g1_lp``, at 8 threads. The layout signed
off here was built with the flow of commit ``77f5988``, and its sign-off was
recorded as the rows ``ctu_1g1_lp`` of ``runs/signoff.csv`` at commit
``2edd3cf``. Its final DEF has the SHA-256 ``bad6d730...``.

Bench
-----

Release 3.0's bench passes at 909 ps in all 12 runs, with the clock-edge
check of every macro in every run and the grade's reset steps, which release
2.1's patches already hold. Its figures are the grade's: update 248 cycles,
latency 296, sweep 22,602 and MBIST 5,132. Sign-off's coverage is 100% of
lines and 99.8% of branches, and its mutant draw kills 29 of 30 and 20 of 20
control mutants, the survivor being release 1.0's reset value of
``front_past_b`` as before.

Power
-----

The power was derived before the layout from the grade's sign-off of release
2.1 and each macro's enable cycles at 909 ps (``make grade-lp-ce-duty``), and
the goal set at that figure plus 3%, 142.6 mW:

=============================  ===========  ==============  ==============
group                          2.1 grade    3.1 derived     3.1 sign-off
=============================  ===========  ==============  ==============
macros                         168.08 mW    110.79 mW       110.80 mW
sequential                     11.29 mW     11.29 mW        11.36 mW
combinational                  11.64 mW     11.64 mW        12.29 mW
clock                          4.70 mW      4.75 mW         4.51 mW
total                          195.71 mW    138.47 mW       138.95 mW
=============================  ===========  ==============  ==============

The macros equal the derivation, and the total is 0.48 mW above it, in the
combinational logic that the repair added (R36 below). The bench's clock runs
at 910 ps, since its half period rounds to 1 ps, so sign-off's power of every
part at 909 ps is 0.1% low.

Macro paths before routing
--------------------------

The macro inputs and the gate enables were timed in ``func`` and ``mbist``
at SS, on the placed design with ideal clocks and after the clock tree with
wires estimated from placement (``make grade-lp-stage-macro-paths``; the same
for release 3.0 with ``make lp-stage-macro-paths``). ``func`` must keep
50 ps, and ``mbist`` must meet the clock:

=====================================  ===========  ===========  ==========  ==========
stage                                  into macros  into gates   into        into gates
                                       ``func``     ``func``     macros      ``mbist``
                                                                 ``mbist``
=====================================  ===========  ===========  ==========  ==========
3.0, place                             179.4 ps     277.0 ps     -471.4 ps   -295.0 ps
3.0, clock tree                        69.7 ps      177.8 ps     21.2 ps     134.8 ps
3.0, sign-off                          129.2 ps     189.1 ps     97.4 ps     151.8 ps
3.1, place                             88.2 ps      174.8 ps     -510.6 ps   -356.0 ps
3.1, clock tree, first run             19.6 ps      103.0 ps     9.3 ps      24.6 ps
3.1, clock tree, macro repair margin   78.7 ps      166.4 ps     10.1 ps     30.4 ps
3.1, sign-off                          136.4 ps     146.7 ps     61.6 ps     76.4 ps
=====================================  ===========  ===========  ==========  ==========

At placement ``bist_sel`` still drives the collars through the chains that
the clock tree stage rebuilds as a tree, so ``mbist`` misses there in both
releases. After the first tree stage ``func`` kept 19.6 ps into the macros,
on ten endpoints of banks I7 and I8 and one of W, all from the inverse
store's broadcast registers:

.. code-block:: text

     3    4.2   70.1  121.2  431.7 v u_inv_store.engine_wdata[121]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     6   18.4  153.7   82.4  515.0 ^ rebuffer11699/Y (INVx2_ASAP7_75t_R)
     1   10.9  147.9  114.9  630.7 v rebuffer15818/Y (INVx1_ASAP7_75t_R)
     5   12.2  123.6   96.6  738.8 ^ rebuffer11700/Y (INVx2_ASAP7_75t_R)
                            1032.2   data arrival time
                              19.6   slack (MET)

The path runs through small RVT inverters at 120 to 150 ps of slew, which
repair never touched, because it works to the flow's 10 ps setup margin and
the path met that. The next run repaired the tree and global route stages
with 70 ps of setup uncertainty on the 20 macro clock pins in ``func``, the
SDC's 30 ps and the 40 ps between the two margins, and cleared it before the
hold repair and the reports (``MACRO_REPAIR_UNCERTAINTY``). The tree stage
then ended with 78.7 ps into the macros at 0.5% more cell area. The other two
remedies of the plan, a shorter lead and an enable a cycle earlier, were not
needed, and the lead stays at 50 ps, which keeps the hold into the macros.

Runs
----

Tree and global-route figures are the flow's, at SS in every mode with
estimated wires. The overflow is the count of gcell edges over the router's
adjusted capacity, all with free tracks.

===================  ==============  ========  ========  =======  ========  ===  ==========
run                  stage           WNS       TNS       hold     overflow  DRC  area (um2)
===================  ==============  ========  ========  =======  ========  ===  ==========
first run            place           -14.9 ps  -47.9 ps  --       --        --   --
first run            clock tree      9.3 ps    0         14.7 ps  --        --   37,836
macro repair margin  clock tree      10.1 ps   0         15.0 ps  --        --   38,006
macro repair margin  global route    16.3 ps   0         15.0 ps  7, 7      --   38,308
macro repair margin  routed, repair  37.1 ps   0         11.1 ps  --        0    --
macro repair margin  sign-off        46.0 ps   0         10.9 ps  --        0    --
===================  ==============  ========  ========  =======  ========  ===  ==========

The placed design missed by 14.9 ps in the solver's ``sum1`` adds, which
the tree stage's repair closed. The global route ends its first route and the
incremental route of the repair with 7 gcell edges one track over the
adjusted capacity, single edges across the middle band, against the grade's
8 and 14. They are listed in ``signoff/pending``
(``global_route_overflow_1g1_lp``), and detailed routing and sign-off's
routing and DRC checks are clean.

Gates and clock tree
--------------------

Measured on the signed-off layout with sign-off's parasitics (``make
grade-lp-gate-timing``, ``make grade-lp-clock-latency``):

======  ==============  ===============  ===============  ===============  ===========
corner  gate delay      slew at macro    register mean    macro mean       lead
                                         insertion        insertion
======  ==============  ===============  ===============  ===============  ===========
SS      29.7 to 31.2    28.2 to 29.3 ps  283.4 ps         228.4 ps         55.0 ps
TT      21.4 to 22.7    19.5 to 20.4 ps  --               --               --
FF      16.7 to 17.8    14.9 to 15.8 ps  174.6 ps         146.7 ps         27.9 ps
======  ==============  ===============  ===============  ===============  ===========

The register tree lands 2.7 ps above the grade's (280.7 ps at SS) and
12.5 ps below release 3.0's, nearer the grade's than the plan's reading
expected (R38). Hold into the macros keeps 24.4 ps at FF (the write enable of
W), and hold into the gates' enables 116.5 ps. Sign-off's clock-pin slew is
39.3 ps at most, against 60 ps.

Sign-off
--------

``signoff run signoff/ctu_1g1_lp.toml --record`` on the layout took
854 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=138.95 period_ns=0.909 setup_slack_ns=0.045977 hold_slack_ns=0.010923 ...
   SIGNOFF PASS ctu_1g1_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found ports, pins, pin order and outline equal to release
1.0's final DEF, and the 20 macros stand at release 1.0's places and
orientations. Setup is 46.0 ps at SS in ``func`` and ``mbist`` and hold
10.9 ps at FF, against the grade's 43.1 and 12.4 ps. The static drop is
1.20% on VDD and 0.98% on VSS with the SoC's straps every 46 um, and
1.63% and 1.45% at 92 um (``make grade-lp-ir-wide``), so release 3.1 is a drop-in at
either pitch. The step runs sign-off's power and IR checks on a copy of the
configuration with the feed points spread, so it fails where a rail is over
3%, as ``make grade-ir-wide`` does on the grade of release 2.0 (3.11% on
VDD, ``FAIL  ir`` in its log).

The project's own checks on the layout (``make grade-lp-signoff``):

=======================  ======================================================
check                    result
=======================  ======================================================
``check-scan``           32 chains of 385 or 386 flops, flushed, 0 wrong bits
``check-xprop``          RTL 0 and netlist 0 cycles with an unknown control
                         output after reset
``check-macro-paths``    136.4 ps into the macros, 137.3 ps out, 146.7 ps into
                         the 20 gates' enables, in ``func`` at SS
``check-vt``             SLVT 18.84% of the logic cells (limit 25%)
``check-m7``             no shape on the reserved tracks, no signal above M7
``check-floorplan``      passes, and fails its bad cases
``check-spares``         504 spares in 56 groups, 44 middle, 6 west, 6 east
``equivalence-points``   both registers proved
``check-views``          port arcs within 2.6 ps at SS and 2.8 ps at FF
``grade-lp-ir-wide``     1.63% on VDD and 1.45% on VSS at 92 um, within 3%
=======================  ======================================================

The SLVT share is twice release 3.0's 9.38%, since the grade's synthesis and
repair work to 909 ps. The hand-off folder (``make grade-lp-handoff``) holds
the views of release 3.0's list and ``spare_cells.tsv``. Its LEF is byte for
byte release 3.0's, 1.1's and the grade's. The Liberty views give an area of
37,422.590 um2. ``signoff run signoff/ctu_1g1_lp.toml --release`` gave
SIGNOFF PASS with 30 checks passed, the record among them, in 839 s.

Not checked or open
-------------------

- The overflow of the global route is open, as above.
- The formal model of the ICG keeps every gate open, and the bench's
  clock-edge check stands in for the proof, as in release 3.0.
- ``check-macro-paths`` judges ``func`` against 50 ps; ``mbist`` was timed
  with a margin of 0 by hand on the signed-off layout (61.6 ps into the
  macros, 76.4 ps at the gates), and sign-off's slack check covers it.
- The saving and every macro timing figure rest on the kit's typical macro
  views.
- The bench's clock is 910 ps, so power figures at 909 ps are 0.1% low.
