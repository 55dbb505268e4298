Runs
====

Each row is a run of the flow that decided something; its record is named in
the first column. Up to ``ctu_place``, slacks are at SS in ``func`` after
detailed placement, with ideal clocks, and overflow is that of the last
global placement. From the clock tree on, WNS and TNS are the worst over
every mode at SS, hold the worst at FF, overflow the tracks over the global
router's adjusted capacity (none short of tracks), and the DRC count that of
sign-off's deck, or of the router where sign-off did not run it. A dash marks
a figure that the run did not keep.

==========================  ===============  ==========  ==========  =========  ========  ==========  ===========
run                         stage reached    WNS         TNS         hold       overflow  DRC count   area (um2)
==========================  ===============  ==========  ==========  =========  ========  ==========  ===========
``stub_grid``               grid             --          --          --         --        not routed  --
``stub_early``              early sign-off   -185.8 ps   -185.8 ps   30.1 ps    --        not routed  36,069
``ctu_port_buffers``        place            13.6 ps     0           29.8 ps    --        not routed  --
(after)                     place            18.3 ps     0           29.7 ps    --        not routed  --
``ctu_collar_bypass``       early sign-off   48.6 ps     0           32.6 ps    --        not routed  --
``ctu_reset_mux``           place            36.8 ps     0           29.8 ps    0.099     not routed  37,308
``ctu_place``               early sign-off   39.8 ps     0           33.2 ps    0.099     not routed  37,303
``synthesis``               synthesis        --          --          --         --        not routed  --
``ctu_stage_check``         stage check      --          --          --         --        not routed  --
``ctu_cts``                 cts              52.3 ps     0           14.9 ps    --        not routed  37,691
``ctu_route`` (first)       global route     22.1 ps     0           15.0 ps    582       --          37,876
``ctu_route`` (last)        route            34.5 ps     0           15.0 ps    5         0           37,741
``ctu_signoff`` (timing)    sign-off timing  52.8 ps     0           10.3 ps    100       0           37,652
``ctu_signoff`` (first)     sign-off         85.0 ps     0           11.5 ps    32        2 rules     37,782
``ctu_signoff`` (last)      sign-off, PASS   51.4 ps     0           11.4 ps    5         0           37,741
``ctu_signoff`` (clean)     sign-off, PASS   51.4 ps     0           11.4 ps    5         0           37,741
``ctu_route`` (closure)     global route     24.5 ps     0           15.0 ps    5         --          37,933
``ctu_route`` (closure)     route, ECO       39.0 ps     0           15.1 ps    5         0           37,933
``ctu_signoff`` (closure)   sign-off, PASS   36.1 ps     0           14.9 ps    5         0           37,933
``release_1_0``             release, PASS    36.1 ps     0           14.9 ps    5         0           37,933
``eco_reset``               ECO, sign-off    36.1 ps     0           14.9 ps    5         0           37,933
``release_1_1``             release, PASS    36.1 ps     0           14.9 ps    5         0           37,933
``ctu_1g1`` (trial)         sign-off timing  56.0 ps     0           14.8 ps    11        0           38,076
``ctu_1g1`` (density)       global route     -75.3 ps    -35.6 ns    15.0 ps    0         --          38,198
``ctu_1g1``                 sign-off, PASS   43.1 ps     0           12.4 ps    14        0           38,129
``release_2_0``             release, PASS    43.1 ps     0           12.4 ps    14        0           38,129
``ctu_status``              ECO, sign-off    36.1 ps     0           14.9 ps    1         0           37,933
``ctu_1g1_status``          ECO, sign-off    42.9 ps     0           12.4 ps    0         0           38,129
``release_2_1`` (1.0 GHz)   release, PASS    36.1 ps     0           14.9 ps    1         0           37,933
``release_2_1`` (grade)     release, PASS    42.9 ps     0           12.4 ps    0         0           38,129
``ctu_lp`` (RVT gate)       global route     -68.0 ps    -12.9 ns    15.0 ps    2         --          --
``ctu_lp``                  sign-off, PASS   42.5 ps     0           14.2 ps    2         0           37,867
``release_3_0``             release, PASS    42.5 ps     0           14.2 ps    2         0           37,867
``ctu_1g1_lp`` (first)      clock tree       9.3 ps      0           14.7 ps    --        not routed  37,836
``ctu_1g1_lp``              sign-off, PASS   46.0 ps     0           10.9 ps    7         0           38,308
``release_3_1``             release, PASS    46.0 ps     0           10.9 ps    7         0           38,308
``ctu_compact`` (B)         sign-off         45.0 ps     0           14.6 ps    297       0           --
``ctu_compact`` (D, 0.6)    global route     32.1 ps     0           --         32        --          --
``ctu_compact`` (first)     sign-off         36.7 ps     0           8.3 ps     16        0           37,802
``ctu_compact``             sign-off, PASS   36.7 ps     0           8.3 ps     16        0           37,802
``release_4_0``             release, PASS    36.7 ps     0           8.3 ps     16        0           37,802
``ctu_lp_order``            ECO, sign-off    42.5 ps     0           14.2 ps    0         0           37,867
``ctu_1g1_lp_order``        ECO, sign-off    46.0 ps     0           10.9 ps    0         0           38,308
``ctu_compact_order``       ECO, sign-off    36.7 ps     0           8.3 ps     0         0           37,802
``release_4_1`` (3.0)       release, PASS    42.5 ps     0           14.2 ps    0         0           37,867
``release_4_1`` (3.1)       release, PASS    46.0 ps     0           10.9 ps    0         0           38,308
``release_4_1`` (4.0)       release, PASS    36.7 ps     0           8.3 ps     0         0           37,802
==========================  ===============  ==========  ==========  =========  ========  ==========  ===========

The first two runs used a stand-in top with the real ports and macros and
about 51,000 cells of made-up logic, while the RTL was written. Its worst path
ran from ``out_ready`` to ``in_ready`` through logic that the real top does
not have. ``eco_reset`` and ``release_1_1`` are the ECO'd layout of release
1.1, which adds one gate to that of ``release_1_0``; its overflow is that of
the 1.0 global route, since the ECO routed three nets alone, and its area
grows by 0.09 um2. The ``ctu_1g1`` rows are the 1.1 GHz grade, timed at 909
ps: a trial without spare cells, whose sign-off ran the timing checks only,
a trial at a lower placement density, judged at global route, and the
grade's layout. Their area is that of global routing. ``release_2_0`` is
the grade's release run, beside which releases 1.0 and 1.1 were rebuilt and
signed off again with their recorded DEFs. ``ctu_status`` and
``ctu_1g1_status`` are release 2.1's layouts, the STATUS fix on release
1.1's layout by a functional ECO (6 cells, area up by 0.44 um2) and on
release 2.0's spares in the metal layers. Their overflow is that of the
ECO's incremental global route, over the nets that it routed.
``release_2_1`` is the release run of both, beside which releases 1.0, 1.1
and 2.0 were rebuilt to their recorded DEFs and signed off again. The
``ctu_lp`` rows are release 3.0, the 1.0 GHz part with gated macro clocks
laid out again: a first layout with the gates' RVT flavour and a 100 ps
macro lead, judged at global route, and the signed-off layout, whose
overflow is that of the incremental global route of its repair stage and
whose area is that of global routing. ``release_3_0`` is its release run.
The ``ctu_1g1_lp`` rows are release 3.1, the 1.1 GHz grade with gated macro
clocks: a first clock tree stage whose macro inputs kept 19.6 ps in ``func``,
judged there, and the signed-off layout, whose repair worked the macro inputs
to 50 ps. ``release_3_1`` is its release run, beside which every earlier
layout was rebuilt to its recorded DEF and signed off again. The
``ctu_compact`` rows are release 4.0, the compact part on its own floorplan:
arrangement B, whose sign-off passed every check but the record while its
global route ended with 297 edges over the adjusted capacity; arrangement D
at a placement density of 0.6, judged at global route; D at 0.55, whose
first sign-off failed the slew limit on two output port buffers; and the
signed-off layout with the port buffer ECO. Their area is that of global
routing, and ``release_4_0`` is the release run: one uninterrupted ``make
signoff`` of all eight layouts on a fresh clone of ``956249a``, which
supersedes the composite first run on ``f091478``. The ``_order`` rows are
release 4.1, the configuration write fix on the spare gates of releases
3.0, 3.1 and 4.0 in the metal layers. Their overflow is that of the ECO's
incremental global route over its six nets, and their area that of the
layout that each changes, whose cells stay. ``release_4_1`` is their release
run on a fresh clone of ``11c5ad0``, beside which the layouts of 3.0, 3.1
and 4.0 were rebuilt to their recorded DEFs.

Records of checks that stand beside the runs:

=======================  ==============================================================
record                   what it holds
=======================  ==============================================================
``ctu_paths``            the worst paths of the signed-off layout in each mode, and the
                         100 worst setup endpoints by unit
``mbist_bits``           the MBIST runs that tie each ``MBIST_FAIL`` bit to its macro
``equivalence``          the two registers that sign-off's RTL check leaves open, and
                         their proof
``handoff_views``        the hand-off views and the check of their pins, size and port
                         arcs
``integration``          clock insertion delay and IR drop at a wider feed, for the
                         integration notes
``own_checks``           the project's own checks and their bad inputs
``eco_reset``            the reset ECO of release 1.1: the failing bench run on the 1.0
                         RTL, the change, the cells and nets, timing and frozen check
``ctu_1g1_paths``        the worst paths of the 1.1 GHz grade, and what limits its margin
``ctu_lp_paths``         the worst paths of release 3.0 in each mode, and the path to work
                         on next
``status_fix``           release 2.1's STATUS faults, the bench steps that fail on the
                         1.1 RTL, the RTL change and its mutants
``ctu_compact``          release 4.0's candidate arrangements, crossing counts and trial
                         routes, the layouts tried, and its sign-off
``order_fix``            release 4.1's fault, the bench steps that fail on the 3.0 RTL,
                         and the RTL change
=======================  ==============================================================
