Grid stacks on the stand-in top
===============================

The power grid was first built on a stand-in top with the real ports, the 20
macros and about 51,000 cells, while the RTL was not yet complete. The grid
stage finished, but the supply check at its end reported VSS in two parts:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 11469 cell and 20 block pin

The DEF of the grid had via stacks from M5 to M8 on VDD only (1,029 of each
via) and none on VSS. The M8 straps then stood 2.0 um from the core edge with
0.4 um between VDD and VSS, which put each VSS strap within 0.113 um of an M6
VDD strap. The grid generator dropped every VSS stack that would have passed
there, so the rails, the M5 and M6 straps and the macros of VSS reached no M9
pin.

The M8 straps now stand in the middle of the space between two M6 pairs, VDD
and VSS in alternate spaces 5.4 um apart. The spacing also meets the 1.0 um
that the generator asks between straps of the die's length.

==========================  ===========  ==========
figure                      before       after
==========================  ===========  ==========
M5 to M8 stacks, VDD        1,029        1,029
M5 to M8 stacks, VSS        0            1,029
VSS parts                   2            1
==========================  ===========  ==========

Not checked here: the DRC of the stacks, since the flow stops before routing.
