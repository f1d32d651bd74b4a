Release run 1.3
===============

The release 1.3 run built the block from a clean clone of commit
``3252a7e`` into ``/var/cache/tyne-mpa/r13/rel`` with an empty ``build/``.
That commit holds the views, the spare-cell report and the base digest of
the same layout, built before it (see Views below), and an empty
``signoff/pending``. The clone had a copy of the locked limits beside it,
as the working checkout has, so the ``lock`` check compared them. There::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8    04:07:59 to 06:21:59, exit 0
     make gds (inside)                       80 min 00 s, 8 threads
     make views (inside)                     14 min 38 s; spare_report, view_pins, view_timing, view_sdc PASS
     signoff run ... -j 8 --record (inside)  30 min 20 s, SIGNOFF PASS
     own checks (inside)                     9 min 01 s, 8 passed, 0 failed

It ran once, plainly, from the empty ``build/`` to the own checks, under
``script``; the lines from the views' checks on are
``runs/release_1_3_console.log``. Beside it ran the trial ECO on the same
layout in the clone described under Views (:doc:`eco_trial`).

Views
-----

The views, spare-cell report and digest committed in ``3252a7e`` come from
a clean clone of ``7547249`` built with ``make gds`` and ``make -j3 views``
on 8 threads. Its ECO stage stopped in the third round with RSZ-0074
(``repair_timing`` found the global route of ``net7871`` reaching 1 of its
4 pins), which then stopped the flow. Commit ``37adb26`` made the stage end
its rounds at such a round and keep the best of the earlier databases, and
the clone's stage was finished by the same selection (``flow/eco_best.py``
over the routed database and rounds 1 and 2, round 2 kept); ``make gds``
then wrote the GDS. The release run met the same stop in its own third
round and went on by the committed rule (below), and its views, spare-cell
report and digest equal the committed ones (``rebuilt`` passed).

Flow
----

Stage times (``flow/stage_times.py``), with the trial ECO's routing and
sign-off beside::

   synth        0 min 49 s
   floorplan    0 min 10 s
   place        5 min 45 s
   cts          6 min 41 s
   grt         14 min 34 s
   route       29 min 36 s
   eco         20 min 01 s
   gds          2 min 24 s
   total       80 min 00 s

Placement inserts the spares after scan stitching and before tie sharing
(``3_3_place_gp.log``, the placed checks)::

   Spare cells: 38 groups, 646 cells, 10480.0 um2, 1368 tie cells before sharing
   tie share: 7144 tie cells (51848 um2) before, 1005 after (7294 um2), at most 8 pins within 30.0 um
   Spare cells: dont_touch on 532 gates
   check_setup: 76 unclocked register pins of 646 unused spares set aside    (each of 4 modes)
   pass  chains hold 5148 of 5148 scan flops, 38 unused spare scan flops set aside

and is repaired to slow setup +0.014 ns. The tree step balances with
shared buffers and the 97th percentile (:doc:`clock_balance_tail`)::

   clock balance clk pass 1: groups 1091, mean arrival 2.721 to 3.541 ns, percentile 0.97 at 3.303 ns
   clock balance clk pass 1: 8 early groups held for their launch slack
   clock balance clk pass 1: 337 early groups delayed by a buffer on their parent net
   clock balance clk pass 4: groups 1091, mean arrival 2.845 to 3.541 ns, percentile 0.97 at 3.303 ns
   clock balance clk: 850 buffers
   clk slow registers 5055 latency_mean_ns 2.960 latency_min_ns 2.697 latency_max_ns 3.361 spread_ns 0.664

The tree stage ended at slow setup +0.047 ns after repair, global route at
-0.049 ns (no overflow), and the routed database at -0.051 ns setup and
-0.084 ns hold with 29 slew misses and one clock pin over the 0.20 ns
clock-path limit. The ECO stage (``timing_routed.txt``)::

   round1 before misses setup 1 hold 1 slew 29 capacitance 0 clock_slew 1
   round1 late port registers moved 3
   round1 cells 267 nets 545 clock_buffers 1
   round1 after slow setup_wns_ns 0.028 setup_tns_ns 0.00 hold_wns_ns 0.157 hold_tns_ns 0.00
   round1 after fast setup_wns_ns 1.700 setup_tns_ns 0.00 hold_wns_ns 0.068 hold_tns_ns 0.00
   round1 after misses setup 0 hold 0 slew 5 capacitance 0 clock_slew 1
   round2 late port registers moved 0
   round2 cells 10 nets 26 clock_buffers 1
   round2 after slow setup_wns_ns 0.019 setup_tns_ns 0.00 hold_wns_ns 0.160 hold_tns_ns 0.00
   round2 after fast setup_wns_ns 1.700 setup_tns_ns 0.00 hold_wns_ns 0.073 hold_tns_ns 0.00
   round2 after misses setup 0 hold 0 slew 5 capacitance 0 clock_slew 0

The third round began with the five slew misses that the flow's limits
count, and stopped in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout7872/X' and net 'net7871' at grid (752400, 291600): found route to 1 pins, expected 4
   eco round 3 did not pass, see build/orfs/logs/ihp-sg13g2/tyne_mpa/base/eco_round3.log; the stage keeps the best of the earlier databases
   eco_best:      routed: setup_wns -0.0506 hold_wns -0.0841 slew 29 capacitance 0 clock_slew 1
   eco_best:      eco_round1: setup_wns 0.0278 hold_wns 0.0683 slew 5 capacitance 0 clock_slew 1
   eco_best: best eco_round2: setup_wns 0.0193 hold_wns 0.0732 slew 5 capacitance 0 clock_slew 0

(the path in the second line is shortened here to the clone's root). The
stage kept round 2, the only candidate with no kind of sign-off miss.

The first round left one clock pin over the limit after its reroute, and
the second round's clock buffer cleared it at a cost of 9 ps of setup.
Round 1 also listed 122 port registers 0.45 to 0.61 ns after the mean at
its own estimate with no clock net of their gate within 100 um, and moved
three others; sign-off's ``clocks`` check, on its own extraction and
definition of port registers, found the worst 0.466 ns after the mean
(below).

Sign-off
--------

The release sign-off's console (``runs/release_1_3_console.log``) ends::

   SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels, faults, record

and the own checks after it::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 90%), 0 without a clock, 76 unused spare flops set aside, 6_final.odb
   utilization: PASS: 49.5% of the core without the 646 unused spares, 50.0% with them (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 0.956 ns, tree slew at most 0.158 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of build/orfs/results/ihp-sg13g2/tyne_mpa/base/6_final.def every 200 um
   power_ratios: PASS: idle 11.3%, quarter 35.1% of 68.64 mW, 6_final.odb
   8 passed, 0 failed

Every check passed; ``frozen``, ``levels``, ``faults`` and ``record`` had
nothing to judge (``record`` wrote its 18 figures to ``runs/signoff.csv``,
which is committed with this record). Check times on 8 cores (seconds from
the start of the run)::

   rebuilt 1, lock 1, design 2, size 11, structure 25, bench 34, placement 60,
   antenna 63, crossings 90, equiv 100, grid 109, coverage 153, parasitics 171,
   electrical 172, slack 175, corners 189, macros 234, clocks 328, constrained 328,
   exceptions 328, sdc 329, power 335, routing 344, gatesim 350, rtl 427,
   mutants 516, ir 524, lvs 614, drc 1819, goals 0

``rebuilt`` compared 9 committed views with those the run built: the LEF,
the three Liberty files (within 1%), the three SDCs, the spare-cell report
and the base digest. Items of note, from its
``build/signoff/tyne_mpa/report.json``::

   setup/func/slow_1p08V_125C 0.019338 ns, u_former.slot_q10[2]$_DFF_P_/Q to u_former.g_lane_operand[0].x3_q[5]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.073154 ns, u_lane1.u_lut.write_data_q[16]$_DFF_P_/Q to u_lane1.u_lut.u_macro/A_DIN[16]
   port_skew/func/slow_1p08V_125C/clk 0.4658 ns (at most 0.5), u_lane2.g_seed_stage[13].stage_q[6]$_DFF_P_/CLK at 3.397, mean 2.932; 0 of 317 port registers over
   port_skew/func/typ_1p20V_25C/clk 0.2861 ns (at most 0.5), the same register at 2.131, mean 1.845
   port_skew/func/fast_1p32V_m40C/clk 0.17859 ns (at most 0.5), the same register at 1.423, mean 1.245
   slew/func/typ_1p20V_25C 86.176 ps (at most 150), u_regs.state_q[4]$_DFF_P_/CLK; 0 of 5148 pins over
   drop/VDD 0.13217 % (at most 3), 1.59 mV; drop/VSS 0.074833 %, 0.898 mV
   power total 95.29 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C (clock 22.15 mW)
   goals power_mw 95.293 (at most 100); placed_cells 41998 (at most 43000)
   top/tyne_mpa compared 132877 instances, 41592 nets and 385 ports
   deck ran 862 KLayout rules
   mutants all 29 of 30 caught (3 proved equivalent, 3 set aside); control 20 of 20
   coverage lines 635 of 637, branches 174 of 177

The latest port register at the slow corner is late: the lane 2 seed
stages 13 to 16 lie in the tail above the balance step's 97th-percentile
window, 0.466 ns after the mean, 34 ps inside the limit. The own check
``clock_tree`` read the register spread at the slow corner with the derate
on the sign-off's SPEF as 0.956 ns (0.893 ns on a nominal extraction of
its own, in the build that made the views; release 1.2: 0.641 ns).

The sign-off's first line names the run's log folder with the build
machine's absolute path; that line is the sign-off command's own. The own
checks print paths relative to the project root.

What was not run
----------------

- ``make power``, the clock tree table (``clock_tree_release_1_3.txt``) and
  the ECO trial ran
  on the build that made the views (same component digest, same views), not
  in the release run's clone. The unit and clock pictures were drawn in
  both, from each build's DEF, and came out byte-equal.
- The full console log of the run (1.3 MB, with every command of the
  build) stays in the build area; ``runs/release_1_3_console.log`` holds
  its first line, the spare-cell report's verdict and everything from the
  views' checks on.
