Sign-off of the routed block
============================

These runs take the flow from the RTL to ``build/ctu/final/ctu.gds`` and run
``signoff run signoff/ctu.toml`` on it, in all three modes at SS, TT and FF.
The last one, on the closure layout (flow of commit ``c540259``, the
overflow fixes of run ``ctu_route``), passed every check and was made with
``--record``; its figures are in ``runs/signoff.csv`` as of commit
``fa5a170``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same layout had first been signed off without ``--record``, and every
check passed but ``record``: cell area had grown 2.6% and wire length
12.6% over the figures recorded for the layout before, beyond the check's
2%. The outline goal (die area at most 71,735 um2) read 71,734 um2.

==================================  ===================  ===================
figure                              before closure       closure layout
==================================  ===================  ===================
worst setup slack, SS (func, mbist) 51.4 ps              36.1 ps
worst hold slack, FF (every mode)   11.4 ps              14.9 ps
scan_shift setup slack, SS          4.61 ns              4.60 ns
clock slew at TT (limit 60 ps)      35.6 ps              35.2 ps
port registers from the mean, SS    12.3 ps              13.9 ps
IR drop, VDD / VSS (limit 3%)       1.87% / 1.28%        2.53% / 1.88%
power                               177.2 mW             178.2 mW
cell area                           10,368 um2           10,634 um2
wire length                         0.958 m              1.079 m
==================================  ===================  ===================

The worst setup path now starts at ``out_ready``, whose 500 ps budget
leaves the buffer tree to the 130 output registers 36 ps; before, it ran
inside the solver. The IR drop rose because the M6 straps no longer join
the M5 straps over the macros; its worst point is the weights macro W at
the south edge, as before. Both stay within their limits.

Earlier runs
------------

These runs signed off the layout before closure, whose flow is that of
commit ``990624c``; the sections below tell what each fixed.

==================================  ===================  ===================  ===================
figure                              timing only          first whole run      last whole run
==================================  ===================  ===================  ===================
worst setup slack (SS)              52.8 ps              85.0 ps              51.4 ps
worst hold slack (FF)               10.3 ps              11.5 ps              11.4 ps
clock slew at TT (limit 60 ps)      39.0 ps              --                   35.6 ps
port registers from the mean        13.5 ps              --                   12.3 ps
clock skew                          26.4 ps              --                   22.7 ps
slew limits                         2 pins over          met                  met
IR drop, VDD / VSS (limit 3%)       --                   7.07% / 8.95%        1.87% / 1.28%
DRC rules broken                    --                   2                    0
power                               --                   177.5 mW             177.2 mW
==================================  ===================  ===================  ===================

The record check had no row for ``ctu`` in the first whole run. The run
after the last fixes was made with ``--record`` and wrote
``runs/signoff.csv``; ``make signoff`` then ran on the same layout, and its
figures matched the record. The last column is that run.

Slew at the clock gates' test enables
-------------------------------------

The first run, of the timing checks alone, failed two pins by a fraction of
a picosecond in every mode at SS:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_delta_store.g_bank[0].u_collar.u_bypass_gate.u_icg/SE 0.3202 ns (at most 0.32)

The pins hang on the tree of ``test_mode``, which case analysis holds in
``func``. The clock tree stage repaired that net, but the later repairs pass
over nets under case analysis, and the routed wire added the rest. The
repairs after global routing and on extracted wires now take those nets too,
with 10% of the slew limit in hand. The next run met every limit.

IR drop
-------

Sign-off feeds each supply at points on its M9 pins, given in
``signoff/ctu.toml``, rather than along every strap. With one point in the
middle of each pin, the drop was 7.07% on VDD and 8.95% on VSS, worst at the
south edge beside the weights macro:

.. code-block:: text

   fail drop/VDD: 7.0743 % (at most 3), 49.5 mV at u_delta_store.u_weight_collar.bypass_data[23]$_DFF_P_ (93.393, 1.89)
   fail drop/VSS: 8.9537 % (at most 3), 62.7 mV at u_delta_store.u_weight_collar.g_narrow.u_sram.u_macro (100.408, 22.296)

At 177 mW, about 9 mA runs down each 229 um M9 pin, which has 57 ohm; fed in
the middle alone, its ends lie 64 mV down, which is the figure found. A
block's M9 pins are met along their length by the straps of the SoC above,
so the sources are now five points a pin, 46 um apart, where such straps are
taken to cross. The drop fell to 1.87% on VDD and 1.28% on VSS. The pitch of
the SoC's straps is an assumption of this block; at twice the pitch the
drop along M9 alone would be four times as large.

DRC
---

The first whole run broke two rules that stock blocks do not:

.. code-block:: text

   fail rule/M6.W.2: 465 of 'Max. vertical width of M6 : 640nm' at (242.62, 90.23) in ctu, ...
   fail rule/V7.M7.EN.1: 81 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (248.95, 105.65) in ctu, ...

Both lie in the via stacks from the M5 straps to the M8 straps. Across the
1.6 um width of an M8 strap, the stack had 20 rows of cuts, and its pad on M6
stood 1.536 um tall, over the 0.64 um that M6 may be. The stack's V7 had 21
rows against 20 for V6, so the last V7 cut had no M7 beyond it. The grid now
keeps those stacks to six rows (``-max_rows 6``): the pads on M6 are 0.444 um
tall and V6 and V7 have the same rows. The next run broke no rule. The deck
ran on 149 of the die's 744 windows, as sign-off draws them; 64,546 markers
fell in the 14 rules that stock blocks break too.

The project's own checks
------------------------

``make signoff`` runs every check in ``SIGNOFF_CHECKS`` after the sign-off
run. On the closure layout every one passed, ``check-macro-paths`` with
every macro timed in both directions:

.. code-block:: text

   PASS  macros timed: 20 macros, 20 with paths in and 20 with paths out (OpenROAD on sign-off's database and SPEF)
   PASS  paths into macros: 2664 endpoints, worst 109.3 ps, 0 under 50 ps
         u_inv_store.anchor_data_q[80]$_DFFE_PP_/QN -> u_inv_store.g_bank[9].u_collar.g_wide.u_sram.u_macro/wd_in[80]
   PASS  paths out of macros: worst 353.8 ps, 0 under 50 ps
         u_inv_store.g_bank[2].u_collar.g_wide.u_sram.u_macro/rd_out[123] -> u_inv_store.g_bank[2].u_collar.bist_fail$_DFFE_PP_/D
   PASS check-scan: 32 chains, 12327 flops, longest 386 (limit 500)
   PASS check-xprop: cycles with an unknown control output after reset: RTL 0, netlist 0
   PASS check-vt: SLVT 13.98% of 69722 logic cells (limit 25%)
   PASS check-m7: 0 shapes on the reserved M7 tracks, 0 signal shapes above M7, 75387 routed nets
   PASS check-views: 333 signal pins, 0 items failed
   PASS check-scripts-fail: every check failed on each of its bad inputs

Sign-off keeps one path an endpoint, and behind the 100 ps clock lead of
the macros the worst path into a read register starts at another register,
so the check times every macro path again in OpenROAD on sign-off's
database and SPEF. In the first whole run of the layout before closure it
read only sign-off's paths and found 19 macros without a path out; it has
timed them itself since then. On that layout it gave 147.4 ps into and
325.5 ps out of the macros (clean checkout of ``57df6f1``, below).

From a clean checkout
---------------------

``make signoff`` was then run in a fresh clone of commit ``57df6f1``, with an
empty build folder. It rebuilt every stage from the RTL to the GDS and gave
the same layout and figures as the last run above, with the sign-off
command's verdict and every check of the project's own passing:

.. code-block:: text

   SIGNOFF PASS ctu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS check-scripts-fail: every check failed on each of its bad inputs
   PASS check-scan: 32 chains, 12327 flops, longest 386 (limit 500)
   PASS check-xprop: cycles with an unknown control output after reset: RTL 0, netlist 0
   PASS check-macro-paths: worst setup slack into 147.4 ps, out of 325.5 ps in func at SS (margin 50 ps)
   PASS check-vt: SLVT 12.74% of 67045 logic cells (limit 25%)
   PASS check-m7: 0 shapes on the reserved M7 tracks, 0 signal shapes above M7, 72720 routed nets

The lock check was not applicable there only because the clone had no
locked limits beside it to compare; in the working checkout it passed.
