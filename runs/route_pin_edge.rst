Detailed route stuck at lane 1's pin edge
=========================================

Run ``route-1`` took the globally routed database of ``grt-2`` into ORFS's
``5_2_route`` on 8 threads (Metal2 to Metal5). The router took its first three
passes in about 6.5 minutes each and then fell quickly, but stopped falling at 25
violations, all on Metal2:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 11,142
     - 6.9
   * - 1
     - 2,931
     - 6.4
   * - 2
     - 2,624
     - 6.4
   * - 3
     - 137
     - 3.9
   * - 4
     - 52
     - 1.0
   * - 5, 6
     - 33, 33
     -
   * - 7 (stubborn tiles)
     - 25
     - 4.9
   * - 8
     - 25
     -

It was stopped during pass 9, 36 minutes in, since the same 25 markers came back
from every pass and the router would have gone on to its 64th.

Cause
-----

Every marker of the report at pass 5 lies between y = 528.6 and 529.4 um, along
the upper edge of lane 1's SRAM, and at x = 1092.5, 1397.5, 1497.5, 1593 and 1693
um, the edges of the TopMetal1 straps, which run every 100 um::

   violation type: Short
	srcs: net:u_lane1.u_lut.macro_dout\[54\] net:VDD
	bbox = (1693.4300, 529.0550) - (1693.6300, 529.3450) on Layer Metal2
   violation type: Metal Spacing
	srcs: net:VDD net:net268
	bbox = (1497.5150, 529.0550) - (1497.5850, 529.3000) on Layer Metal2

The flipped SRAMs of the lower pair sit back to back with the upright ones below
them, so their pin edge was at 528.62 um, 0.58 um short of the row boundary at
529.20 um. The Metal1 rail on that boundary ran clear of the macro, and the grid
connected it to every TopMetal1 strap above by a stack of vias whose Metal2 pads
cover the macro's Metal2 pins at the edge, 0.26 um square, beneath them. Those
pins can leave only upward on Metal2, so the router found no legal way out. The
upright SRAMs' pin edges lie on row boundaries, where the rail overlaps the
macro and the grid puts no stack, and they routed clean. Station 2's SRAM has the
same edge and had no markers; why was not looked into before the rerun.

Fix
---

``column_layout`` in ``flow/plan.tcl`` now puts the flipped SRAM of each lower
pair with its pin edge on a row boundary (529.20 um), which leaves a gap of
0.58 um between it and the SRAM below. The floorplan, placement and everything
after are run again from it (``route-2``).

The same rerun takes the slew limit of 1.0 ns into the flow SDC (see
:doc:`grt_repair`), so that ``repair_design`` buffers the long register-port
wires from placement on.
