Solver registers left to random cycles
======================================

The first stage of the det S multiplier in ``ctu_solver`` registers each of
its three 18 x 18 products in carry-save form, as a 36-bit sum vector
``sum1[p]`` and a carry vector ``carry1[p]``. Product 1 is ``s01_re`` times
``s01_re`` and product 2 is ``s01_im`` times ``s01_im``. In a square, bit 1
of the sum vector is always 0. Column 1 of the partial-product array holds
only ``a1·a0`` and ``a0·a1``, which the first 3:2 compressor adds to 0 with a
carry into column 2, and column 0 holds ``a0·a0`` alone, so no carry comes
in. The next state of ``u_solver.sum1[1][1]`` and ``u_solver.sum1[2][1]`` is
therefore 0 while ``start`` is high and the register's own value otherwise.
Synthesis found this. In the final netlist each of the two is an
``SDFHx1_ASAP7_75t_R`` whose D pin is a ``NOR2x1_ASAP7_75t_R`` of its own QN
and the buffered ``start``, with no multiplier logic left in its cone. For
``sum1[0]`` (``s00`` times ``s11``) the same bit is ``a1·b0 ^ a0·b1`` and is
not constant.

Sign-off's ``rtl`` check passed, with this note:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 530 s
           note: not a full proof: 2 of 32717 compare points rest on 20000 random cycles (u_solver.sum1[1][1], u_solver.sum1[2][1])

Its ``registers`` item reads "9969 of 9971 registers' next states proved
equal to the RTL". The SAT step of the check runs ABC with
``&fraig -x -C 3000; &sat -a -z -C 3000``. Its files in
``build/signoff/ctu/rtl/`` show that this step left nothing open. The
remaining miter ``abc.rest.aig`` has 12,569 inputs, 11,712 outputs and no AND
node, with every output at constant 0, and ``abc.cases`` holds no
counterexample. The two names stand in ``points.txt``, which was written four
minutes after the ABC files. Each cone depends on two data bits, so the
conflict limit is not what left them open, and the folder does not show which
later step set them aside.

The check
---------

``scripts/prove_points.py`` proves a register's next state in a flat netlist
equal to its next state in the RTL. The outputs of the other registers are
free inputs, paired by name between the two designs. It reads the netlist with the project's netlist
reader and takes each cell's function and each flip-flop's next state from
the kit's SS Liberty files. Yosys reads the RTL of ``design.json`` with its
SystemVerilog front end, flattens it and maps it to single-bit gates. For
each point the script writes a miter of the two next states
(``build/equiv-points/proof/point_N.v``), Yosys turns it into an AIG, and
ABC's ``dsat -C 0`` (MiniSat with no conflict limit) must find it
unsatisfiable. A satisfiable miter prints the leaf values of one difference.
A crash, a cone that reaches a macro or a latch, or a solver still running
after 30 minutes is a failure. The script exits 0 when every point is proved,
1 when one differs and 2 otherwise. ``scan_en`` and ``test_mode`` are held at
0, as in sign-off's check.

You run it from the repository root. The Makefile does not include
``formal/points.mk`` yet, so you name it:

.. code-block:: text

   make -f Makefile -f formal/points.mk equivalence-points
   make -f Makefile -f formal/points.mk equivalence-points-broken

Both read ``build/ctu/final/ctu.v`` (set ``POINTS_NETLIST`` to check another
netlist) and write to ``build/equiv-points/``. The proof takes about
30 seconds and the broken copies about 2 minutes. Every broken copy must give
a difference, or the second target fails:

=============================  ==========  ======================================================
case                           changed in  change
=============================  ==========  ======================================================
``sum1_re_nand.json``          netlist     the NOR2 at the D pin of ``u_solver.sum1[1][1]``
                                           made a ``NAND2x1_ASAP7_75t_R``
``sum1_im_or.json``            netlist     the NOR2 at the D pin of ``u_solver.sum1[2][1]``
                                           made an ``OR2x2_ASAP7_75t_R``
``solver_cross_product.patch`` RTL         product 1 is ``s01_re`` times ``s01_im``, so that the
                                           bit is ``a1·b0 ^ a0·b1``
=============================  ==========  ======================================================

Results
-------

The figures come from commit ``6447148``, on the final netlist with SHA-256
``10e3139ab8e0``, which the final stage wrote together with the DEF that
sign-off read (``db99a83594ca``).

=======================  ==============================  =================================
point                    sign-off ``rtl`` check          this check
=======================  ==============================  =================================
``u_solver.sum1[1][1]``  20,000 random cycles, no proof  proved, UNSAT in 0.01 s
``u_solver.sum1[2][1]``  20,000 random cycles, no proof  proved, UNSAT in 0.01 s
=======================  ==============================  =================================

.. code-block:: text

   RTL: 11689 register bits, 11681 of them named as a netlist flip-flop
   u_solver.sum1[1][1]: RTL cone of 144 gates on 4 leaves, netlist cone of 11 cells on 3 leaves, 2 shared
     leaf reg:u_lane_array.s01_re[0] (RTL only)
     leaf reg:u_lane_array.s01_re[1] (RTL only)
     leaf reg:u_lane_array.s_ready (both)
     leaf reg:u_solver.magnitude3[0] (netlist only)
     leaf reg:u_solver.sum1[1][1] (both)
   u_solver.sum1[1][1]: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)
   u_solver.sum1[2][1]: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)
   verdict: proved (31.6 s), report in build/equiv-points/proof/report.json

The netlist leaf ``magnitude3[0]`` (``zeros4[0]`` for the second point) is
the scan input, which ``scan_en`` = 0 cuts off. Eight of the 11 netlist cells
are the ``scan_en`` buffer tree. Once Yosys has folded the constants of the
partial products and the repeated ``a0·a1``, each miter has 5 inputs and
6 AND nodes:

.. code-block:: text

   point_0                       : i/o =    5/    1  lat =    0  and =      6  lev =  5
   UNSATISFIABLE  Time =     0.01 sec

Each broken copy failed as it must. The broken RTL, for instance:

.. code-block:: text

   u_solver.sum1[1][1]: DIFFERS from the RTL, for one with these leaf values:
     reg:u_lane_array.s01_im[0] = 1
     reg:u_lane_array.s01_im[1] = 0
     reg:u_lane_array.s01_re[0] = 0
     reg:u_lane_array.s01_re[1] = 1
     reg:u_lane_array.s_ready = 1
     reg:u_solver.magnitude3[0] = 1
     reg:u_solver.sum1[1][1] = 0
   equivalence points: every broken copy differs, as it must

The placed netlist (``POINTS_NETLIST=build/ctu/place/ctu.v``, SHA-256
``e02178291b6e``) gave the same verdicts, with netlist cones of 12 and
14 cells.

The project's equivalence check
-------------------------------

``make equivalence`` compares the placed, scan-stitched netlist with the RTL
with the registers free, not paired one to one. Its compare points are the
132 outputs, the 2,684 macro input pins and 276 further points of the
reference. A register's next state is not one of them, so the check says
nothing about ``sum1[1][1]`` or ``sum1[2][1]`` as registers. Both lie in the
cone of its compare points: bit 1 of ``sum1[1]`` is bit 1 of ``product2[1]``
and so of det S, which sets the normalization and T, and T reaches the
macros through the write-back. A wrong next state that ever changed an output
or a macro input would have failed it, but one that never did would pass.

The report in ``build/ctu/equivalence/`` was made at 01:21 on an older placed
netlist (SHA-256 ``8dbb59779441``) and before ``ctu_out_stream.sv`` changed in
``15833d1``. The same job on the final netlist above gave equivalence in
16 seconds, with the same claim. A run of that job with the registers paired
one to one gave no answer. The reference keeps its registers as words (all of
``u_solver.sum1[1]`` is one register), so 24,496 registers found no partner.
As the project runs it, the equivalence tool does not prove the two points.

What is not covered
-------------------

* The proof holds for the paired registers starting equal. The only register
  paired in both cones besides the points is ``u_lane_array.s_ready``, whose
  next state is among the 9,969 that sign-off proved. The points pair with
  themselves, which is the induction step. Neither point has a reset, and the
  pairing takes both designs to power up alike, as sign-off's own pairing
  does.
* Clock pins, clock gating and scan shift are outside this check. It holds
  for ``scan_en`` = 0 and ``test_mode`` = 0.
* A register bit of an array pairs only where the netlist holds every bit of
  that element. 640 bits of other arrays did not pair, and 8 more RTL names
  have no netlist flip-flop. None of them is in either cone here, and a cone
  that reached one would fail.
* The netlist changes with each layout run, so you rerun the target after one.
  No row in ``signoff/pending`` is needed for these two points while the
  target passes.
