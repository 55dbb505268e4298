Coastline-CTU
=============

Coastline-CTU is the channel-tracking MMSE inverse updater of a massive-MIMO
base-station uplink. It keeps the inverse of the regularized Gram matrix of
each of 91 sub-bands current from one OFDM symbol to the next by a rank-2
Hermitian Woodbury correction per symbol, and streams the updated inverses to
the MU-MIMO detector. It is one flat ASAP7 block of about 55,000 cells and 20
SRAM macros, with full scan and memory BIST. Three parts of it are current.
The release notes give what each earlier release changed, with its figures
and release run.

- Release 3.0 runs at 1.0 GHz. It is release 2.1's RTL with each macro's clock gated by its enable, laid out again in release 1.0's slot with spare cells.
- Release 3.1 runs at 1.1 GHz. It is release 3.0's RTL laid out again at 909 ps in the same slot, the 1.1 GHz grade with gated macro clocks.
- Release 4.0 runs at 1.0 GHz. It is release 3.0's RTL on a floorplan of its own in the SoC's smaller slot, a die of 63,930 um2 (89.1% of release 1.0's), with release 1.0's ports and pin order.

![floorplan of release 4.0](doc/ctu_compact_floorplan.png)

The picture is release 4.0's signed-off block without its wires: the 20
macros in two rows of facing pairs, the north row flush with the east side
so that the two eastern inverse columns line up, and the middle band of
lanes, solver and control between them. Releases 3.0 and 3.1 keep release
1.0's outline, pins and macro places (`doc/ctu_floorplan.png`).

Targets and results
-------------------

Release 3.0's figures come from the sign-off of its layout, built with the
flow of commit `a2f3c8a` and recorded as the rows `ctu_lp` of
`runs/signoff.csv` at commit `d107735` (run `ctu_lp`). The release run
`release_3_0` repeated them on a fresh clone of commit `3ce08bd`. Release
3.1's come from the sign-off of its layout, built with the flow of commit
`77f5988` and recorded as the rows `ctu_1g1_lp` at commit `2edd3cf` (run
`ctu_1g1_lp`). The release run `release_3_1` repeated both parts' figures,
and rebuilt every earlier layout, on a fresh clone of commit `6024f1a`.
Release 4.0's come from the sign-off of its layout, built with the flow of
commit `f091478` and recorded as the rows `ctu_compact` at commit `7da068a`
(run `ctu_compact`); its limits are release 1.0's 1.0 GHz limits, with goals
on the die area and power. The release run `release_4_0`, one uninterrupted
`make signoff` on a fresh clone of commit `956249a`, rebuilt all eight
layouts to their recorded DEFs and gave SIGNOFF PASS on each, with every own
check and bad case, in 11,453 s and at most 29.7 GB for the whole run. The 1.1 GHz grade's limits are release 1.1's with the clock at 909 ps, the link
budgets in ps and the macro power scaled with the clock.

| target | limit | 3.0, 1.0 GHz | run, commit | 3.1, 1.1 GHz | run, commit | 4.0, compact, 1.0 GHz | run, commit |
|---|---|---|---|---|---|---|---|
| clock, every mode, SS to FF | 1.0 GHz (3.0, 4.0) or 909 ps (3.1) with 5% OCV, scan shift at 100 MHz, port budgets of 400 ps (west and south inputs) and 500 ps (east and `scan_out`) | setup +42.5 ps at SS, hold +14.2 ps at FF | sign-off, `ctu_lp` at `d107735` | setup +46.0 ps at SS, hold +10.9 ps at FF | sign-off, `ctu_1g1_lp` at `2edd3cf` | setup +36.7 ps at SS, hold +8.3 ps at FF | sign-off, `ctu_compact` at `7da068a` |
| power, workload at TT | 129.9 mW for 3.0 and 4.0 (derived 126.1 mW + 3%), 142.6 mW for 3.1 (derived 138.5 mW + 3%) | 125.54 mW, of it 100.98 mW in the macros | sign-off `power`, `goals`, `ctu_lp` at `d107735` | 138.95 mW, of it 110.80 mW in the macros | sign-off `power`, `goals`, `ctu_1g1_lp` at `2edd3cf` | 125.84 mW, of it 100.98 mW in the macros (goal 129.9 mW) | sign-off `power`, `goals`, `ctu_compact` at `7da068a` |
| clock pin slew at TT | 60 ps | 34.6 ps at most; 19.6 to 20.7 ps at the macros, from the gates | sign-off `clocks`, `make lp-gate-timing`, `ctu_lp` at `d107735` | 39.3 ps at most; 19.5 to 20.4 ps at the macros, from the gates | sign-off `clocks`, `make grade-lp-gate-timing`, `ctu_1g1_lp` at `2edd3cf` | 36.5 ps at most; 19.6 to 20.7 ps at the macros, from the gates | sign-off `clocks`, `make compact-gate-timing`, `ctu_compact` at `7da068a` |
| macro input setup in `func` at SS | 50 ps (in `mbist`: 0) | 129.2 ps; gate enables 189.1 ps (97.4 ps into the macros and 151.8 ps into the gates in `mbist`) | `check-macro-paths`, `make lp-macro-paths-mbist`, `ctu_lp` at `d107735` | 136.4 ps; gate enables 146.7 ps (61.6 ps into the macros and 76.4 ps into the gates in `mbist`) | `check-macro-paths`, `make grade-lp-macro-paths-mbist`, `ctu_1g1_lp` at `2edd3cf` | 143.7 ps; gate enables 210.9 ps (118.1 ps into the macros and 158.4 ps into the gates in `mbist`) | `check-macro-paths`, `check-macro-paths-mbist`, `ctu_compact` at `7da068a` |
| macro clock lead at SS, FF | -- | 52.7, 26.7 ps | `make lp-clock-latency`, `ctu_lp` at `d107735` | 55.0, 27.9 ps | `make grade-lp-clock-latency`, `ctu_1g1_lp` at `2edd3cf` | 66.4, 41.4 ps | `make compact-clock-latency`, `ctu_compact` at `7da068a` |
| static IR drop, SoC straps every 46 um | 3% per rail | 1.10% VDD, 0.85% VSS | sign-off `ir`, `ctu_lp` at `d107735` | 1.20% VDD, 0.98% VSS | sign-off `ir`, `ctu_1g1_lp` at `2edd3cf` | 1.69% VDD, 1.49% VSS, with its own feed points | sign-off `ir`, `ctu_compact` at `7da068a` |
| static IR drop, SoC straps every 92 um | 3% per rail | 1.47% VDD, 1.20% VSS | `make ir-wide` on `ctu_lp` at `3b8900f` | 1.63% VDD, 1.45% VSS | `make grade-lp-ir-wide`, `ctu_1g1_lp` at `2edd3cf` | 1.76% VDD, 1.76% VSS | `make compact-ir-wide`, `ctu_compact` at `7da068a` |
| outline, pins, pin order | release 1.0's slot, die at most 71,735 um2; 4.0: the revised slot, at most 64,561 um2 | frozen against release 1.0's DEF; macros at 1.0's places; LEF equal to 1.1's | sign-off `frozen`, `lp-check-views`, `ctu_lp` at `d107735` | frozen against release 1.0's DEF; macros at 1.0's places; LEF equal to 1.1's | sign-off `frozen`, `grade-lp-check-views`, `ctu_1g1_lp` at `2edd3cf` | its own slot: die 291.60 x 219.24 um, 63,930 um2 against the goal of 64,561 um2; ports and pin order frozen against release 1.0's DEF, new places | sign-off `frozen`, `goals`, `check-floorplan`, `ctu_compact` at `7da068a` |
| update, latency, sweep, MBIST | 260, 340, 35,700, 10,000 cycles | 248, 296, 22,602, 5,132; each macro's clock edges equal its enabled cycles in every run | bench, `ctu_lp` at `d107735` | 248, 296, 22,602, 5,132; each macro's clock edges equal its enabled cycles in every run | bench, `ctu_1g1_lp` at `2edd3cf` | 248, 296, 22,602, 5,132; each macro's clock edges equal its enabled cycles in every run | bench, `ctu_compact` at `7da068a` |
| scan chains | at most 500 flops | 32 chains of 385 or 386 flops, flushed | `check-scan`, `ctu_lp` at `d107735` | 32 chains of 385 or 386 flops, flushed | `check-scan`, `ctu_1g1_lp` at `2edd3cf` | 32 chains of 385 or 386 flops, flushed | `check-scan`, `ctu_compact` at `7da068a` |
| spare cells | about 1% of the cells | 504 in 56 groups, in the hand-off | `check-spares`, `ctu_lp` at `d107735` | 504 in 56 groups, in the hand-off | `check-spares`, `ctu_1g1_lp` at `2edd3cf` | 504 in 56 groups, in the hand-off | `check-spares`, `ctu_compact` at `7da068a` |
| SLVT share | at most 25% | 9.38% | `check-vt`, `ctu_lp` at `d107735` | 18.84% | `check-vt`, `ctu_1g1_lp` at `2edd3cf` | 10.21% | `check-vt`, `ctu_compact` at `7da068a` |
| M7 reservation | 32 of 96 tracks free | no shape on the reserved tracks, no signal above M7 | `check-m7`, `ctu_lp` at `d107735` | no shape on the reserved tracks, no signal above M7 | `check-m7`, `ctu_1g1_lp` at `2edd3cf` | no shape on the reserved tracks, no signal above M7 | `check-m7`, `ctu_compact` at `7da068a` |
| DRC, LVS | no error beyond a stock block's | none | sign-off, `ctu_lp` at `d107735` | none | sign-off, `ctu_1g1_lp` at `2edd3cf` | none | sign-off, `ctu_compact` at `7da068a` |
| RTL to netlist | proved equal | all proved, two registers by the project's own proof | sign-off `equiv`, `rtl`, `equivalence-points`, `ctu_lp` at `d107735` | all proved, two registers by the project's own proof | sign-off `equiv`, `rtl`, `equivalence-points`, `ctu_1g1_lp` at `2edd3cf` | all proved, two registers by the project's own proof | sign-off `equiv`, `rtl`, `equivalence-points`, `ctu_compact` at `7da068a` |
| hand-off views | agree with the layout | port arcs within 2.9 ps at SS, 3.1 ps at FF | `lp-check-views`, `ctu_lp` at `d107735` | port arcs within 2.6 ps at SS, 2.8 ps at FF | `grade-lp-check-views`, `ctu_1g1_lp` at `2edd3cf` | its own LEF and views; port arcs within 2.4 ps at SS, 2.6 ps at FF | `compact-check-views`, `ctu_compact` at `7da068a` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 99.8% branches; 29 of 30, 20 of 20; 9 of 9 hand mutants of the gate | sign-off, `make lp-gate-mutants`, `ctu_lp` at `d107735` | 100% lines, 99.8% branches; 29 of 30, 20 of 20 | sign-off, `ctu_1g1_lp` at `2edd3cf` | 100% lines, 99.8% branches; 29 of 30, 20 of 20 | sign-off, `ctu_compact` at `7da068a` |

What is open
------------

Each row of `signoff/pending` is a global route that ends with gcell edges
one track over the router's adjusted capacity, none short of tracks, with a
clean detailed route.

- `global_route_overflow`: 5 edges in release 1.0, in the middle band below the gap between I2 and I3 (run `ctu_route`).
- `global_route_overflow_1g1`: 14 edges in the grade of release 2.0, in the middle band of the lanes (run `ctu_1g1`).
- `global_route_overflow_status`: 1 edge in the incremental route of release 2.1's functional ECO of the 1.0 GHz part (run `ctu_status`).
- `global_route_overflow_lp`: 2 edges in release 3.0, after the first route and after the incremental route of the repair (run `ctu_lp`).
- `global_route_overflow_1g1_lp`: 7 edges in release 3.1, after the first route and after the incremental route of the repair (run `ctu_1g1_lp`).
- `global_route_overflow_compact`: 16 edges in release 4.0, after the first route and after the incremental route of the repair, most across the middle band west of the aligned inverse columns (run `ctu_compact`).

These limits of what was checked apply to release 3.0, 3.1 or 4.0, or the grade:

- The IR drop assumes that the SoC feeds every M9 pin at five points 46 um apart, as the integration notes (section Power) ask.
- The macros' Liberty is typical only, so every macro path figure, and every arc of the timing views that passes a macro, is an estimate.
- Sign-off's DRC deck runs on 149 of the die's 744 windows, its sampling for a die of this size.
- Sign-off's RTL check leaves two registers (`u_solver.sum1[1][1]` and `[2][1]`) to random cycles, and `make equivalence-points` proves both.
- The one surviving mutant, a reset value in the sequencer, is shown by the project's own proof to change no output.
- The bench injects a stuck data bit per macro only, and does not reach the saturation of the 16-bit counters.
- The simulation has no delays, so no reset pulse edge falls on a clock edge, and the bench does not check that `in_ready` rises at edge L+4 of a reset.
- The `engine_busy` mutant without its `push_pending` term is killed only by the errata steps, which sign-off's coverage and mutant draw do not see.
- The grade of releases 2.0 and 2.1 meets the 3% IR drop only with the SoC's straps every 46 um (3.11% at 92 um). Releases 3.0 and 3.1 meet it at both pitches.
- The grade's views come from its own layout, whose clock tree, Liberty arcs and insertion delay differ from the 1.0 GHz part's.
- The SoC's own timing of `out_ready` sets the real margin of the paths from that port (54.5 ps in the grade of release 2.0).
- The saving of releases 3.0 and 3.1 is the clock energy that the kit's macro views charge on idle edges (52 and 57 mW), and would be smaller with compiler SRAMs.
- The bench's 909 ps clock runs at 910 ps, since its half period rounds to 1 ps, so the grade's power figures are 0.1% low.
- `check-macro-paths` judges `func` against 50 ps and `check-macro-paths-mbist` judges `mbist` against 0 on the signed-off layouts of releases 3.0, 3.1 and 4.0; before routing, `mbist` misses at placement until the clock tree stage rebuilds the collar select's fan-out.
- The formal model of the macro clock gate keeps every gate open, and the bench's clock-edge check stands in for the proof.
- The gate mutant with enable `func_ce | test_ce` is caught only from the random start of `reset_random`, which is reasoned, not proved.
- The macro gates' test enable is tied low, an exception to the specification's rule for clock gates (section Clock gating).
- Release 4.0's crossing count places the bank select and lanes where its worst cut is least; the placer put most lanes west of the select column, and the trial routes ranked the candidates coarsely (6 to 34 edges for B with and without one small box).
- Release 4.0's drop is worst at the clock root under the south opening, below the lowest feed points (1.69% at 46 um, 1.76% at 92 um), and its power (125.84 mW) did not fall below release 3.0's.
- Release 4.0's output port buffers over the slew limit were given BUFx4 by the port buffer ECO (11 of 164). 22 of the streamer's 131 output registers stand 129 to 193 um from their pins, beside the streamer's control at the west end, and port nets run up to 172 um. Their view arcs give 545.6 to 594.4 ps clock-to-output at SS, against 429.8 to 452.6 ps for the 76 registers within 10 um of their pins, and their output slack is 120.4 to 165.5 ps, against 263.6 to 286.9 ps (`make compact-port-reach` on `ctu_compact`; run record, section What holds the far output registers). A later layout could keep the 16 control registers at the east pins, or the lane result registers east of x = 200 um; neither was tried.

Using it
--------

`signoff` is the machine's sign-off command and the project's sign-off tool,
and a part is signed off only when `signoff run` gives SIGNOFF PASS on it.
The project also needs the four team tools that `tools/README.rst` names
with their versions and the step each runs, and everything that names them
lives in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which are the test command (`.ci/run` calls `make -s ci`) |
| `make signoff` | release 1.0's flow to GDS with its sign-off and own checks, then the ECO of 1.1, the 1.1 GHz grade of 2.0, release 2.1's two ECOs, releases 3.0, 3.1 and 4.0, each with its sign-off and own checks |
| `make lp-place`, `make grade-lp-place`, `make grade-lp-cts`, `make compact-place` | synthesis to a placed, scan-stitched layout of release 3.0 under `build/ctu_lp/`, of 3.1 under `build/ctu_1g1_lp/` or of 4.0 under `build/ctu_compact/`, and 3.1's clock tree |
| `make compact-crossings`, `make compact-trial-candidates` | release 4.0's crossing counts of every candidate arrangement, and their trial placements and global routes with the congestion maps |
| `make lp-signoff`, `make grade-lp-signoff`, `make compact-signoff` | the part's layout to GDS, its sign-off and own checks, with hand-off and view check |
| `make lp-paths`, `make grade-lp-paths`, `make compact-paths` | the worst paths of the signed-off layout |
| `make lp-handoff`, `make grade-lp-handoff`, `make compact-handoff` | the part's hand-off folder, with `spare_cells.tsv` |
| `make compact-port-reach` | release 4.0's output ports: where each output register stands and what holds it there, the port nets before and after the port buffer ECO, and the views' clock-to-output |
| `make grade-lp-ir-wide`, `make compact-ir-wide` | release 3.1's or 4.0's IR drop with the SoC's straps every 92 um, which fails over 3% |
| `make grade-lp-ce-duty` | each macro's enable cycles at 909 ps and the power left with gated macro clocks |

`.ci/run` installs `make`, `python3` and `git` if they are missing, will not
start without `signoff`, `verilator`, `openroad` and `yosys`, and calls
`make -s ci`. The landing checks run sign-off's function checks of releases
1.0, 3.0 and 3.1 and of the grade's 2.0 and 2.1 (coverage and mutants for
1.0 and the grade's two), whose benches hold those of 1.1 and of the 1.0 GHz
2.1, the 1.1, 2.1 and 3.0 benches on the older RTL, where they must fail, the
grade's reset steps on release 1.1's RTL, and the errata steps with their
mutant. They then place release 1.0 with its stage checks, equivalence
check, register proof and sign-off's early checks, place release 4.0 with
its crossing counts, trial route and floorplan check, and release 3.1 with
its early and spare checks, and run the floorplan check,
each own check on its bad input and the formal proofs. A partial run of `signoff` passes there if nothing fails.

Documents
---------

- `doc/plan.rst`: the specification, from the number formats to the RTL freeze, and the changes of later releases.
- `doc/interface.rst`, `doc/units.rst`, `doc/pins.rst`: ports, packets, registers and ordering rules, the signals between units, and the pin table.
- `doc/integration.rst`, `doc/design_review.rst`: views, outline, power, boundary timing and errata for the SoC, which part suits which slot, and the review findings.
- `doc/pins_compact.rst`, `doc/ctu_compact_final.png`, `doc/ctu_compact_congestion.png`: release 4.0's pin table, routed layout and map of its global route's congested edges.
- `doc/release_notes.rst`: each release's change, figures and release run, and the commands of earlier releases.
- `runs/index.rst`, `tools/README.rst`: the table of runs and their records, and the team tools with their versions and steps.
- `flow/`, `tb/`, `formal/`: the layout flow, the testbench and the formal check, each with a `README.rst`.
- `eco/`, `grade/`, `status/`, `lp/`, `compact/`: the patches, design descriptions, arrangements and make files of releases 1.1, 2.0, 2.1, 3.0, 3.1 and 4.0, each with a `README.rst`.
