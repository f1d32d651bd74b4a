Release run 1.2
===============

The release 1.2 run built the block from a clean clone of commit
``d2cd6b7`` (shared tie cells, tree buffers sized to their loads,
:doc:`clock_tree_power`) into ``/var/cache/tyne-mpa/r12/rel1`` with an
empty ``build/``. The clone had a copy of the locked limits beside it, as
the working checkout has, so the ``lock`` check compared them. There, in
this order::

   make signoff SIGNOFF_ARGS=--record        13:57:05 to 16:08:44, stopped (see below)
     make gds (inside)                       115 min 39 s, 8 threads
     make views (inside)                     15 min 40 s; view_pins, view_timing, view_sdc PASS
     signoff run ... -j 6 --record (inside)  stopped after rebuilt FAIL, lock, design
   signoff run ... --only placement,power,goals,rebuilt --out build/signoff/pre
   (views and emptied pending list committed on main as 92a4571, pulled into the clone)
   make signoff SIGNOFF_ARGS=--record        16:15:55 to 17:06:56, the release sign-off
   make power NUM_CORES=4                    beside the sign-off
   make unit_picture clock_picture           runs/units.png, runs/clock_tree.png
   make tree-table ...                       runs/clock_tree_release_1_2.txt
   make layout_figures LAYOUT_RUN=release-1.2   doc/layout_figures.rst

The first ``make signoff SIGNOFF_ARGS=--record`` built the GDS and the
views from the empty ``build/``, and its sign-off began. The committed
views were then still release 1.1's, and its first check said so::

   FAIL  rebuilt      1 of 7 items passed, 1 s

Rather than let that run spend an hour on checks whose verdict could only
be FAIL, it was stopped (``make: *** [Makefile:41: signoff] Terminated``).
A short run (``--only placement,power,goals,rebuilt``, its own ``--out``)
then read the new layout's goals: ``power_mw`` 97.584 mW (at most 100) and
``placed_cells`` 41,746 (at most 42,000) passed, so their pending rows were
removed. The views that the run had built and the empty pending list were
committed (``92a4571``) and pulled into the clone, and ``make signoff
SIGNOFF_ARGS=--record`` was run again, plainly, in the same clone. The GDS
and views were up to date, so it ran the views' checks, the whole sign-off
and the own checks on the build of ``d2cd6b7``. The commits pulled after
``d2cd6b7`` (``6c97c53``, ``3cbff98``, ``92a4571``) change documents,
records, pictures, the views under ``views/`` and ``signoff/pending``, none
of which a build step reads. Its console log is
``runs/release_1_2_console.log``.

A second clean clone of ``d2cd6b7`` with ``CLOCK_SIZE_LEVELS`` 0 (leaves
only) ran beside this one up to the first checks of its sign-off, and was
stopped once its power was known to be over the goal
(:doc:`clock_tree_power`).

Flow
----

Stage times (``flow/stage_times.py``), with the second clone beside::

   synth        0 min 47 s
   floorplan    0 min 10 s
   place        7 min 21 s
   cts         10 min 35 s
   grt         12 min 20 s
   route       42 min 51 s
   eco         39 min 07 s
   gds          2 min 26 s
   total      115 min 37 s

Placement shares the tie cells after scan stitching::

   tie share sg13g2_tiehi: 5202 cells (37754 um2) before, 743 after (5392 um2); 5202 pins in 743 groups
   tie share sg13g2_tielo: 574 cells (4166 um2) before, 77 after (559 um2); 574 pins in 77 groups
   tie share: 5776 tie cells (41920 um2) before, 820 after (5951 um2), at most 8 pins within 30.0 um

and is repaired to slow setup +0.027 ns (release 1.1: +0.034). The tree
step sizes the tree twice, feeds three stack crossings, balances and sizes
the SRAM clock buffers::

   clock sizes before: sg13g2_buf_16 1753
   clock sizes after: sg13g2_buf_2 972, sg13g2_buf_4 492, sg13g2_buf_8 75, sg13g2_buf_16 214; 1555 buffers at most 1 levels above the leaves sized, 16 upsized in the second pass; worst slew on their nets 0.175 ns (target 0.120)
   stack feed: 3 buffers
   clock slew: 5 buffers for pins over 0.160 ns   (then 1, 1, 1)
   clock sizes after: sg13g2_buf_2 985, sg13g2_buf_4 486, sg13g2_buf_8 82, sg13g2_buf_16 211; 1562 buffers at most 1 levels above the leaves sized, 27 upsized in the second pass; worst slew on their nets 0.159 ns (target 0.120)
   clock balance clk pass 1: groups 1079, mean arrival 2.481 to 3.313 ns, 99th percentile 3.274 ns
   clock balance clk pass 1: 12 early groups held for their launch slack
   clock balance clk pass 4: groups 1079, mean arrival 2.777 to 3.296 ns, 99th percentile 3.274 ns
   clock balance clk: 1543 buffers
   clk slow registers 5055 latency_mean_ns 2.925 latency_min_ns 2.636 latency_max_ns 3.127 spread_ns 0.491

The worst slew after sizing (0.175 ns, then 0.159 ns) is on nets whose
driver is already ``sg13g2_buf_16``; the slew repair buffers such pins.
The tree stage ended at slow setup -0.052 ns (release 1.1: -0.005), global
route at -0.036 ns (+0.005), the routed database at +0.005 ns with one hold
miss of -0.028 ns at fast. The ECO ran two rounds and kept the first::

   round1 before misses setup 0 hold 1 slew 24 capacitance 0 clock_slew 1
   round1 late port registers moved 0
   round1 cells 171 nets 364 clock_buffers 1
   round1 after slow setup_wns_ns 0.036 setup_tns_ns 0.00 hold_wns_ns 0.196 hold_tns_ns 0.00
   round1 after fast setup_wns_ns 1.742 setup_tns_ns 0.00 hold_wns_ns 0.072 hold_tns_ns 0.00
   round1 after misses setup 0 hold 0 slew 2 capacitance 0 clock_slew 0
   round2 cells 5 nets 14 clock_buffers 0
   round2 after slow setup_wns_ns 0.034 setup_tns_ns 0.00 hold_wns_ns 0.196 hold_tns_ns 0.00
   eco_best: best eco_round1: setup_wns 0.0362 hold_wns 0.072 slew 2 capacitance 0 clock_slew 0

Sign-off
--------

The release sign-off's console (``runs/release_1_2_console.log``) ends::

   SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels, faults, record

and the own checks after it::

   8 passed, 0 failed

Every check passed; ``frozen``, ``levels``, ``faults`` and ``record`` had
nothing to judge (``record`` wrote its 18 figures to ``runs/signoff.csv``,
which is committed with this record)::

   lock pass, rebuilt pass, design pass, size pass, structure pass, antenna pass,
   placement pass, crossings pass, bench pass, grid pass, coverage pass, equiv pass,
   parasitics pass, electrical pass, slack pass, corners pass, routing pass,
   macros pass, clocks pass, constrained pass, exceptions pass, sdc pass, power pass,
   gatesim pass, ir pass, lvs pass, rtl pass, mutants pass, drc pass (2566 s),
   goals pass, frozen n/a, levels n/a, faults n/a, record n/a

Items of note, from its ``build/signoff/tyne_mpa/report.json``::

   setup/func/slow_1p08V_125C 0.036176 ns, u_former.slot_q10[2]$_DFF_P_/Q to u_former.g_lane_operand[1].x3_q[0]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.072026 ns, u_overlap.ovl_out_data[6]$_SDFF_PP0_/Q to u_lane0.rows_q[63]$_DFF_P_/SCD
   port_skew/func/slow_1p08V_125C/clk 0.34432 ns (at most 0.5), u_overlap.in_valid_q$_SDFF_PN0_/CLK at 2.555, mean 2.9; 0 of 317 port registers over
   port_skew/func/typ_1p20V_25C/clk 0.20374 ns (at most 0.5), the same register at 1.622, mean 1.826
   port_skew/func/fast_1p32V_m40C/clk 0.10808 ns (at most 0.5), the same register at 1.124, mean 1.232
   slew/func/typ_1p20V_25C 112.56 ps (at most 150), u_former.pair_valid_q9[14]$_SDFF_PN0_/CLK; 0 of 5148 pins over
   drop/VDD 0.1225 % (at most 3), 1.47 mV; drop/VSS 0.091833 %, 1.1 mV
   power total 97.58 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   goals power_mw 97.584 (at most 100); placed_cells 41746 (at most 42000)
   top/tyne_mpa compared 133033 instances, 41387 nets and 385 ports
   deck ran 862 KLayout rules

The latest port register at slow is now an early one:
``u_overlap.in_valid_q`` is clocked 0.344 ns before the mean, where release
1.1's worst was 0.226 ns after it. Read afterwards from the final
database and the slow SPEF: it sits with five other registers
(``u_overlap.pending_valid_q[12]`` to ``[15]``, ``station1_reset_n``) on
``clknet_5_14_0_clk_regs``, driven straight by the tree buffer
``clkbuf_5_14_0_clk_regs`` at 2.68 ns, with no balance buffer in front,
though the group lies more than the 0.25 ns window before the late
registers. The balance step leaves such a group alone only when it holds
it for its launch slack, which it reads before the tree stage's timing
repair; after repair and routing the paths from and to
``u_overlap.in_valid_q`` have 1.76 ns and 1.07 ns of setup slack. Reading
the launch slack after a first repair would likely have balanced it; that
was not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - verdict
     - PASS
     - PASS
   * - setup, slow corner, every mode
     - +0.036 ns
     - +0.025 ns
   * - hold, fast corner
     - +0.072 ns
     - +0.077 ns
   * - port skew, worst port register, slow / typical / fast
     - 0.344 / 0.204 / 0.108 ns
     - 0.226 / 0.144 / 0.096 ns
   * - mean ``clk`` register arrival (insertion), slow / typical / fast
     - 2.900 / 1.826 / 1.232 ns
     - 2.639 / 1.690 / 1.166 ns
   * - sign-off clock skew figure
     - 0.611 ns
     - 0.664 ns
   * - register clock slew at typical
     - 112.6 ps
     - 87.5 ps
   * - worst clock-tree pin (own check, sign-off SPEF)
     - 0.157 ns
     - 0.150 ns
   * - register arrival spread with the derate (own check), slow /
       typical / fast
     - 0.641 / 0.368 / 0.244 ns
     - 0.697 / 0.442 / 0.308 ns
   * - DRC, LVS, router, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - drop VDD / VSS
     - 0.12% / 0.09%
     - 0.16% / 0.12%
   * - power (sign-off ``power``), of it clock
     - 97.58 mW, 24.53 mW
     - 116.67 mW
   * - placed cells (sign-off), of them tie cells
     - 41,746, 820
     - 45,655, 5,776
   * - utilization
     - 49.7%
     - 53.5%
   * - wire length
     - 2.264 m
     - 2.304 m

Own checks
----------

From the own checks that ``make signoff`` ran after the sign-off::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 90%), 6_final.odb
   utilization: PASS: 49.7% of the core (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 0.641 ns, tree slew at most 0.157 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of .../6_final.def every 200 um
   power_ratios: PASS: idle 11.2%, quarter 34.9% of 70.93 mW, 6_final.odb
   8 passed, 0 failed

``clock_tree`` by corner (``clk``, 5,055 register clock pins, sign-off
SPEF, 5% late derate)::

   corner           min ns   mean ns    max ns   skew ns
   slow_1p08V_125C   2.680     3.045     3.322     0.641
   typ_1p20V_25C     1.701     1.917     2.069     0.368
   fast_1p32V_m40C   1.173     1.294     1.417     0.244
   SRAM clock pins: slow 1.897 to 2.256 ns, typical 1.202 to 1.427 ns, fast 0.818 to 0.966 ns
   widest spread: earliest u_overlap.pending_valid_q[15]$_SDFF_PN0_/CLK, latest u_former.g_outer[1].g_slot[3].g_point[0].x_q[7]$_DFF_P_/CLK

Utilization is 49.7%, within the own check's window of 49% to 55% by 0.7
points: the tie cells took 36,000 um2 out of the frozen outline.

Power at three loads is in :doc:`power_release_1_2`, and the tree by level
and cell in :doc:`clock_tree_power`.

What is open
------------

Nothing is open in sign-off and the pending list is empty. Not done or not
met:

- The register arrival spread at the slow corner is 0.641 ns with the
  derate, better than release 1.1's 0.697 ns but not the 0.35 ns aimed at.
- Port skew at slow rose from 0.226 to 0.344 ns (0.5 ns allowed), on a
  group that the balance step held early for a launch slack read before
  the tree stage's repair (above).
- Insertion at the slow corner rose from 2.639 to 2.900 ns: the sized leaves
  are slower, and the tree builder's 25 levels, with its delay chains in
  the trunk, were kept; the release does not reduce the number of levels.
- The ECO's clock buffers stay ``sg13g2_buf_8`` (one was added in this
  run): sizing them on the routed database with ``replace_cell`` would drop
  the extracted parasitics of the net that feeds them.
- Register clock slew at typical rose from 87.5 to 112.6 ps (150 ps
  allowed), and the worst clock-tree pin from 0.150 to 0.157 ns (0.20 ns).
