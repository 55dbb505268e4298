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
in reset through the core's reset.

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
[doc/ctu_final.png](doc/ctu_final.png), drawn by `make eco-picture`.

Targets and results
-------------------

The sign-off figures are those of release 1.1, the ECO'd layout: its
sign-off was recorded in `runs/signoff.csv` (rows `ctu_eco`) at commit
`1aa680f` and repeated by the release run `release_1_1`. They equal those of
release 1.0 (run `ctu_signoff`, closure layout, RTL of commit `15833d1`, flow
of commit `c540259`) in every row but the reset's. The bench figures come
from the 1.1 bench on the patched RTL, and equal those of 1.0.

| target | limit | measured | run |
|---|---|---|---|
| clock, every mode, SS to FF | 1.0 GHz, 5% OCV | setup +36.1 ps at SS, hold +14.9 ps at FF | `eco_reset`, `release_1_1` |
| scan shift | 100 MHz | setup +4.60 ns (to `scan_out`), hold +14.9 ps | `eco_reset`, `release_1_1` |
| reset | a reset clears every packet, and no port moves while the logic behind it is in reset | ports held low from the third edge that samples `rst_n` low until the core leaves reset; any pulse that one edge samples is a whole reset; 2 cycles minimum | bench `test=reset` (1.1), `eco_reset` |
| ECO on the 1.0 layout | only what the change needs | 1 cell added, 3 nets rerouted, no cell moved, removed or resized; ports, pins, outline, placement and clock tree unchanged | `eco_reset`, sign-off `frozen` |
| update, four lanes | 260 cycles | 248 | bench `test=workload` |
| latency, last factor word to last output word | 340 cycles | 296 | bench `test=workload` |
| sweep of 91 sub-bands | 35,700 cycles | 22,602 | bench `test=workload` |
| MBIST, March C- on 20 macros, 10 at once | 10,000 cycles | 5,132 | bench `test=mbist` |
| per-macro MBIST pass/fail | one bit per macro | each of the 20 bits tied to its own macro | `mbist_bits` |
| macro path setup slack in `func` at SS | 50 ps | 109.3 ps into, 353.8 ps out of the macros, all 20 timed | `release_1_1`, `check-macro-paths` |
| scan chains | at most 500 flops | 32 chains of 385 or 386, flushed in simulation | `release_1_1`, `check-scan` |
| cells | about 50,000 | 54,763 after synthesis, `LANES` = 4 | `synthesis` |
| outline | die at most 71,735 um2 | 308.934 x 232.200 um, 71,734 um2 | `release_1_1` |
| SLVT share | at most 25% | 13.98% | `release_1_1`, `check-vt` |
| static IR drop | 3% per rail | 2.53% VDD, 1.88% VSS | `eco_reset`, `release_1_1` |
| M7 reservation | 32 of 96 tracks free | no wire on them, no signal above M7 | `release_1_1`, `check-m7` |
| DRC, LVS | no error beyond a stock block's | none | `release_1_1` |
| RTL to netlist | proved equal | all proved, two of them by the project's own proof; the ECO'd netlist against the patched RTL and its resynthesis | `release_1_1`, `equivalence` |
| hand-off views | agree with the layout | pins and size equal; port arcs within 2.9 ps at SS, 3.1 ps at FF of the flat netlist | `handoff_views`, section Release 1.1; `release_1_1` |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | `release_1_1` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `release_1_1` |

Status
------

**Release 1.1** is the ECO'd layout of commit `f3a7473`. From a fresh
clone of that commit, `make signoff` rebuilt release 1.0's layout from the
RTL and gave **SIGNOFF PASS** on it, then applied the ECO and gave **SIGNOFF
PASS** on the ECO'd layout (`signoff/ctu_eco.toml`, the same locked limits
with a frozen comparison against release 1.0), with every own check passing
on both. `make handoff` wrote the hand-off folder from the ECO'd layout and
`make check-views` passed, and `signoff run signoff/ctu_eco.toml --release`
gave SIGNOFF PASS (run `release_1_1`). Later commits change records,
documents and the hand-off manifest, and no stage of either layout.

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

Open, and listed in `signoff/pending`: global routing of release 1.0 ends
with 5 gcell edges one track over the router's adjusted capacity, in the
middle band below the gap between I2 and I3, though none is short of tracks
and detailed routing is clean. Three fixes of its causes moved the last
edges without removing them (run `ctu_route`, closing section). The ECO
routed three nets incrementally and left this global route as it was.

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
- The 1.1 bench's short resets all fall with the output held by `out_ready`;
  none falls while an update is computed or MBIST runs, and none is shorter
  than one clock period. The bench sets no upper bound on the time for
  `in_ready` to rise after a reset, since the specification gives none.
- The ECO's fill and decap changes in row 342 are outside sign-off's frozen
  comparison, which leaves fill cells out; the ECO stage lists them (run
  `eco_reset`).
- The worst setup path starts at `out_ready`, whose budget leaves 36 ps; the
  SoC's own timing of that port sets the real margin.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the landing checks; this is the test command, and `.ci/run` calls it |
| `make place` | synthesis to a placed, scan-stitched layout under `build/ctu/` |
| `make signoff` | release 1.0's flow to GDS, its sign-off and own checks, then the ECO of 1.1, its sign-off and own checks |
| `make eco-sources` | the patched copy of the RTL, bench and generator in `build/ctu_eco/src/` |
| `make eco-gds` | the ECO of 1.1 on the routed layout of 1.0: synthesis of the patched RTL, the scan view, the ECO stage, final database and GDS under `build/ctu_eco/` |
| `make eco-bench-frozen` | the 1.1 bench on the 1.0 RTL, which must fail |
| `make eco-signoff` | the sign-off of the ECO'd layout and the own checks on it |
| `make handoff` | the hand-off folder `build/ctu_eco/handoff` from the ECO'd layout: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode, the scan chain and macro test tables and a manifest |
| `make check-views` | the hand-off views against each other and the port arcs of the Liberty views against the flat netlist |
| `make paths` | the worst paths of the signed-off layout by unit, after `make signoff` |
| `make floorplan_picture`, `make eco-picture` | `doc/ctu_floorplan.png` from release 1.0's final DEF; the routed picture of 1.1 |
| `make pins`, `make clock-latency`, `make ir-wide` | the pin table, clock insertion delay and IR drop at a wider feed of the integration notes |
| `make formal` | the formal check of the inverse store path |
| `make equivalence-points` | the proof of the two registers that sign-off's RTL check leaves to random cycles |

`make ci` runs the sign-off command's function checks (bench, coverage,
mutants), the lock, design and bench checks of the 1.1 configuration and the
1.1 bench on the 1.0 RTL, the flow through detailed placement with its stage checks, the
equivalence check of the placed netlist against the RTL, sign-off's early
checks on the placed layout, the register proof on the placed netlist, the
floorplan check, each own check on its bad input, and the formal proofs.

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
  descriptions of the patched and the frozen RTL under the 1.1 bench.
- `tb/README.rst`, `formal/README.rst`: the testbench and the formal check.
- `runs/index.rst`: the table of runs and their records, among them
  `ctu_signoff` (sign-off), `ctu_paths` (worst paths), `mbist_bits`
  (per-macro MBIST pass/fail), `equivalence` (the register proof),
  `handoff_views` (the view check), `integration` (clock latency and IR
  drop for the SoC), `eco_reset` (the ECO of 1.1) and `release_1_0`,
  `release_1_1`.
