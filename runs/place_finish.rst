Placement finished: buffering, legal placement and setup repair
================================================================

Run ``place-7`` took the full RTL through ``make place`` on 8 threads with the
placement stage completed: after global placement, scan stitching and the placed
checks, ORFS's ``3_4_place_resized`` (``repair_design``) and ``3_5_place_dp``
(detailed placement) run, and ``flow/place_repair.tcl`` then repairs setup on the
flow SDC at both corners with ideal clocks, legalizes again and writes
``build/tyne_mpa/placed.odb``. Hold waits for the clock tree. The flow SDC now
times ``scan_en`` and ``test_mode`` from the clock edge (see below), which changed
nothing in the placement itself: global placement, the 69 floorplan checks and
the placed checks in all four modes gave the same figures as ``place-6``.

Setup repair
------------

After ``repair_design`` and detailed placement the slow corner missed by 0.98 ns
on 92 endpoints, on the same paths as in :doc:`place_first`::

   u_former.g_lane_operand[1].x3_q[15]$_DFF_P_/D    6.37    7.35   -0.98 (VIOLATED)
   u_former.distance_q[25]$_DFF_P_/D                6.60    7.57   -0.98 (VIOLATED)
   u_overlap.decided_q$_SDFF_PN0_/D                 6.52    7.28   -0.76 (VIOLATED)

``repair_timing -setup`` closed them with few changes::

   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.

.. list-table:: Flow mode, ideal clocks, 5% derates
   :header-rows: 1

   * - after
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS slow / fast (ns)
   * - ``repair_design``, detailed placement
     - -0.981
     - -25.88
     - 1.380
     - -0.451 / -0.201
   * - ``repair_timing -setup``, detailed placement
     - -0.009
     - -0.01
     - 1.462
     - -0.451 / -0.201

The placed design has 997,745 um2 of cells and SRAMs, 47% of the core, and
``check_placement`` is clean. The stage took 6 min 03 s: global placement with
its checks about 4 min 30 s, ``repair_design`` 49 s, detailed placement 25 s and
the setup repair with its legalization about 20 s.

Enable ports in the flow SDC
----------------------------

The flow SDC leaves ``scan_en`` and ``test_mode`` free so that shift paths get
hold repair. They carried half of each clock's period as input delay. As an input
of ``cfg_clk`` that is 12.5 ns, against the 7.27 ns bound on every path between
the two clocks, so the enable paths to the ``clk`` flops could not be met by any
buffering and would have driven repair after the clock tree. In the flow mode
alone they are now timed from the clock edge, since they are static in functional
use and have a quarter of the 40 ns tester cycle in shift. The sign-off modes are
unchanged. After ``repair_design`` the enable paths now meet with 0.79 ns to spare::

   u_former.g_outer[0].g_slot[2].g_point[3].strip_q[5]$_DFF_P_/SCE    6.85    6.05    0.79 (MET)

Rerun with the slew limit and the moved SRAMs
---------------------------------------------

Run ``place-8`` placed the floorplan in which the flipped SRAMs' pin edges lie on
a row boundary (:doc:`route_pin_edge`), with the flow SDC's slew limit of 1.0 ns
(:doc:`grt_repair`). The floorplan check passed all 69 checks, and the placer's
estimate was 12.4% of tiles over capacity. ``repair_design`` now found 622 slew
violations instead of 189, and buffered more nets:

.. list-table::
   :header-rows: 1

   * - run
     - buffers inserted, nets
     - setup WNS slow before / after repair (ns)
     - setup TNS slow before / after (ns)
     - area (um2), core utilization
     - stage time
   * - ``place-7``
     - 3,507 in 932
     - -0.981 / -0.009
     - -25.88 / -0.01
     - 997,745, 47%
     - 6 min 03 s
   * - ``place-8``
     - 3,848 in 1,108
     - -1.086 / 0.000
     - -45.54 / 0.00
     - 1,004,127, 48%
     - 9 min 34 s

``repair_design`` took 2 min 45 s instead of 49 s.
