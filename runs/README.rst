Flow runs
=========

Each row is one run of the flow on the full RTL with ``make place`` on 8 threads.
Setup slack is at the slow corner in functional mode with 5% derates and ideal
clocks, hold at the fast corner. Right after global placement nothing is
buffered, so each run also gives the estimate after ``repair_design`` on a
legalized copy (the second figure of a pair). Overflow is the share of tiles over capacity in
the placer's congestion estimate. No run was routed, so there is no DRC count
yet. Area is that of the standard cells and SRAMs in the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2), core utilization
     - note
   * - place-1
     - global placement, scan stitched
     - -31.31 / -3.14
     - -15,315 / -540
     - -0.20 / -0.20
     - 12.4%
     - not routed
     - 962,795, 49%
     - :doc:`place_first`
   * - place-2
     - global placement, scan stitched
     - -34.21 / -3.67
     - -16,485 / -495
     - -0.20 / -0.20
     - 13.2%
     - not routed
     - 962,795, 46%
     - :doc:`place_first`
   * - place-3
     - stopped by the floorplan check
     - -48.00
     - -15,717
     - -0.20
     - 12.3%
     - not routed
     - 965,750, 46%
     - :doc:`place_first`
   * - place-4
     - global placement, scan stitched
     - -48.00 / -3.57
     - -15,717 / -348
     - -0.20 / -0.20
     - 12.3%
     - not routed
     - 965,750, 46%
     - :doc:`place_first`

   * - place-5
     - global placement, scan stitched
     - -8.51 / -1.05
     - -1,241 / -46
     - -0.20 / -0.20
     - 12.8%
     - not routed
     - 970,776, 46%
     - :doc:`place_first`
   * - place-6
     - global placement, scan stitched
     - -8.59 / -1.19
     - -1,231 / -35
     - -0.20 / -0.20
     - 12.8%
     - not routed
     - 970,776, 46%
     - :doc:`place_first`

``place-6`` took 7 min 07 s: synthesis 1 min 20 s, floorplan 41 s, and global
placement with scan stitching and the placed checks 5 min 06 s (global placement
itself 2 min 41 s over its two passes). Another flow run on 4 threads shared the
machine during it. ``place-4`` took 6 min 52 s alone.

Other records:

- :doc:`pdn_metal5` explains why Metal5 straps run over the SRAMs only.
- :doc:`check_floorplan_flipped` shows the floorplan check failing on a flipped SRAM.
- :doc:`check_place_faults` shows the placed checks failing on a bad constraint, a
  missing output delay and a displaced SRAM.
