Coastline-CTU
=============

Coastline-CTU is the channel-tracking MMSE inverse updater of a massive-MIMO
base-station uplink. It keeps the inverse of the regularized Gram matrix of
each of 91 sub-bands current from one OFDM symbol to the next by a rank-2
Hermitian Woodbury correction per symbol, and streams the updated inverses to
the MU-MIMO detector. It is one flat ASAP7 block of about 55,000 cells and 20
SRAM macros, with full scan and memory BIST. Two parts of it are current,
both on release 1.0's outline, pins and macro places. The release notes give
what each earlier release changed, with its figures and release run.

- Release 3.0 runs at 1.0 GHz. It is release 2.1's RTL with each macro's clock gated by its enable, laid out again in release 1.0's slot with spare cells.
- Release 3.1 runs at 1.1 GHz. It is release 3.0's RTL laid out again at 909 ps in the same slot, the 1.1 GHz grade with gated macro clocks.

![floorplan](doc/ctu_floorplan.png)

The picture is release 1.0's signed-off block without its wires, with the 20
macros in two rows across the middle band of lanes, solver and control. Both
current parts keep its macro places and pins.

Targets and results
-------------------

Release 3.0's figures come from the sign-off of its layout, built with the
flow of commit `a2f3c8a` and recorded as the rows `ctu_lp` of
`runs/signoff.csv` at commit `d107735` (run `ctu_lp`). The release run
`release_3_0` repeated them on a fresh clone of commit `3ce08bd`. Release
3.1's come from the sign-off of its layout, built with the flow of commit
`77f5988` and recorded as the rows `ctu_1g1_lp` at commit `2edd3cf` (run
`ctu_1g1_lp`). The release run `release_3_1` repeated both parts' figures,
and rebuilt every earlier layout, on a fresh clone of commit `6024f1a`. The 1.1 GHz grade's limits are release 1.1's with the clock at 909 ps, the link
budgets in ps and the macro power scaled with the clock.

| target | limit | 3.0, 1.0 GHz | run, commit | 3.1, 1.1 GHz | run, commit |
|---|---|---|---|---|---|
| clock, every mode, SS to FF | 1.0 GHz (3.0) or 909 ps (3.1) with 5% OCV, scan shift at 100 MHz, port budgets of 400 ps (west and south inputs) and 500 ps (east and `scan_out`) | setup +42.5 ps at SS, hold +14.2 ps at FF | sign-off, `ctu_lp` at `d107735` | setup +46.0 ps at SS, hold +10.9 ps at FF | sign-off, `ctu_1g1_lp` at `2edd3cf` |
| power, workload at TT | 129.9 mW for 3.0 (derived 126.1 mW + 3%), 142.6 mW for 3.1 (derived 138.5 mW + 3%) | 125.54 mW, of it 100.98 mW in the macros | sign-off `power`, `goals`, `ctu_lp` at `d107735` | 138.95 mW, of it 110.80 mW in the macros | sign-off `power`, `goals`, `ctu_1g1_lp` at `2edd3cf` |
| clock pin slew at TT | 60 ps | 34.6 ps at most; 19.6 to 20.7 ps at the macros, from the gates | sign-off `clocks`, `make lp-gate-timing`, `ctu_lp` at `d107735` | 39.3 ps at most; 19.5 to 20.4 ps at the macros, from the gates | sign-off `clocks`, `make grade-lp-gate-timing`, `ctu_1g1_lp` at `2edd3cf` |
| macro input setup in `func` at SS | 50 ps | 129.2 ps; gate enables 189.1 ps (151.8 ps in `mbist`) | `check-macro-paths`, `ctu_lp` at `d107735` | 136.4 ps; gate enables 146.7 ps (76.4 ps in `mbist`) | `check-macro-paths`, `ctu_1g1_lp` at `2edd3cf` |
| macro clock lead at SS, FF | -- | 52.7, 26.7 ps | `make lp-clock-latency`, `ctu_lp` at `d107735` | 55.0, 27.9 ps | `make grade-lp-clock-latency`, `ctu_1g1_lp` at `2edd3cf` |
| static IR drop, SoC straps every 46 um | 3% per rail | 1.10% VDD, 0.85% VSS | sign-off `ir`, `ctu_lp` at `d107735` | 1.20% VDD, 0.98% VSS | sign-off `ir`, `ctu_1g1_lp` at `2edd3cf` |
| static IR drop, SoC straps every 92 um | 3% per rail | 1.47% VDD, 1.20% VSS | `make ir-wide` on `ctu_lp` at `3b8900f` | 1.63% VDD, 1.45% VSS | `make grade-lp-ir-wide`, `ctu_1g1_lp` at `2edd3cf` |
| outline, pins, pin order | release 1.0's slot, die at most 71,735 um2 | frozen against release 1.0's DEF; macros at 1.0's places; LEF equal to 1.1's | sign-off `frozen`, `lp-check-views`, `ctu_lp` at `d107735` | frozen against release 1.0's DEF; macros at 1.0's places; LEF equal to 1.1's | sign-off `frozen`, `grade-lp-check-views`, `ctu_1g1_lp` at `2edd3cf` |
| update, latency, sweep, MBIST | 260, 340, 35,700, 10,000 cycles | 248, 296, 22,602, 5,132; each macro's clock edges equal its enabled cycles in every run | bench, `ctu_lp` at `d107735` | 248, 296, 22,602, 5,132; each macro's clock edges equal its enabled cycles in every run | bench, `ctu_1g1_lp` at `2edd3cf` |
| scan chains | at most 500 flops | 32 chains of 385 or 386 flops, flushed | `check-scan`, `ctu_lp` at `d107735` | 32 chains of 385 or 386 flops, flushed | `check-scan`, `ctu_1g1_lp` at `2edd3cf` |
| spare cells | about 1% of the cells | 504 in 56 groups, in the hand-off | `check-spares`, `ctu_lp` at `d107735` | 504 in 56 groups, in the hand-off | `check-spares`, `ctu_1g1_lp` at `2edd3cf` |
| SLVT share | at most 25% | 9.38% | `check-vt`, `ctu_lp` at `d107735` | 18.84% | `check-vt`, `ctu_1g1_lp` at `2edd3cf` |
| M7 reservation | 32 of 96 tracks free | no shape on the reserved tracks, no signal above M7 | `check-m7`, `ctu_lp` at `d107735` | no shape on the reserved tracks, no signal above M7 | `check-m7`, `ctu_1g1_lp` at `2edd3cf` |
| DRC, LVS | no error beyond a stock block's | none | sign-off, `ctu_lp` at `d107735` | none | sign-off, `ctu_1g1_lp` at `2edd3cf` |
| RTL to netlist | proved equal | all proved, two registers by the project's own proof | sign-off `equiv`, `rtl`, `equivalence-points`, `ctu_lp` at `d107735` | all proved, two registers by the project's own proof | sign-off `equiv`, `rtl`, `equivalence-points`, `ctu_1g1_lp` at `2edd3cf` |
| hand-off views | agree with the layout | port arcs within 2.9 ps at SS, 3.1 ps at FF | `lp-check-views`, `ctu_lp` at `d107735` | port arcs within 2.6 ps at SS, 2.8 ps at FF | `grade-lp-check-views`, `ctu_1g1_lp` at `2edd3cf` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 99.8% branches; 29 of 30, 20 of 20; 9 of 9 hand mutants of the gate | sign-off, `make lp-gate-mutants`, `ctu_lp` at `d107735` | 100% lines, 99.8% branches; 29 of 30, 20 of 20 | sign-off, `ctu_1g1_lp` at `2edd3cf` |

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

These limits of what was checked apply to release 3.0, release 3.1 or the grade:

- The IR drop assumes that the SoC feeds every M9 pin at five points 46 um apart, as the integration notes (section Power) ask.
- The macros' Liberty is typical only, so every macro path figure, and every arc of the timing views that passes a macro, is an estimate.
- Sign-off's DRC deck runs on 149 of the die's 744 windows, its sampling for a die of this size.
- Sign-off's RTL check leaves two registers (`u_solver.sum1[1][1]` and `[2][1]`) to random cycles, and `make equivalence-points` proves both.
- The one surviving mutant, a reset value in the sequencer, is shown by the project's own proof to change no output.
- The bench injects a stuck data bit per macro only, and does not reach the saturation of the 16-bit counters.
- The simulation has no delays, so no reset pulse edge falls on a clock edge, and the bench sets no bound on `in_ready` rising after a reset.
- The `engine_busy` mutant without its `push_pending` term is killed only by the errata steps, which sign-off's coverage and mutant draw do not see.
- The grade of releases 2.0 and 2.1 meets the 3% IR drop only with the SoC's straps every 46 um (3.11% at 92 um). Releases 3.0 and 3.1 meet it at both pitches.
- The grade's views come from its own layout, whose clock tree, Liberty arcs and insertion delay differ from the 1.0 GHz part's.
- The SoC's own timing of `out_ready` sets the real margin of the paths from that port (54.5 ps in the grade of release 2.0).
- The saving of releases 3.0 and 3.1 is the clock energy that the kit's macro views charge on idle edges (52 and 57 mW), and would be smaller with compiler SRAMs.
- The bench's 909 ps clock runs at 910 ps, since its half period rounds to 1 ps, so the grade's power figures are 0.1% low.
- `check-macro-paths` judges `func` against 50 ps. The macro paths in `mbist` are judged by sign-off's slack check, and release 3.1's 61.6 ps there was timed by hand.
- The formal model of the macro clock gate keeps every gate open, and the bench's clock-edge check stands in for the proof.
- The gate mutant with enable `func_ce | test_ce` is caught only from the random start of `reset_random`, which is reasoned, not proved.
- The macro gates' test enable is tied low, an exception to the specification's rule for clock gates (section Clock gating).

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
| `make signoff` | release 1.0's flow to GDS with its sign-off and own checks, then the ECO of 1.1, the 1.1 GHz grade of 2.0, release 2.1's two ECOs, release 3.0 and release 3.1, each with its sign-off and own checks |
| `make lp-place`, `make grade-lp-place`, `make grade-lp-cts` | synthesis to a placed, scan-stitched layout of release 3.0 under `build/ctu_lp/` or of 3.1 under `build/ctu_1g1_lp/`, and 3.1's clock tree |
| `make lp-signoff`, `make grade-lp-signoff` | the part's layout to GDS, its sign-off and own checks, with hand-off and view check |
| `make lp-paths`, `make grade-lp-paths` | the worst paths of the signed-off layout |
| `make lp-handoff`, `make grade-lp-handoff` | the part's hand-off folder, with `spare_cells.tsv` |
| `make grade-lp-ir-wide` | release 3.1's IR drop with the SoC's straps every 92 um, which fails over 3% |
| `make grade-lp-ce-duty` | each macro's enable cycles at 909 ps and the power left with gated macro clocks |

`.ci/run` installs `make`, `python3` and `git` if they are missing, will not
start without `signoff`, `verilator`, `openroad` and `yosys`, and calls
`make -s ci`. The landing checks run sign-off's function checks of releases
1.0, 3.0 and 3.1 and of the grade's 2.0 and 2.1 (coverage and mutants for
1.0 and the grade's two), whose benches hold those of 1.1 and of the 1.0 GHz
2.1, the 1.1, 2.1 and 3.0 benches on the older RTL, where they must fail, the
grade's reset steps on release 1.1's RTL, and the errata steps with their
mutant. They then place release 1.0 with its stage checks, equivalence
check, register proof and sign-off's early checks, place release 3.0, and
release 3.1 with its early and spare checks, and run the floorplan check,
each own check on its bad input and the formal proofs. A partial run of `signoff` passes there if nothing fails.

Documents
---------

- `doc/plan.rst`: the specification, from the number formats to the RTL freeze, and the changes of later releases.
- `doc/interface.rst`, `doc/units.rst`, `doc/pins.rst`: ports, packets, registers and ordering rules, the signals between units, and the pin table.
- `doc/integration.rst`, `doc/design_review.rst`: views, outline, power, boundary timing and errata for the SoC, and the review findings.
- `doc/release_notes.rst`: each release's change, figures and release run, and the commands of earlier releases.
- `runs/index.rst`, `tools/README.rst`: the table of runs and their records, and the team tools with their versions and steps.
- `flow/`, `tb/`, `formal/`: the layout flow, the testbench and the formal check, each with a `README.rst`.
- `eco/`, `grade/`, `status/`, `lp/`: the patches, design descriptions and make files of releases 1.1, 2.0, 2.1, 3.0 and 3.1, each with a `README.rst`.
