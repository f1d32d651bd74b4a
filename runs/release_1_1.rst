Release run 1.1
===============

The release 1.1 run rebuilt the block from a clean clone of commit
``a544c2a`` (the clock tree's feed of ungated sinks across an SRAM stack
from their own side, :doc:`clock_tree_rebuilt`) into
``/var/cache/tyne-mpa/release2/src`` with an empty ``build/``, and ran
there, in this order::

   make gds                                         138 min 07 s, 8 threads
   make views                                       18 min 18 s
   signoff run ... --only clocks,slack,electrical   own --out, to set the pending list
   (views and empty pending list committed on main as 9567821, pulled into the clone)
   signoff run signoff/tyne_mpa.toml -j 8 --record  51 min 53 s, see below
   make own-checks                                  9 min 48 s
   make power NUM_CORES=2                           beside the sign-off
   make unit_picture clock_picture                  runs/units.png, runs/clock_tree.png
   make layout_figures LAYOUT_RUN=release-1.1       doc/layout_figures.rst

The clone had a copy of the locked limits beside it, as the working
checkout has, so the ``lock`` check compared them. The commits pulled into
the clone after ``a544c2a`` (``dd404e0``, ``d4c4b1c``, ``9567821``) change
only ``doc/plan.rst``, a run record, the views under ``views/`` and
``signoff/pending``, none of which a build step reads, so the whole
sign-off ran on the build of ``a544c2a``.

The sign-off was started as ``make -n signoff SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` by mistake, for a dry listing. Since the recipe
calls ``$(MAKE)``, make ran it: the GDS and views were up to date, so the
recipe's first command, ``signoff run signoff/tyne_mpa.toml -j 8
--record``, ran in full, while its second, ``make own-checks``, inherited
``-n`` and only listed its commands. The own checks were then run with
``make own-checks`` on the same build. The two commands are the whole of
``make signoff``'s recipe. The console lines of the sign-off run were lost
to a pipe; its verdict and items are taken from its
``build/signoff/tyne_mpa/report.json``.

Flow
----

Stage times (``flow/stage_times.py``)::

   synth        1 min 16 s
   floorplan    0 min 16 s
   place        9 min 31 s
   cts          3 min 34 s
   grt         20 min 02 s
   route       52 min 32 s
   eco         47 min 43 s
   gds          3 min 13 s

Placement repeats ``place-11`` of release 1.0 exactly (slow setup +0.034
ns after repair). The tree step fed the five sinks across the lane SRAM
stack from their own side, and no buffer was needed at the stack's end::

   stack feed: 3 pins of clknet_5_28_0_clk_regs by clock_feed_0 from delaybuf_35_clk, 208 um away
   stack feed: 1 pins of clknet_5_24_0_clk_regs by clock_feed_1 from delaybuf_37_clk, 64 um away
   stack feed: 1 pins of clknet_2_2_0_clk_regs by clock_feed_2 from delaybuf_39_clk, 54 um away
   stack feed: 3 buffers
   stack crossing: 0 buffers

The tree, global route and detailed route gave the same timing files as
the trial of :doc:`clock_tree_rebuilt`, which had run them on 7 threads.
The ECO ran two rounds. The second changed no count of misses, so the
stage stopped and kept the first (``flow/eco_best.py``)::

   round1 before misses setup 1 hold 1 slew 35 capacitance 0 clock_slew 1
   round1 late port registers moved 18
   round1 cells 294 nets 635 clock_buffers 1
   round1 after slow setup_wns_ns 0.025 setup_tns_ns 0.00 hold_wns_ns 0.207 hold_tns_ns 0.00
   round1 after fast setup_wns_ns 1.620 setup_tns_ns 0.00 hold_wns_ns 0.077 hold_tns_ns 0.00
   round1 after misses setup 0 hold 0 slew 1 capacitance 0 clock_slew 0
   round2 cells 8 nets 32 clock_buffers 0
   round2 after slow setup_wns_ns 0.016 setup_tns_ns 0.00 hold_wns_ns 0.213 hold_tns_ns 0.00
   round2 after misses setup 0 hold 0 slew 1 capacitance 0 clock_slew 0
   eco_best:      routed: setup_wns -0.1053 hold_wns -0.005 slew 35 capacitance 0 clock_slew 1
   eco_best: best eco_round1: setup_wns 0.0254 hold_wns 0.077 slew 1 capacitance 0 clock_slew 0
   eco_best:      eco_round2: setup_wns 0.0158 hold_wns 0.0765 slew 1 capacitance 0 clock_slew 0

The one slew left is over the flow's 1.0 ns limit and under the library's,
which sign-off applies (``electrical`` passed). The ECO could not move one
late register, ``u_former.pair_valid_q9[9]`` (0.544 ns after the mean by
the ECO's count), for want of a clock net with room within 100 um. It is
not on a port path in sign-off's sense, and it is the latest register in
own check ``clock_tree`` (3.300 ns at slow with the derate).

Sign-off
--------

The short run ``signoff run --only clocks,slack,electrical --out
build/signoff/pre`` on the new GDS passed every item but the two pending
rows of port skew, which now had nothing under them. They were removed,
leaving ``signoff/pending`` empty. The whole run's ``report.json`` gives
the verdict ``PASS``, with every check passed except ``frozen``,
``levels``, ``faults`` and ``record``, which had nothing to judge (N/A)::

   lock pass, design pass, bench pass, coverage pass, mutants pass, gatesim pass,
   size pass, equiv pass, rtl pass, structure pass, crossings pass, frozen n/a,
   placement pass, macros pass, grid pass, routing pass, antenna pass, power pass,
   ir pass, drc pass (3112 s of the 3113), lvs pass, corners pass, parasitics pass, slack pass,
   clocks pass, electrical pass, sdc pass, constrained pass, exceptions pass,
   rebuilt pass, levels n/a, goals pass, faults n/a, record n/a

``record`` wrote its 18 figures to ``runs/signoff.csv``, which is committed
with this record. Items of note::

   setup/func/slow_1p08V_125C 0.025453 ns, u_former.slot_q10[3]$_DFF_P_/Q to u_former.g_lane_operand[0].x3_q[5]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.076994 ns, u_lane2.g_seed_stage[13].stage_q[3]$_DFF_P_/Q to u_lane2.g_seed_stage[12].stage_q[3]$_DFF_P_/SCD
   port_skew/func/slow_1p08V_125C/clk 0.22627 ns (at most 0.5), u_lane2.u_lut.write_data_q[31]$_DFF_P_/CLK at 2.865, mean 2.639; 0 of 317 port registers over
   port_skew/func/typ_1p20V_25C/clk 0.14372 ns (at most 0.5), ... at 1.834, mean 1.69
   port_skew/func/fast_1p32V_m40C/clk 0.096401 ns (at most 0.5), ... at 1.263, mean 1.166
   slew/func/typ_1p20V_25C 87.502 ps (at most 150), u_former.distance_q[29]$_DFF_P_/CLK; 0 of 5148 pins over
   drop/VDD 0.15617 % (at most 3), 1.87 mV; drop/VSS 0.12333 %, 1.48 mV
   total 116.7 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   top/tyne_mpa compared 133009 instances, 45303 nets and 385 ports
   deck ran 862 KLayout rules

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - verdict
     - PASS
     - OPEN (port skew)
   * - setup, slow corner, every mode
     - +0.025 ns
     - +0.016 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.081 ns
   * - port skew, worst port register, slow / typical / fast
     - 0.226 / 0.144 / 0.096 ns
     - 1.188 / 0.730 / 0.498 ns
   * - mean ``clk`` register arrival (insertion), slow / typical / fast
     - 2.639 / 1.690 / 1.166 ns
     - 2.634 / 1.689 / 1.167 ns
   * - sign-off clock skew figure
     - 0.664 ns
     - 1.350 ns
   * - register clock slew at typical
     - 87.5 ps
     - 118.6 ps
   * - worst clock-tree pin (own check, sign-off SPEF)
     - 0.150 ns
     - 0.176 ns
   * - register arrival spread with the derate (own check), slow /
       typical / fast
     - 0.697 / 0.442 / 0.308 ns
     - 1.418 ns at slow
   * - DRC, LVS, router, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - drop VDD / VSS
     - 0.16% / 0.12%
     - 0.15% / 0.18%
   * - power (sign-off ``power``)
     - 116.67 mW
     - 116.63 mW
   * - utilization
     - 53.5%
     - 53.6%

Own checks
----------

From ``make own-checks`` on the same build, after the sign-off run::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 90%), 6_final.odb
   utilization: PASS: 53.5% of the core (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 0.697 ns, tree slew at most 0.150 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of .../6_final.def every 200 um
   power_ratios: PASS: idle 12.1%, quarter 34.9% of 90.02 mW, 6_final.odb
   8 passed, 0 failed

``clock_tree`` by corner (``clk``, 5,055 register clock pins, sign-off
SPEF, 5% late derate)::

   corner           min ns   mean ns    max ns   skew ns
   slow_1p08V_125C   2.603     2.771     3.300     0.697
   typ_1p20V_25C     1.664     1.774     2.105     0.442
   fast_1p32V_m40C   1.150     1.224     1.458     0.308
   SRAM clock pins: slow 1.829 to 2.154 ns, typical 1.162 to 1.377 ns, fast 0.801 to 0.950 ns
   widest spread: earliest u_overlap.g_pending[16].stage_q[21]$_DFF_P_/CLK, latest u_former.pair_valid_q9[9]$_SDFF_PN0_/CLK

Power at three loads is in :doc:`power_release_1_1`.

What is open
------------

Nothing is open in sign-off and the pending list is empty. Not met is the
aim of a register arrival spread of 0.35 ns at the slow corner (0.697 ns
with the derate, from ``u_former.pair_valid_q9[9]`` and the other late
registers that the ECO could not move, :doc:`clock_tree_rebuilt`). Setup
at the slow corner keeps 25 ps of margin.
