Routing on M2 to M7
===================

Signals route on M2 to M7 and clocks on M4 to M7; M1 is left to the cells'
pins and M8 and M9 to the grid. The M7 reservation stands as routing
blockages from the floorplan on. The global routing stage stops when any
gcell edge is short of tracks; it reports edges that exceed the adjusted
capacity but still have free tracks, which the router itself lets pass.
Ideas were judged at global routing, which takes under a minute.

The overflow was in the middle of the north row, in the channel of I3 and I4
and at its mouth, and nearly all of it on M6:

.. code-block:: text

   [INFO GRT-9010] 555 gcell edges exceed the adjusted capacity by 582 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (208.6, 147.1) (210.9, 149.3) um: 106% of what detailed routing can fill

Below the channel sat the lanes and the collar logic of I0 to I2, which
placement had pulled some 60 um east of their macros, towards the lanes. The
buses between them ran along the bottom edge of the north row, and the
router spilled them onto M6 over the macros, where the gcells beside the M6
straps hold three or four tracks.

=======================================================  ==================  ===========  ===========
run                                                      overflow (tracks)   WNS at GR    hold at GR
=======================================================  ==================  ===========  ===========
platform adjustment 0.25 on M2 to M7, placer without it  582                 22.1 ps      15.0 ps
the same adjustment given to the placer                  625                 47.1 ps      15.0 ps
soft placement blockages at the channel mouths           848                 -172.6 ps    14.9 ps
0.25 on M2 to M4, 0.15 on M5 to M7                       209                 8.6 ps       15.0 ps
placer aiming at 0.9 of the routing capacity             100                 42.5 ps      15.0 ps
0.10 on M5 to M7                                         32                  34.4 ps      15.0 ps
grid stacks from M5 to M8 cut to six rows (for DRC)      5                   34.5 ps      15.0 ps
=======================================================  ==================  ===========  ===========

The blockages emptied the mouths, but pushed the collars away from their
macros and broke the read paths, so they were taken out again. M2 to M4 keep
a quarter of their tracks back, since they hold the cell and macro pins;
M5 to M7 hold only passing wires and vias and keep a tenth. The placer now
reads the same adjustments and aims at 0.9 of the capacity
(``-routability_target_rc_metric``), so that it spreads the cells where the
routes will be crowded.

The run before the grid change left 32 gcell edges one track over the
adjusted capacity, none short of tracks, all beside the M6 straps over I2,
I3 and I4; with M6 at no reserve at all one still remained. The shorter M6
pads of the grid's via stacks, which sign-off's DRC asked for, brought the
count to 5 edges of one track each. These are reported, not pushed to zero:
the stage fails only when an edge is short of tracks. Detailed routing then finished
with no violation in 15 s, and the router's check of the filled layout found
none either:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.

check_antennas finds nothing, since the kit's LEF states no antenna rules;
``repair_antennas`` still runs after global routing. The rows are filled
with decaps and fillers of all three Vt, 142,000 cells, after detailed
routing; with FILLER and FILLERxp5 alone it took 884,000. The GDS has no M7
shape on the reserved tracks (``final/reservation.rpt``: 2,861 um2 of M7,
51 reserved stripes, nothing on them).

On extracted wires the routed layout had 45.9 ps of setup slack and 13.0 ps
of hold slack in the flow's own timing, with no slew or capacitance
violation, so the repair of the ECO stage had nothing to do.
