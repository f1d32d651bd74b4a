Placed checks on damaged inputs
===============================

The place stage ends with ``flow/check_place.tcl`` in every mode and with
``scripts/check_floorplan.tcl``, and ``make place`` fails if any of them misses.
To see that they catch what they should, each was run with ``make check_place``
or ``make check_floorplan`` on a damaged copy of the constraints or of the placed
database of run ``place-2``. The copies lived in the build folder.

A constraint that names nothing, a functional SDC with one more line,
``set_false_path -to [get_ports cand_nothing]``::

   [WARNING STA-0366] port 'cand_nothing' not found.
   [WARNING STA-0473] no valid objects specified for -to.
   CHECK FAILED: reading build/tyne_mpa/demo/func_nothing.sdc gave warnings

An unconstrained endpoint, the functional SDC without the candidates' output
delays::

   Warning: There are 99 output ports missing set_output_delay.
   Warning: There are 99 unconstrained endpoints.
   CHECK FAILED: check_setup in mode func is not clean

An open supply, the database with every VDD wire and via removed over lane 0's
SRAM, below TopMetal1::

   [ERROR PSM-0069] Check connectivity failed on VDD.
   CHECK FAILED: supply net VDD is not connected: PSM-0069

An illegal macro, the database with station 3's SRAM moved 50 um up into
station 2's. ``check_placement`` passed this one, because it does not compare
two fixed macros, so the overlap check was added to the floorplan check::

   MISS  station2 SRAM overlaps no other SRAM station3
   MISS  station3 SRAM overlaps no other SRAM station2
   69 checks, 2 missed

.. list-table::
   :header-rows: 1

   * - damage
     - caught by
     - exit
   * - constraint that matches nothing
     - check_place, reading the SDC
     - 2
   * - missing output delays
     - check_place, check_setup
     - 2
   * - supply removed over an SRAM
     - check_place, check_power_grid
     - 2
   * - SRAM overlapping another
     - check_floorplan (check_place passed it)
     - 2

Not tried: an SRAM off the manufacturing grid or outside the core, which the
floorplan check also tests.
