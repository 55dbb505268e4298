Macro check derate on the stand-in top
======================================

The first early sign-off run, on the placed stand-in top, passed the taps, the
exceptions and ``constrained``, and failed one item of ``sdc`` in each mode:

.. code-block:: text

   fail derate/func: fakeram_256x128 -early -cell_check, fakeram7_256x32 -early -cell_check: the derate helps, by 10%

The macros' setup and hold checks had been derated 1.10 late and 0.90 early,
like their delays. An early derate below 1 shrinks the hold requirement at the
macro pins, which makes timing easier. Both check derates of the macros are
now 1.10, and the next early run passed ``sdc`` with 29 of 29 items.

=====================  ==========  ==========
figure                 before      after
=====================  ==========  ==========
``sdc`` items passed   26 of 29    29 of 29
=====================  ==========  ==========
