Coastline-CTU design review
===========================

The plan was reviewed against the block implementation specification before
design work began, by reading and hand calculation. Each finding below had a
failing case worked through the plan, and the plan was corrected. A second
reading of the corrected plan found four more cases (R15 to R18), which were
settled in the specification before the RTL was written. R19 came from the
layout and R20 from a simulation of release 1.0's RTL. R21 to R25 were
worked through for the 1.1 GHz grade before its layout, and R26 to R28 come
from reading the configuration registers against MBIST starts, updates and
resets in short directed simulations of release 2.0's RTL, each then
reproduced in the bench. R29 to R34 come from a reading of release 3.0's
plan against the released RTL, constraints, clock tree stage and the kit's
Liberty, before its RTL was written. R35 to R38 come from recomputing release
3.1's budgets against release 3.0's and the grade's records before its
layout. R39 to R43 come from recomputing release 4.0's budgets (die and
core on the row and macro grid, row widths, openings and pitches,
utilization, the middle band's track supply against the buses that cross
it, IR, macro margins, the M7 reservation and run times) from the kit's
macro views and the project's records before its floorplan. The last column
names the test or run that shows the fix. Sign-off figures come from the
run ``ctu_signoff`` in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - All 91 deltas of a symbol arrive back to back; sub-band 1 waits for
       sub-band 0's whole update and its latency reaches about 510 cycles.
     - serious
     - The ingress takes a delta's last word only when the engine can start
       it within 60 cycles.
     - bench run ``test=workload``, which checks every latency against 340
   * - R2
     - ``scan_en`` held by case analysis in every mode, so no scan enable
       pin and no shift-to-capture switch is ever timed.
     - serious
     - ``scan_shift`` holds only ``test_mode`` and times ``scan_en`` as an
       input at 40% of 10 ns.
     - sign-off timing, sdc and constrained checks in ``scan_shift``
       (run ``ctu_signoff``, closure layout: setup +4.60 ns, hold +14.9 ps)
   * - R3
     - ``rst_n`` falls 300 ps before an edge with a transfer on the input;
       ``in_ready`` stays high through it and the resetting ingress drops a
       word that the estimator counts.
     - serious
     - Superseded by R16: both edges of ``rst_n`` are synchronized, the port
       flops of ``in_ready`` and ``out_valid`` clear first, and the logic
       behind them one cycle later.
     - bench run ``test=reset``
   * - R4
     - Long output backpressure across a strobe lets the next symbol's
       factors overwrite slots that were never used.
     - serious
     - A pending bit for each of the 2 x 91 factor slots, ``in_ready`` held
       low on a pending slot, sticky ``STATUS.overrun``.
     - bench run ``test=strobes``
   * - R5
     - The collar select is held by case analysis in both ``func`` and
       ``mbist``, so its switch and the first write after it are never
       timed.
     - serious
     - Only ``func`` holds the select; ``mbist`` times it at 1.0 GHz, and
       the controller keeps the macros idle two cycles around a switch.
     - sign-off timing in ``mbist`` (run ``ctu_signoff``). It first missed
       setup by 628 ps at the select, which then got a buffer tree.
   * - R6
     - A registered ``out_ready`` either loses a word or halves the rate.
     - serious
     - ``out_ready`` drives the output register's hold or advance select
       through a buffer tree.
     - bench run ``test=backpressure``
   * - R7
     - ``LANES`` chosen by cell count alone would pick three lanes, which
       miss the update and latency targets.
     - serious
     - ``LANES`` is chosen from 4 to 6, nearest 50,000 cells, and phase A is
       organized by row pair for any of them.
     - first synthesis at 4, 5 and 6 lanes (Coastline-CTU run records,
       synthesis)
   * - R8
     - Rounding in phase E lets diagonal tiles drift from Hermitian.
     - minor
     - The lower entry of a diagonal tile is written as the conjugate of the
       upper one, and diagonal imaginary parts are cleared.
     - bench run ``test=long_track``
   * - R9
     - Phases D and E were assumed to overlap, but phase D keeps every lane
       busy.
     - minor
     - Phase E works in tile order after phase D; the budget adds them.
     - bench run ``test=workload`` (``update_cycles``)
   * - R10
     - The outline came to 53.2% utilization, not 52%, and ignored the scan
       swap.
     - minor
     - The core is sized from the cell area after the scan swap, with taps.
     - ``check-floorplan``, which measures utilization against 52%
   * - R11
     - South macros placed R0 and MY put their read pins at the die edge,
       about 200 ps of wire from the band.
     - minor
     - South macros are placed MX and R180, and the read budget carries
       200 ps of wire.
     - ``check-macro-paths`` on the routed block: 147.4 ps into and
       325.5 ps out of the macros in ``func`` at SS
   * - R12
     - A 50 ps macro clock lead at SS is about 27 ps at FF, less than half
       the derated macro hold.
     - minor
     - A lead of about 100 ps at SS, and room for up to 4,000 hold buffers.
     - sign-off hold at FF (run ``ctu_signoff``: +11.4 ps); the macro clock
       pins lead by 106.5 ps at SS and 64.6 ps at FF (run ``ctu_cts``)
   * - R13
     - Deltas for sub-bands 0 and 13 use bank 0 back to back, and an anchor
       for sub-band 91 wraps onto sub-band 0.
     - minor
     - A bank interlock in the sequencer, anchor writes arbitrated against
       phase E, and malformed packets dropped and counted.
     - bench run ``test=banks``
   * - R14
     - A reset in mid-update leaves a half-updated inverse in use.
     - minor
     - An anchored bit per sub-band, cleared by reset; deltas for an
       unanchored sub-band are dropped and counted.
     - bench run ``test=reset``
   * - R15
     - A reset of this block alone in mid-packet leaves both links out of
       step: the estimator finishes a delta that the ingress reads as a
       header, and the detector takes the next header as a tile.
     - serious
     - ``in_first`` and ``out_first`` mark packet starts. After a reset the
       ingress discards words until ``in_first``, and the detector abandons
       an unfinished packet at ``out_first``.
     - bench run ``test=reset``
   * - R16
     - An asynchronous assertion of the reset moves ``in_ready`` and
       ``out_valid`` inside the neighbours' setup window.
     - serious
     - Both edges of ``rst_n`` are synchronized, so every port changes on a
       clock edge. The port flops clear first and the logic one cycle later.
     - bench run ``test=reset``; sign-off crossings (run ``ctu_signoff``)
   * - R17
     - MBIST overwrites every inverse but leaves the anchored bits set, so
       the next delta streams an inverse made of test patterns.
     - serious
     - MBIST starts only with the engine idle and clears every anchored bit.
       While it runs, anchors and deltas wait at the ingress.
     - bench run ``test=mbist``
   * - R18
     - An anchor cut short after 20 tiles leaves a mixed inverse that stays
       marked as anchored.
     - serious
     - The first word of an anchor clears its anchored bit, which is set
       again only after exactly 36 tiles ending with ``in_last``.
     - bench run ``test=banks``
   * - R19
     - Placement draws the memory collars up to 95 um from their macros, so
       that five collars share the channel of I3 and I4 and global routing
       overflows at its mouth.
     - minor
     - Each collar is held in its macro's pin channel during global
       placement. The grid's M6 straps end where the rows end, since the
       macros take their supply from M4 through M5.
     - run ``ctu_route``, closing section; sign-off grid and IR checks
   * - R20
     - A reset that only one clock edge samples releases the ports in the
       cycle in which the core is reset, so the output port offers a word
       from before the reset and can hold a packet open until the next
       reset. Release 1.0 avoids it only by asking for 4 cycles of reset.
     - serious
     - Release 1.1 holds the ports in reset while either synchronizer copy
       is low, by a functional ECO of one gate on the 1.0 layout.
     - bench run ``test=reset`` of release 1.1, which fails on the 1.0 RTL
       (``make eco-bench-frozen``); run ``eco_reset``
   * - R21
     - At 909 ps with the 500 ps budget, release 1.1's ``out_ready`` path
       into ``out_word`` and ``out_valid`` reads about -55 ps, and
       valid/ready forbids a register on it (R6).
     - serious
     - The grade's synthesis and repair at 909 ps put the path's cells on
       SLVT but the port buffer and one hold buffer, 225 ps from the pin to
       the register against 315 ps. The budget and the output register's
       clock are unchanged.
     - sign-off timing of the grade, ``out_ready`` endpoints at 54.5 ps or
       more (run ``ctu_1g1``)
   * - R22
     - Port budgets scaled with the period (40% and 50% of 909 ps) would
       give the block 36 ps and 45 ps more than its neighbours, whose delays
       do not shrink with the clock.
     - serious
     - The grade keeps 400 ps and 500 ps in its constraints, and its limits
       state them in ns.
     - sign-off's sdc check against the grade's limits (run ``ctu_1g1``)
   * - R23
     - At 909 ps the paths into the macros keep about 18 ps against their
       50 ps margin, because the macro clocks lead the registers by 112 ps.
       A register added in a collar ahead of its BIST mux makes March C-
       compare the wrong cycle, and adds flops to 32 chains that hold 12,327
       of 16,000.
     - serious
     - The macro clock lead is cut from 100 ps to 50 ps, and no collar
       gains a register.
     - ``check-macro-paths`` on the grade (109.9 ps in, 126.0 ps out), hold
       into the macros at FF 27.9 ps, bench runs ``test=mbist`` and
       ``test=mbist_fault_one``, ``check-scan`` (run ``ctu_1g1``)
   * - R24
     - One more stage on the phase E loop moves the write-back onto a read
       slot of the same single-port bank, since the write-back follows the
       read by 9 cycles. A stage in the reciprocal costs about 4 cycles of
       phase C, out of 12 spare update cycles.
     - serious
     - No stage is added. Synthesis at 909 ps closes the lanes and the
       reciprocal, so the cycle table stands.
     - bench run ``test=workload`` at 0.909 ns: update 248 cycles, latency
       296 (run ``ctu_1g1``)
   * - R25
     - The workload power rises with the clock, from 178.2 mW to 195.7 mW,
       while the integration notes allow the SoC's straps at twice
       sign-off's pitch, where release 1.0 already reads 2.84% on VDD.
     - serious
     - The grade keeps the block's grid and is stated as a drop-in only
       where the SoC's straps cross it every 46 um, where it reads 2.78% on
       VDD. At 92 um it reads 3.11%, over the 3% limit, so the integration
       notes ask for the finer pitch.
     - sign-off's IR check of the grade (run ``ctu_1g1``) and
       ``make grade-ir-wide`` (integration notes, section The 1.1 GHz grade)
   * - R26
     - With MBIST run once, a ``CONTROL`` start write followed at once by
       reads of ``STATUS`` and ``MBIST_FAIL`` returns 0x04 and 0, a finished
       and passing run, while the new run waits for the engine. Behind queued
       updates the window lasted over 200 cycles, and under output
       backpressure it has no bound.
     - serious
     - From the cycle after the start write is taken until the run ends,
       ``mbist_busy`` reads 1 and ``mbist_done`` 0 (``mbist_request``,
       ``bist_wait`` and ``mbist_start`` join the status bits). No flop is
       added. Release 2.1, both parts.
     - bench run ``test=mbist_fault_one`` of release 2.1, which fails on the
       1.1 RTL (``make status-bench-frozen``); run ``status_fix``
   * - R27
     - ``engine_busy`` was the sequencer's ``entry_valid[0]``, which rises 4
       cycles after a delta's last word. With the engine idle, a ``STATUS``
       read right behind a delta returns 0, and the update follows about 175
       cycles later, so a controller that polls for idle and then resets or
       stops the block loses it.
     - serious
     - ``engine_busy`` also covers ``push_pending`` and ``work_push``, the
       stages between a delta's last word and the queue. Dropped deltas stay
       out of it. No flop is added. Release 2.1, both parts.
     - bench run ``test=registers`` of release 2.1, with reads 1 to 8 cycles
       after a delta and after dropped deltas; run ``status_fix``
   * - R28
     - The strobe flop has no reset, so a ``sym_strobe`` pulse sampled at
       edge L+3 of a reset counts in ``SYMBOLS`` and flips the half once the
       reset ends, although the logic behind the port was in reset.
     - minor
     - The strobe flop samples ``sym_strobe`` gated by the core reset (one
       gate). Release 2.1, both parts; the specification's section Reset
       states the outcome.
     - bench run ``test=reset`` of release 2.1, with a strobe at each edge
       from S to L+4 of a reset; run ``status_fix``
   * - R29
     - The macro clock pin loads 25 fF. ``ctu_clock_gate``'s ICGx1, which
       the flow may not resize, drives it with about 220 ps of slew at TT and
       357 ps at SS, against the clock-pin slew limit of 60 ps, and with 184
       ps of delay at SS, which the register tree would absorb at a cost of
       about 18 ps of OCV on every macro and port path.
     - serious
     - A wrapper of its own, ``ctu_macro_clock_gate``, on the kit's
       ICGx8DC, in its SLVT flavour for the shortest delay and enable setup,
       placed beside the macro's clock pin. Release 3.0.
     - sign-off's clock-pin slew check of ``ctu_lp`` (19.6 to 20.7 ps at TT)
       and ``make lp-gate-timing``; run ``ctu_lp``
   * - R30
     - The busy window holds about three sweeps, so an inverse bank is
       enabled in about 4.2% of its cycles and a delta bank in about 1%. A
       power goal taken from the gross 54 mW of macro clock energy would
       miss; the saving is about 52 mW.
     - minor
     - The goal comes from each macro's counted enable cycles in the window
       (specification, section Release 3.0: macro clock gating): 126.1 mW
       derived, 129.9 mW allowed.
     - ``make lp-ce-duty``; sign-off's power goal of ``ctu_lp``; run
       ``ctu_lp``
   * - R31
     - The clock tree stage moves every macro clock pin onto ``clk_macro``,
       which would leave the gates on the register tree and the gated nets
       unbuffered, or would change release 2.1's layout if it moved the
       gates.
     - minor
     - With ``MACRO_CLOCK_GATES`` set, the stage places each gate at its
       macro's clock pin and puts the gates' clock pins on the macro tree;
       left empty, its command is unchanged. Release 3.0 only.
     - release 1.0's clock tree stage run again with the new script writes
       the same DEF; runs ``ctu_lp`` and ``release_3_0``
   * - R32
     - ``check-macro-paths`` times the macro pins only, so a gate enable
       short of the 50 ps margin would pass it.
     - minor
     - ``MACRO_GATES`` and ``MACRO_GATE_COUNT`` add every path into a gate's
       enable to the macro input paths, with the same margin.
     - ``check-macro-paths`` on ``ctu_lp`` and its bad cases
       ``short_enable`` and ``missing_gates``; run ``own_checks``
   * - R33
     - The formal model of the ICG keeps every gate open, so the inverse
       store proof cannot see the macro gating.
     - minor
     - Stated in the specification (section Clock gating). The bench
       counts each macro's clock edges against its enabled cycles in every
       run, and the proof is left as it is.
     - release 3.0's bench, which fails every run on release 2.1's
       ungated RTL (``make lp-bench-ungated``); run ``ctu_lp``
   * - R34
     - The specification's rule that every clock gate takes ``test_mode``
       on its test enable does not hold for the macro gates, whose test
       enable is tied low.
     - minor
     - The specification states the exception (section Clock gating). No
       flop sits behind a macro gate, so scan shift and capture are as in
       release 2.1, and in ``test_mode`` the collar's bypass stands in for
       the macro as before.
     - ``check-scan`` flush of release 3.0's netlist; run ``ctu_lp``
   * - R35
     - The grade's make variables with ``MACRO_CLOCK_GATES`` added would lay
       out the grade's copied sources, release 1.1's RTL, which has no
       gates, so the clock tree stage would find no gate or the wrong RTL
       would be signed off.
     - serious
     - Release 3.1 has its own design description (release 3.0's files,
       0.909 ns) and build folder, with the grade's synthesis, lead and
       spare settings.
     - sign-off's frozen check and ``check-macro-paths`` with 20 of 20
       gates found on ``ctu_1g1_lp``; run ``ctu_1g1_lp``
   * - R36
     - At 909 ps the macro inputs in ``mbist`` recompute to about 6 ps
       (release 3.0: 97.4 ps), and those in ``func`` to about 38 ps against
       50 ps.
     - serious
     - The macro inputs and gate enables are timed in both modes at
       placement and after the tree, before routing. After the tree
       ``func`` kept 19.6 ps into the macros, so the tree and global route
       stages repair with 70 ps of setup uncertainty on the macro clock
       pins in ``func`` (``MACRO_REPAIR_UNCERTAINTY``).
     - ``make grade-lp-stage-macro-paths`` (78.7 ps after the tree);
       ``check-macro-paths`` on the signed-off layout, 136.4 ps into the
       macros in ``func``, 61.6 ps in ``mbist``; run ``ctu_1g1_lp``
   * - R37
     - Cutting the macro lead below 50 ps would help the macro inputs but
       cost about half as much of the roughly 26 ps of hold into the macros
       at FF.
     - minor
     - The lead stays at 50 ps, and the macro inputs are closed by repair
       (R36).
     - ``make grade-lp-gate-timing``: hold into the macros 24.4 ps at FF;
       lead 55.0 ps at SS and 27.9 ps at FF; run ``ctu_1g1_lp``
   * - R38
     - The register tree absorbs the gate's 31 ps, so release 3.1's
       insertion delay differs from the grade's, and the grade's views and
       integration figures would not hold for it.
     - minor
     - The hand-off views come from release 3.1's own layout, and the
       integration notes give its own insertion delay. The register mean
       at SS is 283.4 ps, 2.7 ps above the grade's and 12.5 ps below release
       3.0's, not nearer 3.0's as the reading expected.
     - ``make grade-lp-clock-latency`` and ``make grade-lp-check-views``;
       run ``ctu_1g1_lp``
   * - R39
     - Release 4.0's band between two upright macro rows is 49.1 um high,
       79% of release 1.0's, so the same buses load each of its horizontal
       tracks 1.26 times as much; at the worst cut of release 1.0's order,
       seven inverse banks' reads with the write-back and output words take
       76.2% of the adjusted M4 and M6 tracks.
     - serious
     - Each candidate arrangement is counted cut by cut before any placement,
       and only one at 70% or less is taken, then placed and global routed
       as a trial. D, release 1.0's order with the north row flush east so
       that the two eastern inverse columns line up and the pin opening
       stands beside them, needs 67.7%. The global route of the layout ends
       with 16 edges one track over the adjusted capacity, none short of
       tracks, against release 3.0's 2; this is pending row
       ``global_route_overflow_compact``.
     - ``make compact-crossings`` (and ``compact-crossings-fail``), ``make
       compact-trial-candidates``: no edge short of physical tracks on any
       candidate, 8 edges over the adjusted capacity on D; global route of
       run ``ctu_compact``
   * - R40
     - The specification's 52% starting utilization would need a die at 99%
       of release 1.0's, and the floorplan check holds 52% within 0.5%, so it
       fails any compact placement.
     - serious
     - The slot sets the outline: the largest 4:3 core on the row, site and
       macro grids whose die fits it, 289.44 x 217.08 um in a 291.60 x
       219.24 um die. Its utilization is stated as measured, 58.3% after the
       scan swap with taps, and the floorplan check takes the part's own
       figures while release 1.0's keep theirs.
     - ``make compact-check-floorplan`` on the placed layout, and its bad
       cases ``die_over_slot`` and ``opening_widened``, which it fails
   * - R41
     - The plan gave the south row 252.8 um and the band's loss of area as
       24%.
     - minor
     - The south row needs 260.8 um plus its opening, and the band loses
       25%; both are fixed in the plan.
     - the floorplan script's places on the compact outline: a 28.6 um
       opening with both row ends flush
   * - R42
     - With both south row ends flush the opening is at most 28.6 um, so the
       69 south pins stand at about 0.29 um pitch, and the links cannot keep
       release 1.0's 53.2 um span in a 49.1 um band.
     - minor
     - The opening is the pins' span with the flow's clearance on each side,
       and the links span 41.1 um at 0.31 um pitch facing the band. Moving
       the weights out of the south row would give 26.4 um more, but no row
       has room for them with a pin channel, so they stay.
     - ``make compact-check-floorplan`` (item opening width: 28.64 um, 69
       pins at 0.294 um pitch) and the pin table ``doc/pins_compact.rst``
   * - R43
     - The compact placement and its checks would add about 110 s to landing
       checks that already take 1,168 s alone.
     - minor
     - The compact placement replaces release 3.0's in the landing checks;
       ``make signoff`` still builds release 3.0 from the same RTL and
       synthesis at 1.0 ns.
     - the landing checks' time alone in the release record
       (``runs/release_4_0.rst``): 31 passed in 1,024 s
