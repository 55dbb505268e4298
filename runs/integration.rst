Clock latency and IR drop for the integration notes
===================================================

The integration notes give the SoC the block's clock insertion delay and the
IR drop for a given feed of its M9 pins. Both were measured on the layout of
run ``ctu_signoff`` (final DEF with SHA-256 ``db99a835...``, the same as the
sign-off report's input), with the scripts of commits ``20f4788`` and
``210d4ae``.

Clock insertion delay
---------------------

``make clock-latency THREADS=2`` times the final database in ``func``, one
corner a session, with sign-off's SPEF of that corner. Each sink's arrival is
taken midway between early and late, as the port budgets take it.

.. code-block:: text

   clock latency: slow, 9865 registers, 20 macros, 2464 not clocked in func, 0 on the falling edge
   corner  sinks      count  min_ps  mean_ps  max_ps
   slow    registers  9865   356.0   365.3    376.4
   slow    macros     20     239.5   244.2    249.8
   fast    registers  9865   220.9   229.1    240.7
   fast    macros     20     148.4   154.1    159.8

The register means agree with sign-off's ``clock_arrival_clk_func`` figures
(365.2 ps at SS and 229.1 ps at FF). The first runs read a mean of ``-inf``,
because the 2,464 bypass registers of the collars sit behind a clock gate
that ``func`` holds shut and get no arrival. They are now counted apart. The
timer's ``is_macro`` property read 0 for the fakeram instances, so the script
takes a macro from its master's block class in the database.

The Liberty views' ``max_clock_tree_path`` arc at SS lies between 343.7 and
364.7 ps over its input slews, below the 376.4 ps measured here, and the
latest derated arrival in this session is 401.3 ps. The cause was not looked
into. The notes tell the SoC to balance to the table.

IR drop at twice the pitch
--------------------------

``scripts/feed_config.py`` writes a copy of ``signoff/ctu.toml`` under
``build/integration`` in which the feed points of each M9 pin are spread
about the pin's middle by a factor. ``make ir-wide`` runs the sign-off
command's ``power`` and ``ir`` checks on it. With the factor 2, each pin is
fed at y = 24.1, 116.1 and 208.1 um, 92 um apart, instead of five points
46 um apart. The factor 5 leaves one point in the middle of each pin, as in
the first sign-off run of ``ctu_signoff``. Each run took 12 minutes, 430 s of
it for the power check.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 701 s
   drop/VDD: 2.33 % (at most 3), 16.3 mV at clkbuf_leaf_3_clk_macro (93.366, 1.89)
   drop/VSS: 1.7001 % (at most 3), 11.9 mV at rebuffer8079 (128.466, 74.52)

==========================  ==========  ==========  ====================================
feed of each M9 pin         VDD drop    VSS drop    source
==========================  ==========  ==========  ====================================
five points, 46 um apart    1.87%       1.28%       ``ctu_signoff``
three points, 92 um apart   2.33%       1.70%       ``make ir-wide``
one point in the middle     7.47%       9.46%       ``make ir-wide FEED_SPACING=5
                                                    FEED_RUN=single``
==========================  ==========  ==========  ====================================

The single point gives a little more than on the earlier layout of that
first run (7.07% and 8.95%), with the worst points at the same places:

.. code-block:: text

   fail drop/VDD: 7.4677 % (at most 3), 52.3 mV at clkbuf_leaf_3_clk_macro (93.366, 1.89)
   fail drop/VSS: 9.458 % (at most 3), 66.2 mV at u_delta_store.u_weight_collar.g_narrow.u_sram.u_macro (100.408, 22.296)

Doubling the pitch raised the drop by a quarter on VDD and a third on VSS,
far less than the fourfold rise that the drop along M9 alone would give,
most likely because the M8 straps, which cross every M9 pin of their net,
share the current between the pins and the feed points. Power was
177.2 mW, as in sign-off.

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
