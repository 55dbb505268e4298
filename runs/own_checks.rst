Own checks on the placed design
===============================

The project's own sign-off scripts cover what the sign-off command does not
measure: the scan shift, unknown outputs after reset, the margin of the macro
paths, the share of SLVT cells and the reserved M7 tracks. They were run on
the placed design of the run recorded in Placed design at SS, with
``CHECK_STAGE=place``. Five of the six pass. ``check-xprop`` fails on the RTL
and on the netlist, for the two causes given below.

Running the checks
------------------

Each check is a make target, and ``SIGNOFF_CHECKS`` lists them all with
``check-floorplan``. Each prints its progress, one PASS or FAIL line an item
and a last line with its figure, and exits non-zero on a miss. A missing
input, a crash, a time-out or a line that its reader does not know is a
failure. By default the checks read the final layout and sign-off's own
reports. You choose the inputs with these variables:

=====================  ====================================  ===================================================
variable               default                               used by
=====================  ====================================  ===================================================
``CHECK_STAGE``        ``final``                             all checks, ``place`` reads ``build/ctu/place/``
``CHECK_NETLIST``      ``build/ctu/$(CHECK_STAGE)/ctu.v``    ``check-scan``, ``check-xprop``, ``check-vt``
``CHECK_DEF``          ``build/ctu/$(CHECK_STAGE)/ctu.def``  ``check-m7``, ``check-macro-paths`` when placed
``CHECK_CHAINS``       ``build/ctu/stitch/chains.tsv``       ``check-scan``
``SIGNOFF_OUT``        ``build/signoff/ctu``                 ``check-macro-paths`` on the final layout
``CHECK_DESIGN``       ``design.json``                       ``check-xprop``, for its RTL run
``MACRO_GATES``        empty                                 ``check-macro-paths``, the macros' clock gates
``MACRO_GATE_COUNT``   empty                                 ``check-macro-paths``, how many gates there are
=====================  ====================================  ===================================================

``make eco-signoff`` runs ``check-scan``, ``check-xprop``,
``check-macro-paths``, ``check-vt``, ``check-m7`` and the register proof on
the ECO'd layout of release 1.1 by setting these variables to
``build/ctu_eco/final/``, ``eco/design_patched.json`` and
``build/signoff/ctu_eco``, with the chain list of release 1.0, which the ECO
keeps. It adds ``eco-bench-frozen``, which requires the 1.1 bench to fail on
the 1.0 RTL and was seen to fail itself when given the patched RTL.

.. code-block:: text

   make check-scan check-xprop check-macro-paths check-vt check-m7 CHECK_STAGE=place
   make check-scripts-fail

``check-floorplan`` reads the placed design whatever ``CHECK_STAGE`` says.
The simulator command lies in the tools layer, and the checks write to
``build/checks/``.

Results
-------

======================  ======  ===========================================================================
check                   result  figure
======================  ======  ===========================================================================
``check-scan``          PASS    32 chains of 385 or 386 flops (limit 500), order as in the netlist,
                                12,633 bits flushed with none wrong or unknown
``check-xprop``         FAIL    ``out_first`` and ``out_last`` unknown in 299 of 301 cycles after reset in
                                the RTL and the netlist, and 23 of 32 ``scan_out`` bits in the netlist
``check-macro-paths``   PASS    worst setup slack 109.4 ps into a macro and 187.7 ps out of one, against
                                50 ps (an estimate, see below)
``check-vt``            PASS    3,187 SLVT of 63,384 logic cells, 5.03% against 25%
``check-m7``            PASS    none of 4,332 M7 shapes on the reserved tracks and no signal metal above
                                M7, with no signal net routed yet
``check-floorplan``     PASS    20 of 20 items, and its spoiled copy fails as it should
``check-scripts-fail``  PASS    each of the 11 bad inputs in ``tests/cases/`` failed its check
======================  ======  ===========================================================================

Unknown outputs after reset
---------------------------

The reset and unknown-value testbench holds ``rst_n`` low for 8 cycles at
1 GHz with every input at 0, then reads ``ID`` and ``STATUS`` and pulses
``sym_strobe``. For 300 cycles from the release of ``rst_n`` it counts every
cycle in which ``in_ready``, ``out_valid``, ``out_first``, ``out_last`` or any
bit of ``scan_out`` is unknown. Both reads were answered, the first with
0x43540001, in the RTL and in the netlist, so the design is alive in both.

.. code-block:: text

   output out_first unknown in 299 cycles
   output out_last unknown in 299 cycles
   output scan_out unknown in 301 cycles
   output scan_out has 23 of 32 bits unknown in some cycle
   FAIL  netlist unknowns: 301 of 301 cycles after reset with an unknown in_ready, out_valid, out_first, out_last or scan_out, simulator exit 0

``out_first`` and ``out_last`` come from the output register of
``ctu_out_stream``, which has no reset and loads the FIFO entry at its head
whenever ``out_ready`` is high. Until a word leaves, that entry is unknown,
and it is again after each word, so the flags are known only while a word is
valid. The fix lies in the RTL: reset the two flag bits with ``port_rst_n``,
or load them as 0 when no word is picked.

In the netlist each ``scan_out`` bit is the QN of the last flop of its chain.
23 of the 32 chains end on a flop that neither the reset nor the run's traffic
sets, such as a collar's bypass register or a lane's partial sum, so those
outputs stay unknown in functional mode, while the RTL ties ``scan_out`` low.
The specification does not say what ``scan_out`` shows outside scan. Either
the stitching must end each chain on a flop that the reset clears, or the
specification must exempt ``scan_out`` from this check.

Neither is fixed here, and the check stays a listed miss until they are.

Notes on the other checks
-------------------------

Scan. The chain file gives the order but not the polarity, so the check
traces each link in the netlist from ``SI`` back over buffers and inverters to
the previous flop's ``QN``, and counts the inversions. The chains have no
inverter between flops, so a chain of 385 flops inverts and one of 386 does
not, and the simulation confirmed both. The simulator ran the kit's cell
models without their timing, with the LVT and SLVT cells as their RVT model.
The kit's clock gate model, a latch in a primitive table, gates correctly in
the simulator, so it needed no model of its own. A case whose clock gate has
its test enable tied low shows that the shift catches a gate that stays shut.
Each flop of every chain unloads at least one bit that it was loaded with.

Macro paths. Sign-off times only a routed layout, and on the placed design
it stopped with "extraction found no routed net". On the placed design the
check therefore timed the paths itself in OpenROAD at SS in ``func``, with
wires estimated from placement and ideal clocks. The clock tree and extracted
wires will come out of these slacks, and the macro Liberty is typical only, so
the figures are estimates. The worst read path ends at a collar's
``bist_fail`` flop, and the worst write path runs from
``u_inv_store.anchor_select[5]`` to ``wd_in`` of bank 5.

On the final layout the check reads sign-off's facts of ``func`` at SS.
Sign-off keeps one path for each endpoint, so where an endpoint under 50 ps
has its worst path from somewhere else, a macro path to it could be hidden.
The check then times the macro paths again in OpenROAD on sign-off's own
database and SPEF, with the Liberty files that sign-off read, and says so.
That branch was run once on a stand-in folder (the early sign-off database,
with a SPEF of wires estimated from placement and no clock tree) to see that
it runs. Its slacks mean nothing and are not recorded.

A layout that gates each macro's clock names the gate instances in
``MACRO_GATES`` (for example ``*.u_macro_gate.u_icg``) and their number in
``MACRO_GATE_COUNT``. Every path into a gate's ENA pin is then judged as a
macro input path, with the same margin, because the gate's clock pin sees the
clock before the macro's does and its setup is larger, so its enable is
required earlier than the macro's ``ce_in``. The check fails if the pattern
does not match exactly that many gates, if a gate has no ENA pin or no timed
path into it, or if a path into an enable is under the margin. The enables'
slacks must also agree with sign-off's within 1 ps. Sign-off's worst path to
an ENA pin is the worst path into that gate, so where sign-off's own paths
already hold a short macro or enable path, the gates are judged from them.
Without ``MACRO_GATES`` the check times only the macro pins.

SLVT share. Tap cells and other cells without pins are left out of the count,
which gives the higher share. With the 11,533 taps counted the share is 4.25%.

M7. The reserved stripes are 2.048 um from every multiple of 6.144 um, counted
from the die's west edge, over the whole die, which gives 51 stripes. Every
wire, via, pin and fill shape is checked against them, supply metal too. The
placed DEF holds no routed signal net, so only the grid and the pins were
judged. The same reader took a routed DEF from the OpenROAD flow's own small
example without error.

Not checked
-----------

* The final layout, which does not exist yet. Every script fails on a missing
  input, so running the checks with the default ``CHECK_STAGE`` fails today.
* Sign-off's facts of a routed layout. The reader follows the format of
  sign-off's timing script and was tried only on a small made-up report.
