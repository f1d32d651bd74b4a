First placements of the full RTL
================================

Runs ``place-1`` and ``place-2`` took the full RTL (39,023 cells after synthesis,
5,021 flops) through synthesis, the floorplan, global placement and scan
stitching with ``make place`` on 8 threads. Runs ``place-3`` and ``place-4`` took
the RTL with registered decode and read selects in ``tyne_regs`` (38,776 cells,
5,127 flops), and ``place-5`` and ``place-6`` the RTL that registers the core
reset once in every unit (39,347 cells, 5,148 flops).

Outline
-------

The outline comes out larger than the first estimate of about 1,600 x 1,070 um,
because the RTL holds more registers than planned. In ``place-1`` the tie cells
were missing from the derivation: the floorplan gives each tied pin its own
``sg13g2_tiehi``, and every scan flop has its reset pin tied high, which added
36,800 um2 of cells that the outline had not counted. The placed utilization with
the repair allowance was then 54.6%. ``size.tcl`` now counts one tie cell a load,
and ``place-2`` lands on 52.1%.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - placed cells (um2)
     - utilization, with 20% repair allowance
   * - place-1
     - 1770.24 x 1183.14
     - 598,872
     - 54.6%
   * - place-2
     - 1812.00 x 1209.60
     - 598,872
     - 52.1%
   * - place-4
     - 1812.00 x 1213.38
     - 601,827
     - 52.1%
   * - place-6
     - 1825.92 x 1217.16
     - 606,853
     - 51.9%

Rounding the core height up to whole rows had let the aspect drift to 1.492 in
``place-5``. ``size.tcl`` now derives the width from the rounded height, so the
die is 1.500 times as wide as tall and the core never comes out smaller than the
target.

Timing
------

Right after global placement nothing is buffered yet, so the synchronous reset
(one register driving about 5,000 flops) and ``scan_en`` dominate the slack. The
functional check therefore also runs ``repair_design`` and legalization on a copy
in memory and reports that estimate. On ``place-2`` at the slow corner with 5%
derates and ideal clocks, it gave -3.67 ns of setup slack and -495 ns of TNS. The
worst groups of paths were these:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
   * - ``u_core_reset.stage2_q``
     - synchronous resets in every unit (517 of the 724 worst paths)
     - -5.5
   * - ``u_regs.address_q``
     - ``u_station1.u_offset.address_q``, across the die to the north-west
     - -4.4
   * - ``u_regs.address_q``
     - ``u_regs.read_data_hold``, the register read multiplexer
     - -4.0
   * - ``u_overlap.pending_valid_q``
     - ``u_lane1.cand_data``
     - -3.0

These figures are from ``place-1``; ``place-2`` has the same paths. The path
tables of ``place-1`` and ``place-4`` come from a separate session that ran
``repair_design`` before estimating placement parasitics, so their slacks are up
to 2 ns pessimistic; the ranking of the groups is what we took from them. They come
before any timing repair, and the reset net and the long register paths are the
ones that repair will have to buffer hardest.

With the registered decode of ``place-4``, the estimate improved to -3.57 ns and
-348 ns of TNS, with 248 failing paths instead of 724. The register paths fell to
about -1 ns, and the overlap exchange now leads:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - paths
   * - ``u_overlap.in_q``
     - ``u_lane0.cand_data``, ``u_lane1.cand_data``, ``u_lane2.cand_data``
     - -3.57
     - 96
   * - ``u_core_reset.stage2_q``
     - ``u_regs`` and ``u_former`` registers
     - -2.63
     - 71
   * - ``u_former.g_seed_stage``
     - ``u_former.distance_q``
     - -1.25
     - 35
   * - ``u_regs.address_q``
     - ``u_regs.write_enable_q``, ``u_regs.read_select_q``
     - -0.99
     - 20

The overlap path runs from the input registers at the north edge through the
ghost comparison to the candidate registers on the east side, and about 3.5 ns
of it are two small gates driving long wires.

With the core reset registered in every unit (``place-6``), the estimate after
``repair_design`` is -1.19 ns and -35 ns of TNS at the slow corner, with 104
failing paths, and the fast corner has no setup miss:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - paths
   * - ``u_former.g_seed_stage``
     - ``u_former.distance_q``
     - -1.19
     - 38
   * - ``u_former.slot_q``
     - ``u_former.g_lane_operand``
     - -1.02
     - 22
   * - ``u_overlap.pending_valid_q``
     - ``u_overlap.decided_q``
     - -0.91
     - 1
   * - ``u_overlap.in_q``
     - ``u_lane0.cand_data`` to ``u_lane2.cand_data``
     - -0.39
     - 40

The reset distribution no longer appears among the failing paths. Hold at the fast corner was -0.20 ns,
mostly at the SRAM address and data pins, which need hold buffers after the clock
tree.

Congestion
----------

Routability-driven placement could not reach its congestion target. The final
weighted congestion was 1.16 (``place-1``), 1.12 (``place-2``) and 1.10
(``place-4``), with 12% to 13% of the tiles over capacity in the estimate. Global
routing will show whether this holds.

Keep-out check
--------------

``place-3`` stopped in the floorplan check: after global placement one cell's
centre lay inside station 2's 40 um keep-out, which the placer treats as a
density target rather than a wall. The check now judges cells on a legalized copy
of the database, as detailed placement will leave them, and ``place-4`` passed
all 69 checks.
