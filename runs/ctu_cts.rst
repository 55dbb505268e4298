Clock tree and repair in every mode
===================================

From the clock tree on, the flow times ``func``, ``scan_shift`` and ``mbist``
together at SS and FF, six scenes in one session, and repairs setup (10 ps
margin) and hold (15 ps margin) over all of them. The register tree is built
with M5 wire values and SLVT buffers up to BUFx12, at a slew of 50 ps at SS;
the 20 macro clock pins get a tree of their own.

========================================  ==============  ==============
figure (placement estimates)              slow (SS)       fast (FF)
========================================  ==============  ==============
register tree, as built                   257 to 269 ps   --
register mean arrival, derates midway     369.7 ps        231.2 ps
macro lead on the register mean           106.5 ps        64.6 ps
macro lead, least and most of the 20      102.7, 109.3    59.5, 69.7
largest slew at a register clock pin      49.9 ps         --
========================================  ==============  ==============

After repair the stage reads a worst setup slack of 52.3 ps with no negative
slack, and a worst hold slack of 14.9 ps, with 1,924 hold buffers. Cell area
with the macros is 37,691 um2. These are the figures of the last run; the
runs before it, with another placement, gave leads of 96.5 and 55.8 ps.

Macro clocks
------------

With the macros on the register tree, the tree builder balanced them with
the registers: their mean arrival at SS was 305 ps against 317 ps. A first
try gave each macro a driver of its own, tapped from the register tree net
nearest the target arrival; the nets near the die edges were either too
early or too far, and the macros came out 115 to 325 ps ahead at SS, with a
hold miss of 131 ps at ``u_lane_array.weights[4]`` behind the weights macro.

The flow now takes the macro clock pins off the clock net before the tree is
built, builds the register tree, and then a second tree (``clk_macro``, 20
sinks, 6.7 ps of skew) from its own BUFx12 on the clock pin. The macros then
led by 19.2 ps, so the flow puts BUFx2 cells behind the register tree's root,
one at a time, and keeps the count that comes nearest 100 ps: six, for
106.5 ps. The lead shrinks to 64.6 ps at FF with the cell delays.
The macro tree and the delay cells are kept from repair.

The port buffer on ``clk`` (BUFx2) drove the root of the tree and took 128 ps
at SS. It is taken out, so that the tree starts at the pin with a BUFx12.

Collar select in mbist
----------------------

The first timing of all three modes on the placed design found ``mbist`` at
SS 628 ps short, from ``u_mbist.bist_sel`` to the write data of delta bank 2:

.. code-block:: text

   Startpoint: u_mbist.bist_sel$_DFFE_PP_
   Endpoint: u_delta_store.g_bank[5].u_collar.g_wide.u_sram.u_macro
      185.5  570.1 v u_mbist.bist_sel$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       92.2  662.3 ^ rebuffer3/Y (INVx4_ASAP7_75t_R)
      106.9  769.2 v rebuffer11474/Y (INVx1_ASAP7_75t_R)
      ...
     -343.2   slack (VIOLATED)

``func`` holds the select by case analysis, so placement and its repair left
its 460 loads, spread over all 20 collars, behind chains of buffers and
inverters. Repair after the tree brought the miss only to 406 ps, and at
higher effort or price to 337 ps; repair_design on the flattened net built a
chain of nine buffers. The flow now takes the buffers and inverters behind the
select out, hangs the loads on one net of each polarity, and gives each net a
tree by place (BUFx4 in squares of 25 um, BUFx8 in squares of 90 um). Repair
then met ``mbist`` with the rest.

The same tree is built for ``scan_en`` and ``test_mode``, which case analysis
also holds in ``func``. ``scan_en`` had 846 buffers in chains up to 15 deep
before its 12,233 loads; it now has a tree of three levels.

Port budgets in a session of several modes
------------------------------------------

``mbist`` read hold misses of up to 228 ps at the input registers. The port
budgets' procedure picks the register nearest the mean arrival over every scene
of the session, and for ``mbist`` it chose a bypass register that only
``test_mode`` clocks, so the inputs of ``mbist`` were timed from an ideal
clock. While a mode's SDC is read, the flow now shows the procedure that mode's
scenes alone, as sign-off has them one session a corner. The misses went.

==================================  ===================  ===================
figure                              before               after
==================================  ===================  ===================
worst mbist setup at SS             -628 ps (placed)     met
mbist input hold at FF              -228 ps              met
macro lead at SS / FF               12 ps / --           106.5 ps / 64.6 ps
``scan_en`` buffers, deepest chain  846, 15              3 levels
==================================  ===================  ===================
