Release 3.0
===========

Release 3.0 of Coastline-CTU is the 1.0 GHz part with each macro's clock
gated by its enable, laid out again in release 1.0's slot (run record
``ctu_lp``). Its layout was built with the flow of commit ``a2f3c8a`` and
its sign-off recorded at commit ``d107735``; later commits change the
gate-timing report, records and documents, and no stage of any layout.

The release run of its configuration, on that layout, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ctu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================================  ==========  ==========
step                                                        verdict     wall time
==========================================================  ==========  ==========
``signoff run signoff/ctu_lp.toml --release``               PASS        948 s
==========================================================  ==========  ==========
