Coastline-CTU
=============

Coastline-CTU is the channel-tracking MMSE inverse updater of a massive-MIMO
base-station uplink. It keeps the inverse of the regularized Gram matrix of
each of 91 sub-bands current from one OFDM symbol to the next, by applying a
rank-2 Hermitian Woodbury correction per symbol to the inverse that a full
inverter anchors at DMRS symbols, and streams the updated inverses to the
MU-MIMO detector. It is one flat ASAP7 block at 1.0 GHz: 54,763 cells and 20
SRAM macros, with full scan and memory BIST. Release 1.1 is release 1.0's
routed layout with one gate added by a functional ECO that holds the ports
in reset through the core's reset. Release 2.0 adds a second part for the
same slot, the 1.1 GHz grade: release 1.1's RTL laid out again at 909 ps on
release 1.0's outline, pins and macro places, with 504 spare cells.
Release 2.1 fixes three faults of the `STATUS` register in both parts without
a new layout: in the 1.0 GHz part by a functional ECO on release 1.1's
layout, and in the grade by rewiring 11 of its spare gates in the metal
layers alone. Release 3.0 is a low-power revision of the 1.0 GHz part for
the same slot: release 2.1's RTL with each macro's clock gated by its
enable, laid out again on release 1.0's outline, pins and macro places, with
spare cells.

![floorplan](doc/ctu_floorplan.png)

The picture is the signed-off block of release 1.0 without its wires (run
`ctu_signoff`, closure layout), drawn by `make floorplan_picture` from the
final DEF, which the ECO of 1.1 changes by one gate and no move: 13
inverse banks (I0 to I12), 6 delta banks (D0 to D5) and the weights macro W
in two rows, facing each other across the middle band that holds the lanes,
the solver and the control, with each memory collar in its macro's pin
channel. The input link's pins are on the west edge, the output link's on the
east edge, and the clock, reset, strobe, test and scan pins on the south
edge. The routed layout of release 1.1 is in
[doc/ctu_final.png](doc/ctu_final.png), drawn by `make eco-picture`, and
that of the 1.1 GHz grade, with the same macros and pins, in
[doc/ctu_1g1_final.png](doc/ctu_1g1_final.png), drawn by
`make grade-picture`. Release 2.1's layouts are in
[doc/ctu_status_final.png](doc/ctu_status_final.png) (1.0 GHz) and
[doc/ctu_1g1_status_final.png](doc/ctu_1g1_status_final.png) (the grade),
drawn by `make status-picture` and `make grade-status-picture`, and release
3.0's in [doc/ctu_lp_final.png](doc/ctu_lp_final.png), drawn by
`make lp-picture`.

Targets and results
-------------------

The figures of release 1.1 are those of its ECO'd layout: its sign-off was
recorded in `runs/signoff.csv` (rows `ctu_eco`) at commit `1aa680f` and
repeated by the release run `release_1_1`. They equal those of release 1.0
(run `ctu_signoff`, closure layout, RTL of commit `15833d1`, flow of commit
`c540259`) in every row but the reset's. The figures of the 1.1 GHz grade
come from its first layout, built with the flow of commit `d7ee22f`, whose
sign-off was recorded as the rows `ctu_1g1` at commit `a3a8f50` (run
`ctu_1g1`) and repeated by the release run `release_2_0`. The grade's limits
are release 1.1's with the clock at 909 ps, the link budgets in ps and the
macro power scaled with the clock. Bench figures of both come from the 1.1
bench and the grade's reset steps on the same RTL.

| target | limit | release 1.1, 1.0 GHz | grade, 1.1 GHz | run |
|---|---|---|---|---|
| clock, every mode, SS to FF | 1.0 GHz or 1.1 GHz, 5% OCV | setup +36.1 ps at SS, hold +14.9 ps at FF | setup +43.1 ps at SS, hold +12.4 ps at FF | `release_1_1`; `ctu_1g1`, `release_2_0` |
| scan shift | 100 MHz | setup +4.60 ns, hold +14.9 ps | setup +4.53 ns, hold +12.4 ps | as above |
| port budgets | 400 ps west and south inputs, 500 ps east and `scan_out` | met | met, unchanged in ps | as above |
| reset | a reset clears every packet, and no port moves while the logic behind it is in reset | ports held low from the third edge that samples `rst_n` low until the core leaves reset; 2 cycles minimum | the same, and pulses shorter than a period and resets during an update or MBIST pass | bench `test=reset`; `eco-bench-pulses` |
| ECO on the 1.0 layout | only what the change needs | 1 cell added, 3 nets rerouted, nothing moved | -- | `eco_reset` |
| update, four lanes | 260 cycles | 248 | 248 | bench `test=workload` |
| latency, last factor word to last output word | 340 cycles | 296 | 296 | bench `test=workload` |
| sweep of 91 sub-bands | 35,700 cycles | 22,602 | 22,602 | bench `test=workload` |
| MBIST, March C- on 20 macros, 10 at once | 10,000 cycles | 5,132 | 5,132 | bench `test=mbist` |
| per-macro MBIST pass/fail | one bit per macro | each of the 20 bits tied to its own macro | the same RTL | `mbist_bits` |
| macro path setup slack in `func` at SS | 50 ps | 109.3 ps into, 353.8 ps out of the macros | 109.9 ps into, 126.0 ps out | `check-macro-paths` |
| scan chains | at most 500 flops | 32 chains of 385 or 386, flushed in simulation | the same | `check-scan` |
| spare cells | about 1% of the cells | none | 504 in 56 groups, tied, listed in the hand-off | `check-spares` |
| cells | about 50,000 | 54,763 after synthesis | 57,422 after synthesis | `synthesis`; `ctu_1g1` |
| outline, pins, pin order | die at most 71,735 um2; the grade in release 1.0's slot | 308.934 x 232.200 um, 71,734 um2 | the same, checked against release 1.0's DEF | sign-off `frozen` |
| SLVT share | at most 25% | 13.98% | 14.04% | `check-vt` |
| static IR drop | 3% per rail | 2.53% VDD, 1.88% VSS | 2.78% VDD, 2.06% VSS | `release_1_1`; `ctu_1g1` |
| power, workload | -- | 178.2 mW | 195.7 mW | sign-off `power` |
| M7 reservation | 32 of 96 tracks free | no wire on them, no signal above M7 | the same | `check-m7` |
| DRC, LVS | no error beyond a stock block's | none | none | sign-off |
| RTL to netlist | proved equal | all proved, two of them by the project's own proof | the same | sign-off `equiv`, `rtl`; `equivalence-points` |
| hand-off views | agree with the layout | port arcs within 2.9 ps at SS, 3.1 ps at FF of the flat netlist | within 2.4 ps at SS, 2.5 ps at FF; LEF equal to 1.1's | `handoff_views`; `grade-check-views` |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |

Release 2.1 against the layouts that it changes, from the sign-off of each
configuration, recorded as the rows `ctu_status` and `ctu_1g1_status` in
`runs/signoff.csv` (runs `ctu_status`, `ctu_1g1_status`) and repeated by the
release run `release_2_1`:

| target | limit | 2.1, 1.0 GHz (from 1.1) | 2.1, 1.1 GHz grade (from 2.0) | run |
|---|---|---|---|---|
| `STATUS` behind a start write, a delta and a reset | interface, section Registers; specification, section Reset | new bench steps pass; they fail on the 1.1 RTL | the same | `status_fix`; `status-bench-frozen` |
| ECO | only what the change needs; the grade in metal alone | 6 cells added, none moved, removed or resized; 25 nets rerouted | 0 cells added, moved, removed or resized; 11 spares used; 25 nets rerouted, every other net's wires unchanged | `ctu_status`; `ctu_1g1_status`, `check-wires` |
| frozen against the start | ports, pins, pin order, outline; placement (1.0 GHz); base layers (grade); clock tree | pass | pass | sign-off `frozen` |
| clock, every mode, SS to FF | 1.0 GHz or 1.1 GHz | setup +36.1 ps, hold +14.9 ps, as 1.1 | setup +42.9 ps, hold +12.4 ps (2.0: +43.1, +12.4) | sign-off |
| slowest path through the fix | -- | +261.5 ps (bit 4) | +84.3 ps (strobe, through two x1 spares) | ECO stage |
| power, IR drop VDD / VSS | 3% per rail | 178.2 mW, 2.53% / 1.88% | 195.7 mW, 2.78% / 2.06% | sign-off |
| SLVT share | at most 25% | 13.98% | 14.04% | `check-vt` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 99.8% branches; 29 of 30, 20 of 20 | the same | sign-off |
| hand-off views | agree with the layout | LEF equal to 1.1's; arcs within 2.9 / 3.1 ps | LEF equal to 2.0's; arcs within 2.4 / 2.5 ps | `status-check-views`; `grade-status-check-views` |

Release 3.0 against release 2.1 of the 1.0 GHz part. Release 3.0's figures
come from the sign-off of its layout, built with the flow of commit
`a2f3c8a` and recorded as the rows `ctu_lp` in `runs/signoff.csv` at commit
`d107735` (run `ctu_lp`), and repeated by the release run `release_3_0`;
release 2.1's from run `ctu_status`. The power was derived from release
2.1's figures and each macro's enable cycles before the layout
(Coastline-CTU specification, section Release 3.0: macro clock gating), and
the goal is that figure plus 3%.

| target | limit | 2.1, 1.0 GHz | 3.0 | run |
|---|---|---|---|---|
| power, workload at TT | 3.0: derived 126.1 mW + 3% = 129.9 mW | 178.2 mW | 125.5 mW | sign-off `power`, `goals` |
| of it: macros | -- | 153.1 mW (96.5 fixed, 53.8 clock pins, 2.8 other) | 101.0 mW (96.5 fixed, 1.7 clock pins, 2.8 other) | sign-off `power`; `make lp-ce-duty` |
| of it: sequential, combinational, clock, leakage | -- | 10.3, 10.3, 4.5, 2.7 mW | 10.3, 10.0, 4.2, 2.7 mW | sign-off `power` |
| clock, every mode, SS to FF | 1.0 GHz, 5% OCV | setup +36.1 ps, hold +14.9 ps | setup +42.5 ps, hold +14.2 ps | sign-off |
| clock pin slew at TT | 60 ps | 35.2 ps at most | 34.6 ps at most; 19.6 to 20.7 ps at the macros, from the gates | sign-off `clocks`; `make lp-gate-timing` |
| macro input setup in `func` at SS | 50 ps | 109.3 ps; `ce_in` 223.0 ps | 129.2 ps; gate enables 189.1 ps (151.8 ps in `mbist`) | `check-macro-paths` |
| macro clock lead at SS, FF | -- | about 112, 64 ps | 52.7, 26.7 ps | `make lp-clock-latency` |
| static IR drop | 3% per rail | 2.53% VDD, 1.88% VSS | 1.10% VDD, 0.85% VSS | sign-off `ir` |
| outline, pins, pin order | release 1.0's slot | unchanged | frozen against release 1.0's DEF; macros at 1.0's places; LEF equal to 1.1's | sign-off `frozen`; `lp-check-views` |
| update, latency, sweep, MBIST | 260, 340, 35,700, 10,000 cycles | 248, 296, 22,602, 5,132 | the same; each macro's clock edges equal its enabled cycles in every run | bench |
| spare cells | about 1% | none | 504 in 56 groups, in the hand-off | `check-spares` |
| SLVT share | at most 25% | 13.98% | 9.38% | `check-vt` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 99.8% branches; 29 of 30, 20 of 20 | the same; 9 of 9 hand mutants of the gate | sign-off; `make lp-gate-mutants` |

The saving rests on the kit's macro views, which charge 1.345 pJ on every
edge of a macro's clock pin whether or not the macro is enabled. A compiler
SRAM draws much less on an idle edge, so with real macros the saving would
be smaller; the part that holds for any macro is the switching of the gated
clock nets and of the tree that fed the macro pins, a few tenths of a
milliwatt.

Status
------

**Release 3.0** gates each macro's clock by its enable in the 1.0 GHz part
and lays it out again in release 1.0's slot (review findings R29 to R34, run
record `ctu_lp`). The change is `lp/rtl.patch` on release 2.1's patches: a
macro clock gate, `ctu_macro_clock_gate` on the kit's ICGx8DC in its SLVT
flavour with its test enable tied low, in each collar beside the macro's
clock pin. The bench checks each macro's clock edges against its enabled
cycles in every run (`lp/tb.patch`), and fails every run on release 2.1's
ungated RTL. The first layout, with the gate's RVT flavour and the 100 ps
macro lead, missed `mbist` by 101 ps at the gates' enables; the SLVT gate
and a 50 ps lead, as in the grade, closed it with 151.8 ps to spare.
`signoff run signoff/ctu_lp.toml` gives **SIGNOFF PASS** with the power goal
(125.5 mW against 129.9 mW), and every own check passes. `signoff run
signoff/ctu_lp.toml --release` gives SIGNOFF PASS. From a fresh clone of
commit `3ce08bd`, `make signoff` rebuilt the final DEFs of releases 1.0,
1.1, 2.0 and both 2.1 layouts, built release 3.0 to the DEF of its record
(`d3b7c9c4...`) and gave **SIGNOFF PASS** on all six configurations with
every own check, hand-off folder and view check, in 7,867 s (run
`release_3_0`).

**Release 2.1** fixes three faults of `STATUS` in both parts (review
findings R26 to R28, run record `status_fix`): after a `CONTROL` start write
the register showed the previous MBIST run as done until the new run
started, `engine_busy` read 0 for 4 cycles behind a delta's last word, and a
strobe sampled at the last edge of a reset was counted. The change is
`status/rtl.patch` with bench steps in `status/tb.patch`, on release 1.1's
patches, and adds no flop. The new steps fail on release 1.1's RTL, which
release 2.0 shares (`make status-bench-frozen`), and pass on the fixed RTL
at both clocks. The 1.0 GHz part takes the fix by a functional ECO on
release 1.1's routed layout (`status/ctu_status.mk`, `signoff/ctu_status.toml`,
run `ctu_status`), the grade by rewiring 11 spare gates of release 2.0's
layout with no cell added, moved or resized and every other net's wires
unchanged (`status/grade_status.mk`, `signoff/ctu_1g1_status.toml`, run
`ctu_1g1_status`). From a fresh clone of commit `f10a0e1`, `make signoff`
rebuilt the final DEFs of releases 1.0, 1.1 and 2.0, built both 2.1 layouts
to the DEFs of their records and gave **SIGNOFF PASS** on release 1.0 and on
both 2.1 layouts (`signoff/ctu_status.toml`, `signoff/ctu_1g1_status.toml`),
with every own check, hand-off folder and view check passing. Its sign-off
runs of releases 1.1 and 2.0 were killed by the out-of-memory killer while
another sign-off ran beside them; `make eco-signoff` and `make
grade-signoff`, run again alone on the same build, gave SIGNOFF PASS. `signoff
run ... --release` gave SIGNOFF PASS on both 2.1 configurations (run
`release_2_1`).

Releases 1.0, 1.1 and 2.0 stay as released. Their errata and the software
workaround for each are in the integration notes (section Release 2.1 and
errata): poll for `mbist_busy` to rise before polling for `mbist_done`, and
trust `engine_busy` = 0 only from a read sent at least 8 cycles after the
last delta's last word.

**Release 2.0** adds the 1.1 GHz grade to releases 1.0 and 1.1, which stay
as they were. From a fresh clone of commit
`c522861`, `make signoff` rebuilt release 1.0's layout and release 1.1's ECO
to their final DEFs of before (`ff4ce5b4...`, `75f22321...`) and gave
**SIGNOFF PASS** on both, then built the grade from the RTL and gave
**SIGNOFF PASS** on it at 909 ps (`signoff/ctu_1g1.toml`), with every own
check passing on all three layouts and the grade's hand-off folder and view
check passing. `signoff run signoff/ctu_1g1.toml --release` gave SIGNOFF
PASS (run `release_2_0`). Later commits change records, documents and the
DEF reader of two own checks, and no stage of any layout.

The grade changes no RTL. Synthesis at 909 ps closes the lanes and the
reciprocal without a pipeline stage, the macro clock lead is cut from 100 to
50 ps for the paths into the macros, and the `out_ready` path closes by the
repair at the new clock (Coastline-CTU specification, section The 1.1 GHz
grade). Its sources are release 1.1's patched copy with the grade's own
reset steps, and its layout runs release 1.0's stages with the variables of
`grade/grade.mk`. `signoff/ctu_1g1.toml` includes the grade's locked limits
and the settings that all parts share (`signoff/ctu_common.toml`), and
freezes ports, pins, pin order and outline against release 1.0's final DEF.

**Release 1.1** is the ECO'd layout of commit `f3a7473`. From a fresh
clone of that commit, `make signoff` rebuilt release 1.0's layout from the
RTL and gave **SIGNOFF PASS** on it, then applied the ECO and gave **SIGNOFF
PASS** on the ECO'd layout (`signoff/ctu_eco.toml`, the same locked limits
with a frozen comparison against release 1.0), with every own check passing
on both. `make handoff` wrote the hand-off folder from the ECO'd layout and
`make check-views` passed, and `signoff run signoff/ctu_eco.toml --release`
gave SIGNOFF PASS (run `release_1_1`). The commits of release 1.1 after
`f3a7473` change records, documents and the hand-off manifest. Those of
release 2.0 change the constraints' text (the period variable) and the
flow's scripts, and its release run rebuilt the same final DEFs of 1.0 and
1.1 and signed both off again.

Release 1.1 changes only the reset: a pulse on `rst_n` that one clock edge
samples released the ports of release 1.0 in the cycle in which the core
was reset, so the output port could offer a word from before the reset
(review finding R20). The change and its bench steps are patches in `eco/`
on the frozen RTL and bench, and the ECO on the routed database added one
gate beside the reset synchronizer (run `eco_reset`). The 1.1 bench fails on
the 1.0 RTL, as `make eco-bench-frozen` checks.

**Release 1.0** is the layout of commit `a6f52a5`, and `make signoff` still
builds it and signs it off with `signoff/ctu.toml` (run `release_1_0`). The
RTL is frozen (Coastline-CTU specification, section RTL freeze).

Open, and listed in `signoff/pending`:

- Global routing of release 1.0 ends with 5 gcell edges one track over the
  router's adjusted capacity, in the middle band below the gap between I2
  and I3, though none is short of tracks and detailed routing is clean.
  Three fixes of its causes moved the last edges without removing them (run
  `ctu_route`, closing section). The ECO routed three nets incrementally and
  left this global route as it was.
- Global routing of the grade ends with 14 such edges, in the middle band of
  the lanes, none short of tracks, and detailed routing is clean. A lower
  placement density removed them but left the collar write paths 75 ps
  short (run `ctu_1g1`, section Global routing).
- The incremental global route of release 2.1's 1.0 GHz ECO ends with one
  such edge, which release 1.1's edit did not leave; it has free tracks and
  detailed routing is clean (run `ctu_status`).
- Release 3.0's global route ends with no overflow after repair, but the
  incremental global route of its repair on extracted wires ends with 2 such
  edges, with free tracks; detailed routing is clean (run `ctu_lp`).

Known limits of what was checked:

- The IR drop assumes that the SoC feeds every M9 pin along its length (five
  points a pin, 46 um apart). The integration notes (section Power) say what
  the SoC must build, and give 2.84% and 2.03% with the feed points twice as
  far apart.
- The macros' Liberty is typical only, so every macro path figure, and every
  arc of the block's timing views that passes a macro, is an estimate.
- Sign-off's DRC deck ran on 149 of the die's 744 windows, its sampling for a
  die of this size.
- Sign-off's RTL check left two registers (`u_solver.sum1[1][1]` and
  `[2][1]`) to 20,000 random cycles; the project's own proof
  (`make equivalence-points`) proves both next states equal to the RTL, with
  `scan_en` and `test_mode` at 0 (run record `equivalence`).
- The one surviving mutant (a reset value in the sequencer) is shown by the
  project's own proof to change no output.
- The bench injects a stuck data bit per macro only; address and control
  faults of a macro are not injected, and the saturation of the 16-bit
  counters is not reached.
- Release 1.0's layout, which `make signoff` still builds, keeps the
  short-reset fault that 1.1 fixes; its integration notes ask for `rst_n`
  low for at least 4 cycles.
- The 1.1 bench's short resets all fall with the output held by `out_ready`.
  The grade's reset steps add pulses shorter than a period and resets during
  an update and during MBIST, which pass on the grade and on release 1.1's
  RTL (`make eco-bench-pulses`); the simulation has no delays, so no pulse
  edge falls on a clock edge. The bench sets no upper bound on the time for
  `in_ready` to rise after a reset, since the specification gives none.
- The ECO's fill and decap changes in row 342 are outside sign-off's frozen
  comparison, which leaves fill cells out; the ECO stage lists them (run
  `eco_reset`).
- Release 1.1's worst setup path starts at `out_ready`, whose budget leaves
  36 ps; the SoC's own timing of that port sets the real margin. In the
  grade, `out_ready` keeps 54.5 ps and the solver's first product limits at
  43.1 ps (run record `ctu_1g1_paths`).
- The grade's IR drop meets the 3% only with the SoC's straps every 46 um
  (2.78% on VDD); at twice that pitch, which releases 1.0 and 1.1 allow, it
  reads 3.11% (`make grade-ir-wide`), so the grade is a drop-in only at the
  finer pitch (integration notes, section The 1.1 GHz grade).
- The grade's views and figures come from its own layout: its clock tree is
  shorter than release 1.1's, so its Liberty arcs and insertion delay differ
  (integration notes, section The 1.1 GHz grade).
- Of 21 mutants written by hand on release 2.1's new RTL lines, 20 are
  killed by release 2.1's bench. The last, `engine_busy` without its
  `push_pending` term, is killed by the errata steps (`make errata-mutant`):
  a `STATUS` read held in the configuration registers by output
  backpressure from before a delta, released 1 or 2 cycles after the delta's
  last word, with its expected value given by the step. Those steps run in a
  bench run of their own (`busy_reads`, `signoff/ctu_errata.toml`), since the
  sign-off allows 12 runs a bench, so sign-off's coverage and mutant draw do
  not see them.
- The errata's rule for releases 1.0 to 2.0, trust `engine_busy` = 0 only
  from a read sent at least 8 cycles after a delta's last word, rests on a
  bound derived from release 1.1's RTL: the delta is in the queue 4 cycles
  after its last word in every state, so 2 cycles suffice (integration
  notes, section Release 2.1 and errata). The derivation was checked by
  simulation over the release runs and 240 random-traffic runs, and by bench
  steps 1 and 2 cycles behind a delta in each delaying state on release
  1.1's and 2.1's RTL (`make errata-bench`, `make errata-bench-fixed`); it is
  not proved formally. A read sent before the delta and held behind
  responses at the output can still read 0 on those releases, which the
  rule does not cover.
- The functional ECO of the 1.0 GHz part added a tie cell where one AND gate
  would have served, the router moved the wires of three neighbouring nets
  (25 nets rerouted in all), and its incremental global route ends with one
  gcell edge one track over capacity, listed in `signoff/pending` with the
  other two overflow rows; detailed routing is clean (run `ctu_status`).
  Only the grade's metal-only ECO holds every other wire, as `check-wires`
  shows.

- Release 3.0's saving is the kit's macro views' clock energy on idle edges
  (52 mW); on compiler SRAMs it would be smaller. The formal model of the
  clock gate keeps every gate open, so the inverse store proof does not see
  the macro gating, which the bench's clock-edge check covers instead. Of
  nine hand mutants of the gate, one (enable `func_ce | test_ce`) is caught
  only from the random start of `reset_random`, because after a reset
  `func_ce` is low whenever `bist_sel` is high (run `ctu_lp`); that is
  reasoned, not proved.
- The macro gates' test enable is tied low, an exception to the
  specification's rule for clock gates (section Clock gating); no flop sits
  behind them, so scan is unchanged.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the landing checks; this is the test command, and `.ci/run` calls it |
| `make place` | synthesis to a placed, scan-stitched layout under `build/ctu/` |
| `make signoff` | release 1.0's flow to GDS, its sign-off and own checks, then the ECO of 1.1, the 1.1 GHz grade, release 2.1's two ECOs and release 3.0, each with its sign-off and own checks |
| `make eco-sources` | the patched copy of the RTL, bench and generator in `build/ctu_eco/src/` |
| `make eco-gds` | the ECO of 1.1 on the routed layout of 1.0: synthesis of the patched RTL, the scan view, the ECO stage, final database and GDS under `build/ctu_eco/` |
| `make eco-bench-frozen` | the 1.1 bench on the 1.0 RTL, which must fail |
| `make eco-signoff` | the sign-off of the ECO'd layout and the own checks on it |
| `make handoff` | the hand-off folder `build/ctu_eco/handoff` from the ECO'd layout: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode, the scan chain and macro test tables and a manifest |
| `make check-views` | the hand-off views against each other and the port arcs of the Liberty views against the flat netlist |
| `make paths` | the worst paths of the signed-off layout by unit, after `make signoff` |
| `make floorplan_picture`, `make eco-picture` | `doc/ctu_floorplan.png` from release 1.0's final DEF; the routed picture of 1.1 |
| `make pins`, `make clock-latency`, `make ir-wide` | the pin table, clock insertion delay and IR drop at a wider feed of the integration notes |
| `make grade-gds`, `make grade-signoff` | the 1.1 GHz grade's layout under `build/ctu_1g1/`; its sign-off and own checks |
| `make grade-handoff`, `make grade-check-views` | the grade's hand-off folder `build/ctu_1g1/handoff`, with `spare_cells.tsv`, and its view check |
| `make grade-paths`, `make grade-clock-latency`, `make grade-ir-wide` | the grade's worst paths, clock insertion delay and IR drop at a wider feed |
| `make eco-bench-pulses` | the grade's reset steps on release 1.1's RTL |
| `make status-sources`, `make status-bench-frozen` | release 2.1's patched copy in `build/status/src/`; its bench on release 1.1's RTL, which must fail |
| `make status-gds`, `make status-signoff` | release 2.1 of the 1.0 GHz part, the functional ECO on release 1.1's layout under `build/ctu_status/`; its sign-off, own checks and hand-off with view check |
| `make grade-status-gds`, `make grade-status-signoff` | release 2.1 of the grade, the spare-gate ECO on release 2.0's layout under `build/ctu_1g1_status/`; its sign-off and own checks, `check-wires` among them |
| `make grade-status-handoff`, `make grade-status-check-views` | the grade's 2.1 hand-off folder, whose `spare_cells.tsv` names each used spare's function, and its view check |
| `make errata-bench`, `make errata-bench-fixed`, `make errata-mutant` | the errata's steps on `engine_busy` behind a delta on release 1.1's and 2.1's RTL, and the mutant that they must kill |
| `make lp-sources`, `make lp-gds`, `make lp-signoff` | release 3.0's patched copy in `build/ctu_lp/src/`; its layout under `build/ctu_lp/`; its sign-off and own checks, with hand-off and view check |
| `make lp-bench-ungated`, `make lp-gate-mutants`, `make lp-ce-duty` | release 3.0's bench on release 2.1's ungated RTL, which must fail; the hand mutants of the gate; each macro's enable cycles and the derived power |
| `make lp-handoff`, `make lp-check-views`, `make lp-gate-timing`, `make lp-clock-latency` | release 3.0's hand-off folder and view check; the gates' delay, slew and hold at each corner; the insertion delay |
| `make formal` | the formal check of the inverse store path |
| `make equivalence-points` | the proof of the two registers that sign-off's RTL check leaves to random cycles |

`make ci` runs the sign-off command's function checks (bench, coverage,
mutants) of release 1.0 and of the grade, the lock, design and bench checks
of the 1.1 configuration, the 1.1 bench on the 1.0 RTL and the grade's reset
steps on the 1.1 RTL, release 2.1's bench on its fixed RTL at 1.0 GHz and at
909 ps (with coverage and mutants) and on release 1.1's RTL, where it must
fail, the errata steps on releases 1.1 and 2.1 with their mutant, release
3.0's bench with its clock-edge check and that check's failure on release
2.1's ungated RTL, the flow through detailed placement with its stage
checks, the equivalence check of the placed netlist against the RTL,
sign-off's early checks on the placed layout, the register proof on the
placed netlist, the grade's placement with its early checks and spare check,
release 3.0's placement, the floorplan check, each own check on its bad input, and the formal proofs.

The project needs the machine's `signoff` command, which is its sign-off, and
the four team tools that `tools/README.rst` names with their versions and
the steps that each runs. Everything that names those tools lives in `tools/`.

Documents
---------

- `doc/plan.rst`: the specification: number formats, the update bit for bit,
  memories, clocks, resets, modes, test, floorplan and RTL freeze.
- `doc/interface.rst`: ports, packets, registers and ordering rules.
- `doc/units.rst`: the signals between units.
- `doc/integration.rst`: views, outline, power and boundary timing for the SoC.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `eco/`: the 1.1 patches of the RTL and the bench, and the design
  descriptions of the patched and the frozen RTL under the 1.1 bench, and of
  the patched RTL under the grade's bench.
- `grade/README.rst`: the 1.1 GHz grade's sources, variables and reset steps.
- `status/`: release 2.1's patches of the RTL and the bench, the design
  descriptions of the fixed RTL at both clocks and of release 1.1's RTL
  under the 2.1 bench, and the make files of both ECOs.
- `lp/README.rst`: release 3.0's sources, variables and targets, and the
  errata steps.
- `tb/README.rst`, `formal/README.rst`: the testbench and the formal check.
- `runs/index.rst`: the table of runs and their records, among them
  `ctu_signoff` (sign-off), `ctu_paths` (worst paths), `mbist_bits`
  (per-macro MBIST pass/fail), `equivalence` (the register proof),
  `handoff_views` (the view check), `integration` (clock latency and IR
  drop for the SoC), `eco_reset` (the ECO of 1.1), `ctu_1g1` and
  `ctu_1g1_paths` (the 1.1 GHz grade and its worst paths), `status_fix`,
  `ctu_status` and `ctu_1g1_status` (release 2.1's fix and its two ECOs),
  `ctu_lp` (release 3.0) and `release_1_0`, `release_1_1`, `release_2_0`,
  `release_2_1`, `release_3_0`.
