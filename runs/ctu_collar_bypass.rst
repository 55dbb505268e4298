Collar bypass in the constraints
================================

The first early sign-off run on the placed design passed the constraints and
the exceptions but failed ``constrained`` in every mode:

.. code-block:: text

   FAIL  constrained  23 of 26 items passed
         fail endpoints/func: 107 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[21], ...
         fail endpoints/scan_shift: 107 endpoints are unconstrained: ...
         fail endpoints/mbist: 107 endpoints are unconstrained: ...
         note: 95 register inputs are timed in no mode, by exceptions or case analysis

The 107 endpoints were 12 ``scan_out`` bits and 95 SI pins, each the next
stop of a chain after a register of a collar's read bypass. Those registers
sit behind a clock gate whose enable is tied low and whose test enable is
``test_mode``. Outside test_mode the gate is shut, so in ``func`` and
``mbist`` they launch nothing. In ``scan_shift`` the test enable opens the
gate, but the timer evaluates a gate with its enable at 0 as shut whatever its
test enable, so there too the bypass registers were unclocked. The chains
cross from a bypass register to another flop or to ``scan_out`` at least once
each, whatever their order, so stitching could not avoid these endpoints.

The constraints now find the gates with a tied-low enable, and the registers
that they clock, by query (``ctu_collar_bypass.sdc``).

==============  =======================================================
mode            case analysis
==============  =======================================================
``func``        outputs of the bypass registers at 0, as they hold still
``mbist``       outputs of the bypass registers at 0, as they hold still
``scan_shift``  enables of the bypass gates at 1, so the timer opens the
                gate as the test enable does on silicon
==============  =======================================================

In ``scan_shift`` the timer warns (STA-1521) that the constraint differs from
the tied value; that is the intent. The next early run passed every check it
runs, with SIGNOFF PARTIAL.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
unconstrained endpoints, each  107         0
mode
``constrained`` items          23 of 26    26 of 26
exceptions                     8           11
=============================  ==========  ==========

The cleaner cure lies in the RTL: a bypass gate whose enable is driven by
``test_mode`` instead of a constant 0 has the same function, and every mode
would time it without these case analyses.
