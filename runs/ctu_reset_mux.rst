Reset mux in synthesis
======================

A trial of sign-off's crossing check on the placed design (a scratch
configuration with ``def`` pointed at ``build/ctu/place/ctu.def`` and run with
``--only crossings``) found the raw reset on 631 registers in ``func`` and
``mbist``:

.. code-block:: text

   fail unlisted/func: 631 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_solver.valid7 (clk)

In test_mode the reset synchronizer hands ``rst_n`` straight to the core reset
through a mux on ``test_mode``. Synthesis took ``rst_n`` as asynchronous, since
the constraints bound it by ``set_max_delay`` and cut its hold check, and built
that mux free of glitches, with a consensus term:

.. code-block:: text

   OA222x2 u_reset_sync._15_ (.A1(!test_mode), .A2(rst_n), .B1(test_mode),
                              .B2(sync_core), .C1(rst_n), .C2(sync_core))

With ``test_mode`` at 0 the term adds nothing to the function, but its
``rst_n`` pin stays live for the timer and for the crossing search, so no case
analysis cuts the raw reset from the core. The synthesis script now lifts the
exceptions on ``rst_n`` after reading the constraints and gives it an input
delay instead. ``test_mode`` is static, so the plain mux that synthesis then
builds (NAND2 of ``test_mode`` and ``rst_n`` into an OAI21) is safe, and case
analysis cuts ``rst_n`` at the NAND2.

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
registers that ``rst_n`` reaches    631         1
exceptions' endpoints (early run)   2,534       8
worst setup slack, placed           36.8 ps     39.8 ps
==================================  ==========  ==========

The one crossing left, ``rst_n`` into ``u_reset_sync.sync_meta``, is the
synchronizer itself. The check still fails on it until the sign-off
configuration lists ``rst_n`` in a ``[[crossing]]`` entry of scheme
``reset``, which it does not yet.
