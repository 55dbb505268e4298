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

Closing the last overflow
-------------------------

The 5 edges of the run above lay at the mouth of the channel between I3 and
I4, one track over on the vertical layers. The placed design showed why.
Placement had drawn the collars of I0, I1 and I2 60 to 95 um east into that
channel, and those of I7, I8, I11 and I12 as far towards the middle of the
south row, so that five collars shared one channel and the buses from the
macros of I0 to I2 ran along the lower edge of the north row to reach them:

.. code-block:: text

   collar   pin channel (um)   collar centre x (um), before   after
   I0       90 to 108          202.6                           103.6
   I1, I2   145 to 163         207.7, 210.7                    153.0, 157.3
   I7, I8   125 to 143         211.4, 211.8                    134.3, 138.0
   I11, I12 268 to 286         237.4, 237.8                    271.9, 274.8

Three fixes came out of the congestion report, the placed design and the
routing guides, each judged at global routing and then put into one run:

* Collar regions. Each collar is held during global placement in an
  inclusive region over its macro's channel and 12 um of the middle band,
  and the regions are dropped before detailed placement, since the detailed
  placer keeps every other cell out of a region.
* M6 straps over the rows only. The macros take their supply from M4
  through M5, so the grid's M6 straps over a macro and its keepout served
  nothing, yet beside a strap pair a gcell kept 2 M6 tracks for the wires
  that cross a macro row from its pins. The straps now end where the rows
  end; 2,146 M5 to M6 vias went with them, and both supplies stay in one
  piece.
* A tenth of M4 held back instead of a quarter. The cells' pins are on M1,
  so only M2 and M3 carry the access to them, and M4 holds just the macros'
  pins, like the passing layers M5 to M7.

==========================================  ================  ==================
run (global routing, after its repair)      edges over        WNS at SS
==========================================  ================  ==================
before (run above)                          5                 34.5 ps (routed)
collar regions alone                        19                14.1 ps
M6 straps cut over the macros alone         24                38.1 ps
collar regions and M6 straps                5                 25.8 ps
and M4 at a tenth                           3                 27.2 ps
and M6 cut back to the rows (final)         5                 24.5 ps
==========================================  ================  ==================

Every edge is one track over the adjusted capacity; none is short of
tracks. The collar regions took the overflow out of the channel mouth, and
each later fix moved the last few edges rather than removing them. In the
final run the 5 edges lie in the middle band 3 to 6 um below the gap
between I2 and I3 (x 180.7 um, y 140.8 to 144.2 um), on horizontal layers,
where the middle band's M6 strap pairs, which the cells need, take part of
each gcell. The placement moves by chaos with every change, and the
figures between 3 and 5 edges are within that spread, so the final flow
keeps all three fixes for their causes, and the row stays in
``signoff/pending`` with this count.

Detailed routing of the final run ended with no violation, 147,616 fillers,
and 39.1 ps of setup and 8.9 ps of hold slack in the flow's own timing on
extracted wires before the ECO stage (15.1 ps of hold after it). The GDS
still has nothing on the reserved M7 tracks.
