Floorplan check on a flipped SRAM
=================================

``scripts/check_floorplan.tcl`` was run twice on deliberately wrong inputs, to
show that it fails where it should. Both copies lived in the build folder and
were removed afterwards.

First, a copy of ``flow/plan.tcl`` in which lane 1's SRAM is planned in R0
instead of MX, against the placed database of run ``place-6``::

   make check_floorplan PLAN_FILE=build/tyne_mpa/demo/plan_flipped.tcl

::

   pass  lane0 SRAM orientation R0, plan R0
   MISS  lane1 SRAM orientation MX, plan R0
   pass  lane1 pins face top, 64 of 64 capture flops on that side
   ...
   69 checks, 1 missed
   make: *** [flow/flow.mk:85: check_floorplan] Error 2

Second, a copy of the placed database in which lane 1's SRAM itself was turned to
R0 at the same place, checked against the real settings::

   make check_floorplan ODB_FILE=build/tyne_mpa/demo/placed_flipped.odb

::

   MISS  lane1 SRAM orientation R0, plan MX
   MISS  lane1 pins face bottom, 0 of 64 capture flops on that side
   MISS  lane1 pin edge faces a band, not another SRAM
   69 checks, 3 missed

The second run shows that the geometric checks catch the fault on their own: the
pins then face lane 2's SRAM, back to back, and none of the capture flops lie on
the pin side. On the unchanged inputs all 69 checks pass.

.. list-table::
   :header-rows: 1

   * - input
     - missed
     - exit
   * - placed database, settings as committed
     - 0 of 69
     - 0
   * - settings with lane 1 in R0
     - 1 of 69
     - 2
   * - database with lane 1 in R0
     - 3 of 69
     - 2
