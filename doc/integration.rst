Coastline-CTU integration notes
===============================

Coastline-CTU is delivered as one hard block, ``ctu``, for the baseband SoC,
which carries four of them, one per carrier. This note tells you what the
block expects of the SoC around it. The ports, packets and registers are in
the interface specification (Coastline-CTU interface specification).

Views
-----

``make handoff`` writes every view under ``build/ctu/handoff/``.

==================== ===================================================================
view                 file
==================== ===================================================================
layout               ``ctu.gds``, merged with the kit's cells; the 20 fakeram macros stay
                     as instances of their own views
abstract             ``ctu.lef``
timing               ``ctu_slow.lib`` (SS, 0.63 V, 100 C) and ``ctu_fast.lib`` (FF), each
                     written with one corner loaded, from constraints without a driving cell
netlist              ``ctu.v``, with scan chains stitched
parasitics           ``ctu_slow.spef``, ``ctu_fast.spef``; the kit has one set of extraction
                     rules, so both are the same
constraints          ``ctu_func.sdc``, ``ctu_scan_shift.sdc``, ``ctu_mbist.sdc``
scan chains          ``build/ctu/stitch/chains.tsv``, the order of the flops in each chain
MBIST groups         the specification, section Memory BIST
==================== ===================================================================

Outline and pins
----------------

The die is 308.934 x 232.200 um and the core 306.774 x 230.040 um. The input
link's pins are on the west edge, the output link's on the east edge, and
``clk``, ``rst_n``, ``sym_strobe``, ``test_mode``, ``scan_en``, ``scan_in``
and ``scan_out`` on the south edge, near its middle. Signals of the block use
M1 to M7 only. On M7 the block leaves 32 of every 96 tracks free over the
whole die, 2.048 um of every 6.144 um counted from the die's west edge, for
the SoC's antenna-stream buses. The block's routing blockages cover them,
and no wire or via of the block lies on them.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its pins are M9 straps.
The static IR drop was computed with each M9 pin fed at five points 46 um
apart, which stands for the SoC's straps above the block: 1.87% on VDD and
1.28% on VSS against 3%, at 177.2 mW from the workload's busy window. With one
feed point a pin the drop was 7.1% and 9.0%, so the SoC must connect every M9
pin along its length, at least as densely as this. The drop inside the SoC's
grid adds to the block's, and the 3% of the specification is the block's
share.

Timing at the boundary
----------------------

Every port is registered, except ``out_ready``, which selects the hold or
advance of the output register through a buffer tree. Port budgets count
from the mean clock arrival at the block's registers: 400 ps on the input
link, 500 ps on the output link, 40% of the period on south inputs and 50% on
``scan_out``. The ports expect a driver no weaker than ``BUFx2_ASAP7_75t_R``
and loads of 5 fF (10 fF on ``out_``). ``rst_n`` is asynchronous; both of its
edges pass a synchronizer, and it must stay low for at least 4 clock cycles.

Test
----

Scan uses ``test_mode`` = 1 with ``scan_en`` toggling, at 100 MHz. The 32
chains hold 385 or 386 flops each, and may invert between flops, because the
kit's scan flop has only an inverted output. MBIST starts by a configuration
write and needs no test pins.
