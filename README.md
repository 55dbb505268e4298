Coastline-CTU
=============

Coastline-CTU is the channel-tracking MMSE inverse updater of a massive-MIMO
base-station uplink. It keeps the inverse of the regularized Gram matrix of
each of 91 sub-bands current from one OFDM symbol to the next, by applying a
rank-2 Hermitian Woodbury correction per symbol to the inverse that a full
inverter anchors at DMRS symbols, and streams the updated inverses to the
MU-MIMO detector. It is one flat ASAP7 block at 1.0 GHz: 54,763 cells and 20
SRAM macros, with full scan and memory BIST.

![routed layout](doc/ctu_final.png)

The picture is the routed block (run `ctu_signoff`): 13 inverse banks, 6 delta
banks and the weights macro in two rows, facing each other across the band
that holds the lanes, the solver and the control.

Targets and results
-------------------

The sign-off figures come from the run `ctu_signoff` (last) in `runs/`, made
on the RTL of commit `15833d1` and the flow of commit `990624c`; the bench
figures from the same RTL.

| target | limit | measured | run |
|---|---|---|---|
| clock, every mode, SS to FF | 1.0 GHz, 5% OCV | setup +51.4 ps at SS, hold +11.4 ps at FF | `ctu_signoff` |
| scan shift | 100 MHz | setup +4.61 ns, hold +12.4 ps | `ctu_signoff` |
| update, four lanes | 260 cycles | 248 | bench `test=workload` |
| latency, last factor word to last output word | 340 cycles | 296 | bench `test=workload` |
| sweep of 91 sub-bands | 35,700 cycles | 22,602 | bench `test=workload` |
| MBIST, March C- on 20 macros, 10 at once | 10,000 cycles | 5,132 | bench `test=mbist` |
| macro path setup slack in `func` at SS | 50 ps | 147.4 ps into, 325.5 ps out of the macros | `check-macro-paths` |
| scan chains | at most 500 flops | 32 chains of 385 or 386, flushed in simulation | `check-scan` |
| cells | about 50,000 | 54,763, `LANES` = 4 | `synthesis` |
| starting utilization, 4:3 core | 52% | core 306.8 x 230.0 um; 53.5% after routing | `check-floorplan` |
| SLVT share | at most 25% | 12.7% | `check-vt` |
| static IR drop | 3% per rail | 1.87% VDD, 1.28% VSS | `ctu_signoff` |
| M7 reservation | 32 of 96 tracks free | no wire on them, no signal above M7 | `check-m7` |
| DRC, LVS | no error beyond a stock block's | none | `ctu_signoff` |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off function checks |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off function checks |

Status
------

The whole sign-off run gives **SIGNOFF PASS**, and the project's own checks
pass, in a `make signoff` from a clean checkout of commit `57df6f1`. The RTL is frozen (Coastline-CTU specification, section RTL freeze).
One requirement of the flow is open and stands in `signoff/pending`: global
routing ends with 5 gcell edges one track over the router's adjusted
capacity, though detailed routing is clean.

Known limits of what was checked:

- The IR drop assumes that the SoC feeds every M9 pin along its length (five
  points a pin, 46 um apart); with one point a pin it was 7.1% and 9.0%.
  `doc/integration.rst` says what the SoC must provide.
- The macros' Liberty is typical only, so every macro path figure is an
  estimate, derated by 10%.
- Sign-off's DRC deck ran on 149 of the die's 744 windows, its sampling for a
  die of this size.
- Two of 32,693 compare points of the RTL-to-netlist check rest on 20,000
  random cycles, not a proof.
- The one surviving mutant (a reset value in the sequencer) is shown by the
  project's own proof to change no output.
- The bench checks `MBIST_FAIL` bit by bit for two macros (I7, D2) and as
  groups for the rest; the saturation of the 16-bit counters is not reached.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the landing checks; this is the test command, and `.ci/run` calls it |
| `make place` | synthesis to a placed, scan-stitched layout under `build/ctu/` |
| `make signoff` | the flow to GDS and the whole sign-off run, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode |
| `make formal` | the formal check of the inverse store path |

`make ci` runs the sign-off command's function checks (bench, coverage,
mutants), the flow through detailed placement with its stage checks, the
equivalence check of the placed netlist against the RTL, sign-off's early
checks on the placed layout, the floorplan check, each own check on its bad
input, and the formal proofs.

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
- `tb/README.rst`, `formal/README.rst`: the testbench and the formal check.
- `runs/index.rst`: the table of runs and their records.
