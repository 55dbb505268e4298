Coastline-CTU
=============

Coastline-CTU is the channel-tracking MMSE inverse updater of a massive-MIMO
base-station uplink. It keeps the inverse of the regularized Gram matrix of
each of 91 sub-bands current from one OFDM symbol to the next by a rank-2
Hermitian Woodbury correction per symbol, and streams the updated inverses to
the MU-MIMO detector. It is one flat ASAP7 block of about 55,000 cells and 20
SRAM macros, with full scan and memory BIST. Release 4.1 is current, in three
parts. Each is the routed layout of an earlier release with two of its spare
gates rewired in the metal layers, so that the configuration registers take
a write while a read response is held. The release notes give what each
earlier release changed, with its figures and release run.

| part | clock | slot | routed layout that it changes |
|---|---|---|---|
| `ctu_lp_order` | 1.0 GHz | release 1.0's | release 3.0: release 2.1's RTL with each macro's clock gated by its enable, laid out again with spare cells |
| `ctu_1g1_lp_order` | 1.1 GHz | release 1.0's | release 3.1: release 3.0's RTL laid out again at 909 ps, the 1.1 GHz grade with gated macro clocks |
| `ctu_compact_order` | 1.0 GHz | the SoC's smaller slot | release 4.0: release 3.0's RTL on a floorplan of its own, a die of 63,930 um2 (89.1% of release 1.0's), with release 1.0's ports and pin order |

Releases 1.0 to 4.0 stay as released, and the integration notes (section
Release 4.1 and errata) give their errata with a workaround for each.

![floorplan of the compact part](doc/ctu_compact_floorplan.png)

The picture is release 4.0's signed-off block without its wires, which the
compact part of release 4.1 keeps: the 20 macros in two rows of facing
pairs, the north row flush with the east side so that the two eastern
inverse columns line up, and the middle band of lanes, solver and control
between them. The two parts in release 1.0's slot keep its outline, pins and
macro places (`doc/ctu_floorplan.png`).

Targets and results
-------------------

Release 4.1's figures come from the sign-off of each part's layout, built
with the flow of commit `aca5410` from the layouts of releases 3.0, 3.1 and
4.0, which that flow rebuilt to their recorded DEFs, and recorded as the
rows `ctu_lp_order`, `ctu_1g1_lp_order` and `ctu_compact_order` of
`runs/signoff.csv` at commit `11c5ad0` (runs of the same names). The
release run `release_4_1`, on a fresh clone of commit `11c5ad0`, rebuilt
the layouts of 3.0, 3.1 and 4.0 and the three parts to their recorded DEFs
and gave SIGNOFF PASS on each part, with every own check and bad case and
all 19 recorded figures equal, in 8,627 s. Every figure but the ECO's own equals that of the release whose layout the
part changes (runs `ctu_lp`, `ctu_1g1_lp` and `ctu_compact`). The parts at
1.0 GHz take release 1.0's limits, with release 3.0's derived power goal and,
for the compact part, the die goal of the smaller slot. The 1.1 GHz grade's
limits are release 1.1's with the clock at 909 ps, the link budgets in ps and
the macro power scaled with the clock.

| target | limit | 4.1 on 3.0, 1.0 GHz | run, commit | 4.1 on 3.1, 1.1 GHz | run, commit | 4.1 on 4.0, compact, 1.0 GHz | run, commit |
|---|---|---|---|---|---|---|---|
| clock, every mode, SS to FF | 1.0 GHz or 909 ps (1.1 GHz part) with 5% OCV, scan shift at 100 MHz, port budgets of 400 ps (west and south inputs) and 500 ps (east and `scan_out`) | setup +42.5 ps at SS, hold +14.2 ps at FF | sign-off, `ctu_lp_order` at `11c5ad0` | setup +46.0 ps at SS, hold +10.9 ps at FF | sign-off, `ctu_1g1_lp_order` at `11c5ad0` | setup +36.7 ps at SS, hold +8.3 ps at FF | sign-off, `ctu_compact_order` at `11c5ad0` |
| power, workload at TT | 129.9 mW at 1.0 GHz (derived 126.1 mW + 3%), 142.6 mW at 1.1 GHz (derived 138.5 mW + 3%) | 125.54 mW, of it 100.98 mW in the macros | sign-off `power`, `goals` | 138.95 mW, of it 110.80 mW in the macros | sign-off `power`, `goals` | 125.84 mW, of it 100.98 mW in the macros | sign-off `power`, `goals` |
| clock pin slew at TT | 60 ps | 34.6 ps at most; 19.6 to 20.7 ps at the macros, from the gates | sign-off `clocks`, `make lp-order-gate-timing` | 39.3 ps at most; 19.5 to 20.4 ps at the macros, from the gates | sign-off `clocks`, `make grade-lp-order-gate-timing` | 36.5 ps at most; 19.6 to 20.7 ps at the macros, from the gates | sign-off `clocks`, `make compact-order-gate-timing` |
| macro input setup in `func` at SS | 50 ps (in `mbist`: 0) | 129.2 ps; gate enables 189.1 ps (97.4 ps into the macros and 151.8 ps into the gates in `mbist`) | `check-macro-paths`, `check-macro-paths-mbist` | 136.4 ps; gate enables 146.7 ps (61.6 ps into the macros and 76.4 ps into the gates in `mbist`) | `check-macro-paths`, `check-macro-paths-mbist` | 143.7 ps; gate enables 210.9 ps (118.1 ps into the macros and 158.4 ps into the gates in `mbist`) | `check-macro-paths`, `check-macro-paths-mbist` |
| macro clock lead at SS, FF | -- | 52.7, 26.7 ps | `make lp-order-clock-latency` | 55.0, 27.9 ps | `make grade-lp-order-clock-latency` | 66.4, 41.4 ps | `make compact-order-clock-latency` |
| static IR drop, SoC straps every 46 um | 3% per rail | 1.10% VDD, 0.85% VSS | sign-off `ir` | 1.20% VDD, 0.98% VSS | sign-off `ir` | 1.69% VDD, 1.49% VSS, with its own feed points | sign-off `ir` |
| static IR drop, SoC straps every 92 um | 3% per rail | 1.47% VDD, 1.20% VSS | `make lp-order-ir-wide` | 1.63% VDD, 1.45% VSS | `make grade-lp-order-ir-wide` | 1.76% VDD, 1.76% VSS | `make compact-order-ir-wide` |
| outline, pins, cells | the slot of the layout that the part changes, whose cells stay | base layers, ports, pins, pin order, outline and clock tree frozen against release 3.0's DEF; no cell added, removed, moved or resized; 6 nets routed again, every other net's wires unchanged | sign-off `frozen`, `goals`, `check-wires` | the same against release 3.1's DEF | sign-off `frozen`, `goals`, `check-wires` | the same against release 4.0's DEF; die 63,930 um2 against the goal of 64,561 um2 | sign-off `frozen`, `goals`, `check-wires` |
| update, latency, sweep, MBIST | 260, 340, 35,700, 10,000 cycles | 248, 296, 22,602, 5,132; each macro's clock edges equal its enabled cycles in every run | bench | the same | bench | the same | bench |
| a clear right behind reads, then a malformed packet | the packet counts in `BAD_PACKETS` (interface specification, section Registers) | 4 of 4 steps of the `registers` run read 1, with the output free and held; all 4 read 0 on release 3.0's RTL | bench, `make order-bench-frozen` | the same at 909 ps | bench | the same | bench |
| scan chains | at most 500 flops | 32 chains of 385 or 386 flops, flushed | `check-scan` | the same | `check-scan` | the same | `check-scan` |
| spare cells | about 1% of the cells | 504 in 56 groups, 2 used by the fix, in the hand-off | `check-spares` | the same | `check-spares` | the same | `check-spares` |
| SLVT share | at most 25% | 9.38% | `check-vt` | 18.84% | `check-vt` | 10.21% | `check-vt` |
| M7 reservation | 32 of 96 tracks free | no shape on the reserved tracks, no signal above M7 | `check-m7` | the same | `check-m7` | the same | `check-m7` |
| DRC, LVS | no error beyond a stock block's | none | sign-off | none | sign-off | none | sign-off |
| RTL to netlist | proved equal | all proved against the fixed RTL's synthesis, two registers by the project's own proof | sign-off `equiv`, `rtl`, `equivalence-points` | the same, at 909 ps | sign-off `equiv`, `rtl`, `equivalence-points` | the same | sign-off `equiv`, `rtl`, `equivalence-points` |
| hand-off views | agree with the layout | port arcs within 2.9 ps at SS, 3.1 ps at FF | `lp-order-check-views` | port arcs within 2.6 ps at SS, 2.8 ps at FF | `grade-lp-order-check-views` | port arcs within 2.4 ps at SS, 2.6 ps at FF | `compact-order-check-views` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 99.8% branches; 29 of 30, 20 of 20 | sign-off | the same | sign-off | the same | sign-off |

The runs of the first column are `ctu_lp_order`, `ctu_1g1_lp_order` and
`ctu_compact_order` on the flow of `aca5410`, recorded at `11c5ad0`.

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

Each part of release 4.1 keeps the global route of the layout that it changes, with that layout's row above; the ECO's own incremental route of six nets ends with no edge over capacity.

These limits of what was checked apply to release 4.1 or to the layouts of 3.0, 3.1 and 4.0 that it changes, or the grade:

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
- Release 4.1's spare mapping compares 182 of the 237 next states behind the response flag on 65,536 random vectors, not on every combination of their leaves; sign-off's equivalence check proves each layout equal to the fixed RTL's synthesis.
- Release 4.1's bench steps hold the output for 40 cycles from before the reads; other hold lengths and read counts were tried only in a debug build on release 3.0's RTL.
- In release 4.1's 1.1 GHz part the flow's own timing, on which the hand-off views are made, gives the clear path through the new NAND2 33.4 ps of setup slack at SS, so the slow view's minimum period is 875.6 ps against 871.9 ps for release 3.1; sign-off's extraction gives every path at least 46.0 ps (run `ctu_1g1_lp_order`).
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
| `make signoff` | release 1.0's flow to GDS with its sign-off and own checks, then the ECO of 1.1, the 1.1 GHz grade of 2.0, release 2.1's two ECOs, releases 3.0, 3.1 and 4.0, and release 4.1's frozen bench and three ECOs, each with its sign-off and own checks |
| `make lp-gds`, `make grade-lp-gds`, `make compact-gds` | the layouts of releases 3.0, 3.1 and 4.0, which release 4.1's ECOs read |
| `make lp-order-signoff`, `make grade-lp-order-signoff`, `make compact-order-signoff` | release 4.1's ECO of one part on the layout of 3.0, 3.1 or 4.0, its final database, GDS, picture, sign-off and own checks, with hand-off, view check and the drop at 92 um |
| `make lp-order-handoff`, `make grade-lp-order-handoff`, `make compact-order-handoff` | a part's hand-off folder, with `spare_cells.tsv` marking the two spares in use |
| `make order-bench-frozen` | release 4.1's bench on release 3.0's RTL, which must fail the four new steps |
| `make lp-place`, `make grade-lp-place`, `make grade-lp-cts`, `make compact-place` | synthesis to a placed, scan-stitched layout of release 3.0 under `build/ctu_lp/`, of 3.1 under `build/ctu_1g1_lp/` or of 4.0 under `build/ctu_compact/`, and 3.1's clock tree |
| `make compact-crossings`, `make compact-trial-candidates` | release 4.0's crossing counts of every candidate arrangement, and their trial placements and global routes with the congestion maps |
| `make lp-signoff`, `make grade-lp-signoff`, `make compact-signoff` | the layout of 3.0, 3.1 or 4.0 to GDS, its sign-off and own checks, with hand-off and view check |
| `make lp-order-paths`, `make grade-lp-order-paths`, `make compact-order-paths` | the worst paths of a signed-off part of release 4.1 |
| `make compact-port-reach` | release 4.0's output ports: where each output register stands and what holds it there, the port nets before and after the port buffer ECO, and the views' clock-to-output |
| `make lp-order-ir-wide`, `make grade-lp-order-ir-wide`, `make compact-order-ir-wide` | a part's IR drop with the SoC's straps every 92 um, which fails over 3% |
| `make grade-lp-ce-duty` | each macro's enable cycles at 909 ps and the power left with gated macro clocks |

`.ci/run` installs `make`, `python3` and `git` if they are missing, will not
start without `signoff`, `verilator`, `openroad` and `yosys`, and calls
`make -s ci`. The landing checks run sign-off's function checks of releases
1.0, 3.0, 3.1 and 4.1 and of the grade's 2.0 and 2.1 (coverage and mutants
for 1.0, 4.1 and the grade's two), whose benches hold those of 1.1 and of the
1.0 GHz 2.1, the 1.1, 2.1, 3.0 and 4.1 benches on the older RTL, where they
must fail, the
grade's reset steps on release 1.1's RTL, and the errata steps with their
mutant. They then place release 1.0 with its stage checks, equivalence
check, register proof and sign-off's early checks, place release 4.0 with
its crossing counts, trial route and floorplan check, and release 3.1 with
its early and spare checks and release 4.1's spare mapping on it, and run
the floorplan check,
each own check on its bad input and the formal proofs. A partial run of `signoff` passes there if nothing fails.

Documents
---------

- `doc/plan.rst`: the specification, from the number formats to the RTL freeze, and the changes of later releases.
- `doc/interface.rst`, `doc/units.rst`, `doc/pins.rst`: ports, packets, registers and ordering rules, the signals between units, and the pin table.
- `doc/integration.rst`, `doc/design_review.rst`: views, outline, power, boundary timing and errata for the SoC, which part suits which slot, and the review findings.
- `doc/pins_compact.rst`, `doc/ctu_compact_final.png`, `doc/ctu_compact_congestion.png`: release 4.0's pin table, routed layout and map of its global route's congested edges.
- `doc/ctu_lp_order_final.png`, `doc/ctu_1g1_lp_order_final.png`, `doc/ctu_compact_order_final.png`: the routed layouts of release 4.1's parts.
- `doc/release_notes.rst`: each release's change, figures and release run, and the commands of earlier releases.
- `runs/index.rst`, `tools/README.rst`: the table of runs and their records, and the team tools with their versions and steps.
- `flow/`, `tb/`, `formal/`: the layout flow, the testbench and the formal check, each with a `README.rst`.
- `eco/`, `grade/`, `status/`, `lp/`, `compact/`, `order/`: the patches, design descriptions, arrangements and make files of releases 1.1, 2.0, 2.1, 3.0, 3.1, 4.0 and 4.1, each with a `README.rst`.
