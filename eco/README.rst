Release 1.1 patches
===================

Release 1.1 changes the reset of release 1.0 by a functional ECO on its
routed layout. The RTL and the bench of release 1.0 stay frozen in ``rtl/``,
``tb/`` and ``model/``, and the change stands here as patches, which
``make eco-sources`` applies to a copy in ``build/ctu_eco/src/``:

==================  ==========================================================
file                content
==================  ==========================================================
``rtl.patch``       the reset synchronizer holds the port reset while either
                    synchronizer copy is low
``tb.patch``        the short resets of the ``reset`` run and their checks, in
                    the bench and in the vector generator, whose new steps
                    write the ``reset`` vectors into the copy
``design_*.json``   the design description for sign-off: the patched RTL, or
                    the frozen RTL, each under the patched bench, or the
                    patched RTL under the 1.1 GHz grade's bench (``pulses``)
==================  ==========================================================

``signoff/ctu_eco.toml`` signs off the ECO'd layout and takes the patched RTL
by default; ``-D rtl=frozen`` runs the 1.1 bench on the 1.0 RTL, which
``make eco-bench-frozen`` requires to fail, and ``-D rtl=pulses`` runs the
grade's reset steps on the patched RTL, which ``make eco-bench-pulses``
requires to pass. To change a patch, edit the copy
under ``build/ctu_eco/src/`` and write the difference against the frozen
file again, with paths ``a/rtl/...`` and ``b/rtl/...`` for ``patch -p1``.
The record of the ECO is the run record ``eco_reset``.
