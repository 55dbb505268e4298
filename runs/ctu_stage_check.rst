Stage check after global placement
==================================

The stage check runs on the stitched database, right after global placement
and scan stitching, as part of ``make place``. It reads the SDC of each mode
and fails the target on any of these findings:

=======================  ===============================================================
check                    what fails it
=======================  ===============================================================
``sdc``                  any warning while an SDC is read, such as a name that matches
                         nothing (STA-0366, STA-0349, STA-0363) or an exception with an
                         empty list
``constrained``          an endpoint that ``check_setup`` lists as unconstrained in a
                         mode, unless its register's clock is stopped in that mode or a
                         ``set_max_delay`` bounds it; a loop or a generated clock that
                         does not reach its master
``macros``               a macro outside the core, off the manufacturing grid or the
                         site grid, over another macro, or turned against its row
                         (north R0 or MY, south R180 or MX)
``supply``               a supply pin on no supply net of its kind, or a supply net
                         whose shapes and macro pins are not in one piece
                         (``check_power_grid -floorplanning`` on VDD and VSS)
=======================  ===============================================================

Two kinds of endpoint are left out on purpose. In ``func`` and ``mbist`` the
2,464 bypass registers of the collars have a stopped clock, since their clock
gate opens only in ``test_mode``, and ``scan_shift`` times them. The D pin of
the first synchronizer stage is bounded by the ``set_max_delay`` on ``rst_n``
and has no hold check by design. ``check_power_grid`` runs with
``-floorplanning`` because the cells are not yet legal after global placement
and so do not touch the rails; the grid, the macros' pins among it, is checked
in full.

On the stitched database of the current flow every check passed:

.. code-block:: text

   mode func: constraints read, 0 unconstrained endpoints
   mode scan_shift: constraints read, 0 unconstrained endpoints
   mode mbist: constraints read, 0 unconstrained endpoints
   20 macros checked
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   stage check passed: 3 modes, 20 macros, VDD and VSS

Bad cases
---------

``make stage-checks`` runs the check again on each case in
``tests/cases/stage/``: a DEF of the stitched design with one change, or one
mode's SDC replaced. Every case must fail with its finding. All seven did:

=========================  ==============================================  ============================================
case                       change                                          finding
=========================  ==============================================  ============================================
``macro_outside``          I3 moved 3 um north                             reaches outside the core
``macro_off_grid``         I3 moved 20 nm east                             lies off the site grid
``macro_overlap``          I3 moved 14.04 um west, over I2                 overlaps
``macro_turned``           I3 turned R180 in the north row                 is turned R180, not R0 or MY as its row needs
``supply_cut``             the cells' VSS pins taken off VSS               59,391 supply pins are on no supply net
``unconstrained_outputs``  ``func`` without output budgets                 271 unconstrained endpoints
``unmatched_port``         ``func`` with a false path to ``out_word*``     STA-0366 port 'out_word*' not found
=========================  ==============================================  ============================================

With 1,000 database units to the micron and a manufacturing grid of 1 nm, a
DEF cannot hold a place off the manufacturing grid, so that part of the check
cannot fail on any layout of this kit. The off-grid case therefore moves a
macro off the site grid, which the same check holds it to.
