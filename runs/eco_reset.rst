Reset ECO of release 1.1
========================

Release 1.0 reset the port flops of ``in_ready`` and ``out_valid`` from
``sync_port``, the second synchronizer flop, and the rest of the logic from
``sync_core`` one cycle later. A pulse on ``rst_n`` that only one rising edge
of ``clk`` samples cleared the ports at one edge and released them at the
next, the edge at which the core was reset, so the output port could offer a
word that had waited before the reset. The specification requires a reset to
clear every packet in progress, and no port to accept or offer a transfer
while the logic behind it is in reset. Release 1.0 met this only because its
integration notes ask for 4 cycles of reset.

Release 1.1 fixes it at its cause, as a functional ECO on the routed layout
of release 1.0 (final DEF ``ff4ce5b4...``). The frozen ``rtl/`` and ``tb/``
stay as released; the change is ``eco/rtl.patch`` and the new bench steps
``eco/tb.patch``, which ``make eco-sources`` applies to a copy in
``build/ctu_eco/src/``. The sign-off figures below come from commit
``61fb459`` and the timing through the new gate from commit ``48c00d2``;
the release run of release 1.1 (commit ``f3a7473``, run ``release_1_1``)
built the same ECO'd DEF from a fresh clone and gave the same figures.

The failing run
---------------

The patched bench adds 18 short resets to the ``reset`` run, 1, 2 and 3 cycles
long, before an edge, mid-cycle and after an edge. In half of them two read
responses wait at the output with ``out_ready`` low. In the other half half
an anchor or half a delta has been taken at the input and an update waits at
the output. The bench requires the ports low from the third edge that samples
``rst_n`` low through three edges after the last, no word of before the reset
to leave, the half packet to have no effect, and the first transfer after the
reset to be taken and answered correctly.

On the 1.0 RTL (``make eco-bench-frozen``, which runs sign-off's bench with
``-D rtl=frozen``) the ``reset`` run fails at each one-edge pulse that it
reaches and at no longer one. These lines of that run, 8 of its 13 errors
with the first of each kind, are the reason for the RTL change:

.. code-block:: text

   ERROR reset cycle 6423: out_valid=1 at edge 4 of a 1-edge reset, where the ports must be low at edges 3 to 4, offering 00000000000000000000002030020084
   ERROR reset cycle 6443: word from before the reset moved at the output: first=1 last=1 00000000000000000000002030020084
   ERROR reset cycle 7441: out_valid=1 at edge 4 of a 1-edge reset, where the ports must be low at edges 3 to 4, offering 0000305901600520fea00520000031ba
   ERROR reset cycle 7478: word from before the reset moved at the output: first=0 last=0 0000305901600520fea00520000031ba
   ERROR reset cycle 27489: input word 00003740ff5d026500a3026500002fd0 not taken
   ERROR reset cycle 91709: watchdog: no end after 91708 cycles; next update 22, next response 83, 0 words of a packet
   reset: 13 errors
   BENCH FAIL reset: cycle 6423: out_valid=1 at edge 4 of a 1-edge reset, where the ports must be low at edges 3 to 4, offering 00000000000000000000002030020084

The fault is worse than one stray word. In the second step the stray word is
a word from the middle of an update packet, so the output stream takes a
packet as open, never offers a read response again, and the input link stalls
until the bench's watchdog ends the run: on 1.0, a one-edge pulse can wedge
the block until the next full reset. Pulses of 2 and 3 edges pass on 1.0,
since the core is then reset before the ports are released.

``make eco-bench-frozen`` fails itself when the bench passes; given the
patched RTL it printed ``FAIL eco-bench-frozen: the 1.1 bench did not fail
on the 1.0 RTL``.

The RTL change
--------------

.. code-block:: text

   -  assign port_rst_n = test_mode ? rst_n : sync_port;
   +  assign port_rst_n = test_mode ? rst_n : (sync_port & sync_core);

The ports are held in reset while either copy is low, that is from the edge
that first clears them until the edge on which the core leaves reset. Of the
two ways open, holding the ports was chosen over stretching the sampled
reset to a fixed length. It needs no flop, where a stretch needs a counter
whose flops would join the scan chains and change the chain tables of the
hand-off, and the specification states it in one sentence: the ports stay in
reset as long as the logic behind them. The minimum pulse falls from 4 cycles
to 2, since any pulse that one edge samples cleanly is now a whole reset, and
a shorter one is missed or taken whole, never in part (Coastline-CTU
specification, section Reset). ``test_mode`` still hands ``rst_n`` to both
resets directly.

With the patch, all 12 runs of the bench pass, with the bench figures of
1.0 (248 / 296 / 22,602 / 5,132 cycles). Coverage is 100% of lines and 99.8%
of branches, and 29 of 30 and 20 of 20 mutants are caught, as in 1.0.

Finding the change
------------------

Synthesis of the patched RTL (``make eco-synth``) gives 54,688 cells against
54,783 for release 1.0, with new names and a different structure throughout,
since the mapper takes its choices afresh. A comparison by names or structure
would have replaced most of the block. The router's netlist update compares
by function instead: it pairs registers, macros and ports by name, proves
equal nets by SAT, and keeps every cell whose function still serves. Given
the synthesized netlist as it is, it also took the 12,327 scan flops back to
plain flops and removed 3,790 buffers of the scan and hold paths, since that
netlist has no chains. ``scripts/eco_scan_view.py`` therefore first gives
the new netlist the layout's scan flop of each register, its scan enable and
its scan input, traced through the layout's buffers and inverters, and the
``scan_out`` drivers. Against that view the update found one new gate and
one pin to move. Of the 52,436 inputs of registers, macros and output ports,
none gets another signal; 4,244 nets were proved equal and none was left
undecided; no register, macro or port comes, goes or changes its kind; of
229,332 cells none goes and one comes, and three nets change. The router's
own log lines stand in the tools notes (section Hooks).

The port reset comes from ``_7220_``, an OA21 gate whose first input is
``sync_port``'s inverted output and whose second input was ``test_mode``. The
new OR gate takes ``sync_core``'s inverted output and ``test_mode`` and
drives that second input, so outside ``test_mode`` the port reset is
asserted while either copy is low. Sign-off's ``equiv`` check proves the
ECO'd netlist equal to the resynthesized one, and its ``rtl`` check equal to
the patched RTL.

Cells and nets
--------------

=================  =========================  ==================================  ==============================
change             name                       master or pins                      place (um)
=================  =========================  ==================================  ==============================
cell added         ``_7124__eco35756``        ``OR2x2_ASAP7_75t_SL``              (119.988, 93.420), row 342
net added          ``eco_net31001``           OR gate ``Y`` to ``_7220_/A2``      --
net changed        ``_3324_``                 ``sync_core`` QN, gains OR ``A``    --
net changed        ``net18723``               ``test_mode`` branch, gains OR ``B``,  --
                                              loses ``_7220_/A2``
=================  =========================  ==================================  ==============================

The gate stands beside the reset synchronizer (``sync_meta``, ``sync_port``
and ``sync_core`` between x = 118.6 and 119.7 um, y = 92.3 to 94.0 um) and
next to ``_7220_``, the OA21 gate that it drives at (120.042, 93.150). The
port flops themselves are at the west and east edges and keep their nets.
Every existing cell was held in place (status FIRM) while the router placed
the gate. It took the fill and decap cells of row 342 between x = 119.5 and
123.1 um out and filled the gap again: ``FILLER_342_2216`` and
``FILLER_342_2238`` are gone, ``FILLER_342_2194``, ``2252`` and ``2258`` have
other masters or places, and ``FILLER_342_2200``, ``2208`` and ``2230`` are
new. Sign-off's frozen check leaves fill cells out, so none of them needs an
exception.

No existing cell could have served instead: release 1.0 has no spare cells.
A metal-only version of this ECO would have needed spare gates placed and
tied in the 1.0 layout.

The three nets were routed by the detailed router in one second with no
violation, and the router's rule check of the filled layout found none. The
stage repairs only when the edit breaks a setup, hold, slew, capacitance or
fanout limit, with every existing cell still held; here none was broken
(``no limit broken by the ECO: nothing to repair``), so no repair ran.

Timing
------

Sign-off's worst slack in each mode, at SS for setup and FF for hold, on
release 1.0's layout (final DEF ``ff4ce5b4...``, whose sign-off was run
again in this session and gave SIGNOFF PASS) and on the ECO'd layout
(sign-off of ``signoff/ctu_eco.toml`` at commit ``61fb459``):

===========  ============  ============  ============  ======================================
mode         check         release 1.0   release 1.1   worst path of release 1.1
===========  ============  ============  ============  ======================================
func         setup, SS     36.1 ps       36.1 ps       ``out_ready`` to ``u_out_stream.out_word[7]``
func         hold, FF      14.9 ps       14.9 ps       ``sum2[0][6]`` to ``acc_re[10]`` (lane 3, SI)
scan_shift   setup, SS     4,965.9 ps    4,965.9 ps    ``scan_en`` to a lane register's SE
scan_shift   hold, FF      14.9 ps       14.9 ps       as in ``func``
mbist        setup, SS     36.1 ps       36.1 ps       as in ``func``
mbist        hold, FF      14.9 ps       14.9 ps       as in ``func``
===========  ============  ============  ============  ======================================

The ECO stage times the paths through the new gate in every mode at both
corners. In ``func`` and ``mbist`` the worst setup path through it ends at
``out_valid`` with 493.5 ps of slack at SS, and the worst hold path at
``in_ready`` with 118.5 ps at FF. In ``scan_shift`` no path passes it, since
``test_mode`` holds its output high. The ECO'd layout's sign-off gives
SIGNOFF PASS with 29 checks passed, and its figures equal those of release
1.0 (``runs/signoff.csv``, rows ``ctu_eco``): power 178.2 mW, wire 1.0787 m,
cell area 10,634 um2, IR drop 2.53% on VDD and 1.88% on VSS.

Frozen check
------------

Sign-off's ``frozen`` check compares the ECO'd layout with the final DEF of
release 1.0 and keeps ports, pins, pin order, outline, placement and clock
tree, with no exception:

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The ECO's goals bound ``cells_added`` to 1, ``nets_rerouted`` to 3 and the
removed, moved and resized cells to 0.

Not checked
-----------

- The 1.1 bench generates no pulse shorter than one period, and none of its
  new pulses falls while the engine is in an update or MBIST runs. The 1.1
  GHz grade's reset steps add both, and ``make eco-bench-pulses`` runs them
  on release 1.1's RTL, where they pass (run ``ctu_1g1``). An earlier
  version of this record said that such pulses had been tried outside the
  committed bench; no committed run supported that.
- The bench does not bound the time for ``in_ready`` to rise after a reset,
  since the specification gives no upper bound; it was seen at edge L+4.
- Fill cells are outside sign-off's frozen comparison; the fill changes are
  listed above from the ECO stage's own ``changes.tsv``.
- The scan chains are those of release 1.0. The OR gate is combinational,
  so no chain changed, and ``check-scan`` flushed all 32 chains of the
  ECO'd netlist.
