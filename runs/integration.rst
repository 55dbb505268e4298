Clock latency and IR drop for the integration notes
===================================================

The integration notes give the SoC the block's clock insertion delay and the
IR drop for a given feed of its M9 pins. Both were first measured on the
layout of run ``ctu_signoff`` (final DEF with SHA-256 ``db99a835...``). The
layout was rebuilt during the work at commit ``3f6ec5e``, with the M6 straps
cut back to the rows and the collars held in their channels, and signed off
again (``ff4ce5b4...``), so both figures were measured again on it. The notes
give the second layout's figures. The scripts are those of commits
``20f4788``, ``210d4ae`` and ``41790b9``.

Clock insertion delay
---------------------

``make clock-latency THREADS=2`` times the final database in ``func``, one
corner a session, with sign-off's SPEF of that corner. Each sink's arrival is
taken midway between early and late, as the port budgets take it. On the
second layout:

.. code-block:: text

   clock latency: slow, 9865 registers, 20 macros, 2464 not clocked in func, 0 on the falling edge
   corner  sinks      count  min_ps  mean_ps  max_ps
   slow    registers  9865   338.1   349.6    367.2
   slow    macros     20     233.3   237.7    241.8
   fast    registers  9865   205.7   216.3    231.7
   fast    macros     20     148.4   152.3    156.1

The register means agree with sign-off's ``clock_arrival_clk_func`` figures
on both layouts (365.2 and 349.6 ps at SS, 229.1 and 216.3 ps at FF). The
first runs read a mean of ``-inf``, because the 2,464 bypass registers of the
collars sit behind a clock gate that ``func`` holds shut and get no arrival.
They are now counted apart. The timer's ``is_macro`` property read 0 for the
fakeram instances, so the script takes a macro from its master's block class
in the database.

The target now refuses to run unless sign-off's report names the current
final DEF, since sign-off's SPEF fits no other layout. It stopped as it
should while sign-off was running again on the rebuilt layout.

The Liberty views' ``max_clock_tree_path`` arc at SS lies between 337.3 and
358.3 ps over its input slews, 9 to 30 ps below the largest arrival of the
table (343.7 to 364.7 ps against 376.4 ps on the first layout). The cause was
not looked into. The notes tell the SoC to balance to the table.

IR drop at twice the pitch
--------------------------

``scripts/feed_config.py`` writes a copy of ``signoff/ctu.toml`` under
``build/integration`` in which the feed points of each M9 pin are spread
about the pin's middle by a factor. ``make ir-wide`` runs the sign-off
command's ``power`` and ``ir`` checks on it. With the factor 2, each pin is
fed at y = 24.1, 116.1 and 208.1 um, 92 um apart, instead of five points
46 um apart. The factor 5 leaves one point in the middle of each pin, as in
the first sign-off run of ``ctu_signoff``. Each run took 11 to 12 minutes, 6
to 7 of them for the power check. On the second layout:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 589 s
   drop/VDD: 2.8356 % (at most 3), 19.8 mV at u_delta_store.u_weight_collar.g_narrow.u_sram.u_macro (100.408, 21.912)
   drop/VSS: 2.03 % (at most 3), 14.2 mV at u_delta_store.u_weight_collar.g_narrow.u_sram.u_macro (100.408, 22.296)

==========================  ===================  ===================
feed of each M9 pin         first layout         second layout
                            (VDD, VSS)           (VDD, VSS)
==========================  ===================  ===================
five points, 46 um apart    1.87%, 1.28%         2.53%, 1.88%
three points, 92 um apart   2.33%, 1.70%         2.84%, 2.03%
one point in the middle     7.47%, 9.46%         8.59%, 10.61%
==========================  ===================  ===================

The five-point figures are sign-off's own. The others come from ``make
ir-wide`` and ``make ir-wide FEED_SPACING=5 FEED_RUN=single``. Power was
177.2 mW on the first layout and 178.2 mW on the second.

Doubling the pitch raised the drop by 8% to 33% of its value, far less than
the fourfold rise that the drop along M9 alone would give, most likely because
the M8 straps, which cross every M9 pin of their net, share the current
between the pins and the feed points. The second layout's grid has no M6
straps over the macros, and its drop is higher at every pitch, worst at the
weights macro. At 92 um it leaves 0.16% of the 3% on VDD.

Short reset pulses
------------------

The notes' account of a reset shorter than 4 cycles was checked in the
simulator on the RTL, with a testbench kept under
``build/integration/reset_pulse`` and not committed. It sends two
configuration reads with ``out_ready`` low, so one response waits behind the
one on the port, and then pulls ``rst_n`` low for 1, 2 or 4 cycles. After a
pulse of one cycle the waiting response came out, from the third edge after
``rst_n`` rose, while 2 and 4 cycles left ``out_valid`` low:

.. code-block:: text

   1 cycle   edge 3 after release: out_valid 1 first 1 last 1 type 84 tag 5b in_ready 0
   2 cycles  edge 3 after release: out_valid 0 first 0 last 0 type xx tag xx in_ready 0
   4 cycles  edge 3 after release: out_valid 0 first 0 last 0 type xx tag xx in_ready 0

With one sample the port flops leave reset at the edge where the rest of the
logic is reset, so ``out_valid`` loads from the response queue as it was.
The testbench is not part of the project's checks.

Not checked
-----------

The feed points are ideal sources on M9, so the drop in the SoC's straps and
in the V9 cuts at each crossing is not counted. Current density was not
judged. The macros' power comes from their typical Liberty, so every drop
above is an estimate.
