First ECO on the routed database
================================

Run ``eco-1`` is ``make eco`` on the routed database of ``route-2``:
``flow/extract.tcl`` extracts the wires in a session of its own (extraction drops
the router's patches from the database in memory, so that session writes only the
SPEF), and ``flow/eco.tcl`` times the database with that SPEF at both corners
and, finding misses, repairs them, legalizes only the new and resized cells,
removes the wires of every net whose pins changed and routes those nets again.

Before
------

::

   routed slow setup_wns_ns -1.377 setup_tns_ns -2.23 hold_wns_ns 0.089 hold_tns_ns 0.00
   routed fast setup_wns_ns 1.340 setup_tns_ns 0.00 hold_wns_ns -0.010 hold_tns_ns -0.02

Repair
------

``repair_design`` found 36 nets over the flow's 1.0 ns slew limit, resized 19
cells and inserted 30 buffers; setup repair resized two more, and hold repair
inserted 78 delay cells::

   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 44 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0046] Found 81 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 78 hold buffers.
   ECO: 125 cells added or resized, 287 nets routed again

After
-----

The first attempt stopped at the detailed route, whose layer options this
OpenROAD no longer takes (``[ERROR DRT-0509] -bottom_routing_layer is
deprecated``); the script now sets the layers with ``set_routing_layers``. The
second attempt repeated the same repair (125 cells, 287 nets), and its
incremental global and detailed routing had not finished when this record was
written; its figures are written by ``flow/eco.tcl`` to
``build/tyne_mpa/timing_routed.txt`` (lines ``eco slow`` and ``eco fast``).
