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
after are run again from it (``route-2``). In the old floorplan 40 via shapes of
``VDD`` lay on that rail within lane 1's width; in the new one there are none
along any lane SRAM's pin edge, as there were none along lane 0's before.

The same rerun takes the slew limit of 1.0 ns into the flow SDC (see
:doc:`grt_repair`), so that ``repair_design`` buffers the long register-port
wires from placement on.

Rerun
-----

``route-2`` took the globally routed database of ``grt-3`` through the same
stage. With the flipped SRAMs' pin edges on the row grid the router converged
and finished clean; two rounds of antenna repair after it added 19 diodes and
each cost another pass of the router:

.. list-table::
   :header-rows: 1

   * - pass
     - ``route-1`` violations
     - ``route-2`` violations
   * - 0
     - 11,142
     - 10,885
   * - 1
     - 2,931
     - 2,581
   * - 2
     - 2,624
     - 2,522
   * - 3
     - 137
     - 38
   * - 4
     - 52
     - 4
   * - 5, 6
     - 33, 33
     - 4, 0
   * - 7 and on
     - 25, stuck
     - done

::

   [INFO DRT-0198] Complete detail routing.
   [INFO GRT-0012] Found 14 antenna violations.
   [INFO GRT-0015] Inserted 17 diodes.
   ...
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 2 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.

The first routing took 24 min 38 s, each antenna round about 10 minutes with
its pin access, and the stage with the fill cells 51 min 33 s. The router's own check ends with no violation and no antenna violation.

On the extracted wires (``flow/extract.tcl``, one set of rules for both corners)
the routed database misses setup by 1.377 ns at the slow corner (TNS -2.23 ns,
six endpoints), all in the former's lane operands behind the gate whose slew
broke the limit at global route, and hold by 0.010 ns on two endpoints at the
fast corner::

   u_former.g_lane_operand[2].x3_q[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.87   10.25   -1.38 (VIOLATED)
   u_former.g_lane_operand[0].x3_q[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.43    9.81   -0.38 (VIOLATED)
   u_former.pair_valid_q8[8]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    1.36    1.35   -0.01 (VIOLATED)

These are the ECO stage's to fix.
