Flow runs
=========

Placement
---------

Each row is one run of the flow on the full RTL with ``make place`` on 8 threads,
when the place stage still ended after global placement and scan stitching.
Setup slack is at the slow corner in functional mode with 5% derates and ideal
clocks, hold at the fast corner. Right after global placement nothing is
buffered, so each run also gives the estimate after ``repair_design`` on a
legalized copy (the second figure of a pair). Overflow is the share of tiles over capacity in
the placer's congestion estimate. These runs were not routed, so there is no DRC
count. Area is that of the standard cells and SRAMs in the core.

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

Layout
------

Each row is one stage run on 8 threads (``make place``, ``make cts``, ``make grt``,
``make route``, ``make eco``, ``make gds``), each from the database that the row
above it saved. Slack is in the flow mode (``flow/sdc/flow.sdc``: functional
periods, ``scan_en`` and ``test_mode`` free) with 5% derates; setup at the slow
corner, hold as slow / fast. Clocks are ideal at placement and propagated from
the tree on. Parasitics are the placement estimate up to the tree, the global
route's at global route, and extracted after routing. Overflow is the global
router's; DRC is the detailed router's count. Area is that of the cells and
SRAMs in the core, from ``report_design_area``.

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
   * - place-7
     - placement, repaired and legal
     - -0.009
     - -0.01
     - -0.451 / -0.201
     - 12.8% of tiles (placer)
     - not routed
     - 997,745, 47%
     - :doc:`place_finish`
   * - cts-1
     - clock tree, repaired
     - -0.109
     - -0.11
     - 0.092 / 0.039
     - not routed
     - not routed
     - 1,088,070, 52%
     - :doc:`cts_sram_clocks`
   * - grt-1
     - stopped in hold repair at global route
     - -0.179
     - -0.2
     - -0.655 (before hold repair)
     - 0
     - not routed
     - not measured
     - :doc:`grt_repair`
   * - cts-2
     - clock tree, own SRAM clock buffers, repaired
     - -0.123
     - -0.12
     - 0.092 / 0.038
     - not routed
     - not routed
     - 1,086,350, 52%
     - :doc:`cts_sram_clocks`
   * - grt-2
     - global route, repaired, antennas
     - -0.762
     - -2.55
     - 0.186 / 0.047
     - 0
     - not routed
     - 1,095,874, 52%
     - :doc:`grt_repair`
   * - route-1
     - stopped in detailed routing, pass 9
     - not measured
     - not measured
     - not measured
     - 0
     - 25, stuck from pass 7
     - 1,095,874, 52%
     - :doc:`route_pin_edge`
   * - place-8
     - placement, repaired and legal
     - 0.000
     - 0.00
     - -0.461 / -0.201
     - 12.4% of tiles (placer)
     - not routed
     - 1,004,127, 48%
     - :doc:`place_finish`
   * - cts-3
     - clock tree, repaired
     - 0.012
     - 0.00
     - 0.066 / 0.037
     - not routed
     - not routed
     - 1,094,208, 52%
     - :doc:`cts_sram_clocks`
   * - grt-3
     - global route, repaired, antennas
     - -0.596
     - -0.72
     - 0.092 / 0.029
     - 0
     - not routed
     - 1,104,323, 52%
     - :doc:`grt_repair`
   * - route-2
     - detailed route, antennas, fill
     - -1.377
     - -2.23
     - 0.089 / -0.010
     - 0
     - 0
     - 1,104,323, 52% before fill
     - :doc:`route_pin_edge`
   * - eco-1
     - repairs done, rerouting 287 nets (not finished when written)
     - not finished
     - not finished
     - not finished
     - not finished
     - not finished
     - not measured
     - :doc:`eco_first`

   * - place-9
     - placement, repaired and legal, wire capacitance by corner
     - 0.025
     - 0.00
     - -0.473 / -0.219
     - not measured
     - not routed
     - 1,004,031, 48%
     - :doc:`signoff_first`
   * - cts-4
     - clock tree, repaired
     - -0.452
     - -0.45
     - 0.010 / 0.012
     - not routed
     - not routed
     - 1,093,578, 52%
     - :doc:`signoff_first`
   * - grt-4
     - global route, repaired, antennas
     - -0.463
     - -0.70
     - 0.064 / 0.041
     - 0
     - not routed
     - 1,109,346, 53%
     - :doc:`signoff_first`
   * - route-3
     - detailed route, antennas, fill
     - -0.359
     - -0.62
     - 0.016 / -0.024
     - 0
     - 0
     - 1,109,346, 53% before fill
     - :doc:`eco_second`
   * - eco-4
     - ECO, one round, GDS
     - -0.376
     - -0.38
     - 0.130 / -0.109
     - 0
     - 0
     - not measured
     - :doc:`eco_second`
   * - place-10
     - placement, repaired and legal
     - -4.414
     - -170.86
     - -0.443 / -0.209
     - 12.6% of tiles (placer)
     - not routed
     - 1,014,638, 48%
     - :doc:`clock_tree_rebuilt`
   * - cts-5
     - clock tree, split gates, slew buffers, balance, repaired
     - -0.007
     - -0.01
     - 0.113 / 0.034
     - not routed
     - not routed
     - 1,109,297, 53%
     - :doc:`clock_tree_rebuilt`
   * - grt-5
     - global route, repaired, antennas
     - -0.010
     - -0.01
     - 0.153 / 0.010
     - 0
     - not routed
     - 1,123,728, 53%
     - :doc:`clock_tree_rebuilt`
   * - route-4
     - detailed route, antennas, fill
     - 0.126
     - 0.00
     - -0.006 / -0.067
     - 0
     - 0
     - 1,123,777, 53% before fill
     - :doc:`eco_rounds`
   * - eco-5
     - ECO, three rounds, GDS
     - 0.122
     - 0.00
     - 0.111 / -0.008
     - 0
     - 0
     - 1,128,104, 54%
     - :doc:`eco_rounds`
   * - place-11
     - placement, repaired and legal
     - 0.034
     - 0.00
     - -0.443 / -0.209
     - 12.6% of tiles (placer)
     - not routed
     - 1,014,342, 48%
     - :doc:`release_1_0`
   * - cts-8
     - clock tree, split gates, stack crossings, slew buffers, balance, repaired
     - -0.007
     - -0.01
     - 0.113 / 0.024
     - not routed
     - not routed
     - 1,109,786, 53%
     - :doc:`release_1_0`
   * - grt-6
     - global route, repaired, antennas
     - -0.065
     - -0.11
     - 0.139 / 0.051
     - 0
     - not routed
     - 1,122,816, 53%
     - :doc:`release_1_0`
   * - route-5
     - detailed route, antennas, fill
     - -0.078
     - -0.08
     - 0.035 / -0.064
     - 0
     - 0
     - 1,122,881, 53% before fill
     - :doc:`release_1_0`
   * - eco-8
     - ECO, three rounds (the second kept), GDS
     - 0.016
     - 0.00
     - 0.204 / 0.081
     - 0
     - 0
     - see :doc:`release_1_0`
     - :doc:`release_1_0`
   * - cts-9
     - clock tree with the stack feed (trial on ``place-11``)
     - -0.005
     - -0.01
     - 0.138 / 0.037
     - not routed
     - not routed
     - 1,110,331, 53%
     - :doc:`clock_tree_rebuilt`
   * - eco-9
     - ECO (trial, 4 threads, on the trial's routed database), GDS
     - 0.025
     - 0.00
     - 0.207 / 0.077
     - 0
     - 0
     - see :doc:`release_1_1`
     - :doc:`clock_tree_rebuilt`
   * - place-12
     - placement, repaired and legal
     - 0.034
     - 0.00
     - -0.443 / -0.209
     - 12.6% of tiles (placer)
     - not routed
     - 1,014,342, 48%
     - :doc:`release_1_1`
   * - cts-10
     - clock tree, split gates, stack feed, slew buffers, balance, repaired
     - -0.005
     - -0.01
     - 0.138 / 0.037
     - not routed
     - not routed
     - 1,110,331, 53%
     - :doc:`release_1_1`
   * - grt-7
     - global route, repaired, antennas
     - 0.005
     - 0.00
     - 0.167 / 0.051
     - 0
     - not routed
     - 1,122,850, 53%
     - :doc:`release_1_1`
   * - route-6
     - detailed route, antennas, fill
     - -0.105
     - -0.11
     - 0.114 / -0.005
     - 0
     - 0
     - 1,122,921, 53% before fill
     - :doc:`release_1_1`
   * - eco-10
     - ECO, two rounds (the first kept), GDS
     - 0.025
     - 0.00
     - 0.207 / 0.077
     - 0
     - 0
     - see :doc:`release_1_1`
     - :doc:`release_1_1`
   * - place-13
     - placement with shared tie cells, repaired and legal
     - 0.027
     - 0.00
     - -0.429 / -0.205
     - 12.6% of tiles (placer)
     - not routed
     - 978,400, 46%
     - :doc:`release_1_2`
   * - cts-11
     - clock tree sized one level above the leaves (B), balance with launch slack, repaired
     - -0.052
     - -0.05
     - 0.161 / 0.041
     - not routed
     - not routed
     - 1,030,744, 49%
     - :doc:`release_1_2`
   * - grt-8
     - global route, repaired, antennas
     - -0.036
     - -0.04
     - 0.114 / 0.045
     - 0
     - not routed
     - 1,044,243, 50%
     - :doc:`release_1_2`
   * - route-7
     - detailed route, antennas, fill
     - 0.005
     - 0.00
     - 0.032 / -0.028
     - 0
     - 0
     - 1,044,298, 50% before fill
     - :doc:`release_1_2`
   * - eco-11
     - ECO, two rounds (the first kept), GDS
     - 0.036
     - 0.00
     - 0.196 / 0.072
     - 0
     - 0
     - see :doc:`release_1_2`
     - :doc:`release_1_2`
   * - cts-12
     - clock tree sized at the leaves only (A), otherwise as cts-11
     - -0.075
     - -0.08
     - 0.156 / 0.048
     - not routed
     - not routed
     - 1,034,313, 49%
     - :doc:`clock_tree_power`
   * - grt-9
     - global route, repaired, antennas
     - -0.018
     - -0.03
     - 0.192 / 0.049
     - 0
     - not routed
     - 1,047,268, 50%
     - :doc:`clock_tree_power`
   * - route-8
     - detailed route, antennas, fill
     - 0.009
     - 0.00
     - 0.109 / 0.007
     - 0
     - 0
     - 1,047,322, 50% before fill
     - :doc:`clock_tree_power`
   * - eco-12
     - ECO, one round that fixed (the second found nothing), GDS
     - 0.099
     - 0.00
     - 0.208 / 0.068
     - 0
     - 0
     - power 100.056 mW, over the goal
     - :doc:`clock_tree_power`
   * - place-14
     - placement with 646 spares after scan stitching, shared tie cells, repaired and legal
     - 0.014
     - 0.00
     - -0.427 / -0.203
     - 12.6% of tiles (placer)
     - not routed
     - 990,121, 47%
     - :doc:`release_1_3`
   * - cts-13
     - clock tree, balance buffers shared and hung from the 97th percentile, repaired
     - 0.047
     - 0.00
     - 0.115 / 0.038
     - not routed
     - not routed
     - 1,035,282, 49%
     - :doc:`release_1_3`
   * - grt-10
     - global route, repaired, antennas
     - -0.049
     - -0.05
     - 0.102 / 0.047
     - 0
     - not routed
     - 1,048,249, 50%
     - :doc:`release_1_3`
   * - route-9
     - detailed route, antennas, fill
     - -0.051
     - -0.05
     - -0.084 / -0.032
     - 0
     - 0
     - 1,048,315, 50% before fill
     - :doc:`release_1_3`
   * - eco-13
     - ECO, two rounds (the second kept; the third stopped with RSZ-0074), GDS
     - 0.019
     - 0.00
     - 0.160 / 0.073
     - 0
     - 0
     - see :doc:`release_1_3`
     - :doc:`release_1_3`
   * - place-15
     - placement of the release 1.4 RTL, pins from the release 1.3 abstract, 646 spares, shared tie cells, repaired and legal
     - -0.015
     - -0.01
     - -0.436 / -0.206
     - 12.3% of tiles (placer)
     - not routed
     - 993,825, 47%
     - :doc:`release_1_4`
   * - cts-14
     - clock tree, balance buffers shared and hung from the 97th percentile, repaired
     - 0.026
     - 0.00
     - 0.096 / 0.041
     - not routed
     - not routed
     - 1,034,507, 49%
     - :doc:`release_1_4`
   * - grt-11
     - global route, repaired, antennas
     - -0.100
     - -0.17
     - 0.073 / 0.029
     - 0
     - not routed
     - 1,049,164, 50%
     - :doc:`release_1_4`
   * - route-10
     - detailed route, antennas, fill
     - 0.283
     - 0.00
     - 0.032 / 0.015
     - 0
     - 0
     - 1,049,251, 50% before fill
     - :doc:`release_1_4`
   * - eco-14
     - ECO, one round (slew and clock-pin repair, the listed spare tie flipped and its net routed again; the second round found nothing), GDS
     - 0.274
     - 0.00
     - 0.185 / 0.070
     - 0
     - 0
     - see :doc:`release_1_4`
     - :doc:`release_1_4`

From ``place-9`` on, the stage scripts scale the wire capacitance by corner
(``flow/rc.tcl``), so these rows are not comparable with the ones above them.
In ``cts-4``, ``grt-4``, ``route-3`` and ``eco-4`` the worst setup path is
``rst_n`` through the test bypass into ``u_core_reset_seen``, which the flow
mode times and no sign-off mode does (see :doc:`signoff_first`). The rebuild
from synthesis to the GDS (``place-9`` to ``eco-4``) took 107 min 24 s:
synthesis 1 min 21 s, floorplan 16 s, placement 7 min 20 s, clock tree
1 min 28 s, global route 10 min 27 s, detailed route with fill 54 min 01 s,
ECO 30 min 07 s and GDS 2 min 24 s.

``place-10`` to ``grt-5`` are the third rebuild, from synthesis at commit
``c01bb0a`` (the grid with Metal5 straps over the cells, the flow constraints
that time only sign-off's reset paths, long nets buffered at placement). Its
placement repair saw a bound of 7.27 ns on every path from ``cfg_rst_n``,
hence -4.414 ns: the floorplan's SDC, written after scan replacement had made
new flop objects, had lost the ``-to`` of the bound into ``cfg_rst_n``'s
synchronizer. Commit ``af35617`` dropped that bound from the flow mode
(``cfg_rst_n`` keeps its clocked budget) and resets any exception from the
pin before the tree step reads the SDC again. The synthesized, floorplanned
and placed databases were kept, since the change touched only that one
exception, and ``cts-5`` on was rebuilt. Stage times: synthesis 1 min 08 s,
floorplan 17 s, placement 9 min 31 s, clock tree 2 min 37 s, global route
13 min 47 s.

``place-11`` to ``eco-8`` are the release run, from a clean clone of
commit ``9e6d422`` (:doc:`release_1_0`). Its floorplan SDC keeps every
exception of the flow mode, which names no flop any more, so placement was
repaired against the right bounds (setup +0.034 ns, where ``place-10`` saw
-4.414 ns from the lost ``-to``). The tree step adds the stack crossings
and the SRAM clock sources on their pin side. ``cts-6`` and ``cts-7`` were
trials of the tree step on the third rebuild's placement, and ``eco-6`` and
``eco-7`` tests of the ECO stage on its routed database, all outside the
flow (:doc:`clock_tree_rebuilt`, :doc:`eco_rounds`).

``cts-9`` and ``eco-9`` are the trial of the stack feed on the release
run's placement, outside the flow, with global and detailed route between
them on 7 threads (:doc:`clock_tree_rebuilt`). ``place-12`` to ``eco-10``
are the release 1.1 run, from a clean clone of commit ``a544c2a``, which has
the stack feed in the tree step (:doc:`release_1_1`). Its placement equals
``place-11``, and its tree, global route and detailed route gave the same
timing files as the trial. Its sign-off run ended PASS.

``place-13`` to ``eco-11`` are the release 1.2 run, from a clean clone of
commit ``d2cd6b7`` (:doc:`release_1_2`): tie cells shared after global
placement, and the tree's buffers up to one level above the leaves sized to
their loads. ``cts-12`` to ``eco-12`` ran beside it from a second clean
clone of the same commit with ``CLOCK_SIZE_LEVELS`` 0 (leaves only); its
placement equals ``place-13``. Its power came out just over the goal, so
it was not taken (:doc:`clock_tree_power`). The tree-stage variants that
chose between them ran ``make cts`` alone on ``place-13``'s database and
are in :doc:`clock_tree_power`. In both runs ``route`` rows give the routed
database's figures as the ECO's first round read them (extracted wires).

``place-7`` took 7 min 39 s from a clean build: synthesis 1 min 17 s, floorplan
19 s and placement 6 min 03 s. ``cts-2`` took 1 min 40 s and ``grt-2`` 8 min 21 s,
of which pin access 3 min 19 s and the repair hook 3 min 32 s. The rerun from
synthesis to the routed database (``place-8`` to ``route-2``) took 72 min 49 s:
synthesis 1 min 16 s, floorplan 18 s, placement 10 min 05 s, clock tree
1 min 49 s, global route 7 min 48 s and detailed route with fill 51 min 33 s.

``place-14`` to ``eco-13`` are the release 1.3 run, from a clean clone of
commit ``3252a7e`` (:doc:`release_1_3`): 38 spare groups inserted after
scan stitching and before tie sharing, and the clock tree's balance
buffers shared between early groups and hung from the 97th percentile of
the registers' arrivals. The build that made its committed views, a clean
clone of ``7547249``, gave the same timing files and stage databases up to
the ECO (the detailed route's database has the same hash in both logs). In
``route-9`` the figures are the routed database's as the ECO's first round
read them (extracted wires).

``place-15`` to ``eco-14`` are the release 1.4 build (:doc:`release_1_4`):
the RTL with each seed's register values carried and the tail reset, in the
frozen outline, with every signal pin placed from the release 1.3 abstract.
They come from a clean clone of ``91d210a`` whose ECO stage ran again at
``45aeaa2``; the release clone of ``45aeaa2`` built the same stages (see the
record). In ``route-10`` the figures are the routed database's as the ECO's
first round read them (extracted wires), so they are better than the global
route's estimate.

The first build of release 1.3, with spare cells, ran from a clean clone of
commit ``8b5884b`` (:doc:`spares_first`). Its placement repair ended at
+0.014 ns, the tree stage at +0.074 ns after repair with 3,133 balance
buffers, global route at -0.032 ns after repair, and the ECO's second round
at +0.074 ns setup and +0.057 ns hold. It misses both goals of the limits,
44,211 placed cells and 102.52 mW, because of the clock tree.

Other records:

- :doc:`spares_first` records the first build with spare cells and why its
  clock tree grew.
- :doc:`eco_trial` records the trial of the metal-only ECO stage on the
  release 1.3 layout, and the first trial on that build.

- :doc:`signoff_first`, :doc:`signoff_second` and :doc:`signoff_third` are the whole sign-off runs,
  :doc:`release_1_0` is the release 1.0 run and :doc:`release_1_1` the
  release 1.1 run, each from a clean clone.
- :doc:`release_1_4` records the release 1.4 run, from a clean clone, and
  :doc:`power_release_1_4` the power of its layout at idle, 25% and full load;
  :doc:`ghost_cancellation` the bench runs of the ghost-cancellation change
  on the release 1.3 RTL and on each step of the mend.
- :doc:`release_1_3` records the release 1.3 run, from a clean clone, and
  :doc:`power_release_1_3` the power of its layout at idle, 25% and full load.
- :doc:`clock_balance_tail` records the balance change of release 1.3.
- :doc:`release_1_2` records the release 1.2 run, from a clean clone.
- :doc:`power_release_1_2` gives the power of the release 1.2 run at idle, 25% and full
  load, at the typical and slow corners.
- :doc:`clock_tree_power` tabulates the clock tree of release 1.1 by level and cell with
  its power, and records the tree variants and the tree of release 1.2.
- :doc:`power_release_1_1` gives the power of the release 1.1 run at idle, 25% and full
  load, at the typical and slow corners, and :doc:`power_release_1_0` that of release 1.0.
- :doc:`eco_second` records the ECO with corner-scaled parasitics.
- :doc:`pdn_metal5` explains why Metal5 straps run over the SRAMs only.
- :doc:`check_floorplan_flipped` shows the floorplan check failing on a flipped SRAM.
- :doc:`check_place_faults` shows the placed checks failing on a bad constraint, a
  missing output delay and a displaced SRAM.
- :doc:`views_full2` lists the hand-off views of ``full-2`` and shows each of their
  checks failing on a damaged view.
- :doc:`power_full3` gives the power of ``full-3`` at idle, 25% and full load, at
  the typical and slow corners.
- :doc:`clock_tree_rebuilt` records the clock tree trials and the tree of the third rebuild.
- :doc:`eco_rounds` records the ECO in rounds.
- :doc:`eco_trial` records the trial of the metal-only ECO stage on the spare cells.
- :doc:`pdn_metal5_cells` records the Metal5 straps over the cells.
- :doc:`power_full2` gives the power of ``full-2`` at idle, 25% and full load, at
  the typical and slow corners.

``eco-2`` (``make gds`` after ``route-2``, 31 min 18 s on 8 threads) repaired
125 cells and routed 287 nets again to 0 router violations, then wrote the GDS.
From ``build/tyne_mpa/timing_routed.txt``, written by ``flow/eco.tcl``::

   routed misses setup 1 hold 1 slew 105 capacitance 0
   eco slow setup_wns_ns -0.000 setup_tns_ns -0.00 hold_wns_ns 0.082 hold_tns_ns 0.00
   eco fast setup_wns_ns 1.340 setup_tns_ns 0.00 hold_wns_ns 0.045 hold_tns_ns 0.00
   eco misses setup 1 hold 0 slew 11 capacitance 0

The figures after the ECO come from an extraction in the ECO's session at
nominal capacitance, and 11 nets remained over the flow's 1.0 ns slew limit.
The whole sign-off run on this GDS is ``full-1`` (:doc:`signoff_first`).
