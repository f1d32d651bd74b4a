Release run 1.0
===============

The release run rebuilt the block from a clean clone of commit ``9e6d422``
into ``/var/cache/tyne-mpa/release/src`` with an empty ``build/``, and ran
there, in this order::

   make gds                                         159 min 18 s, 8 threads
   make views                                       18 min 19 s
   signoff run ... --only clocks,slack,electrical   own --out, to set the pending list
   (views and pending list committed: 68d7967)
   make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record
   make power NUM_CORES=2                           beside the sign-off
   make unit_picture clock_picture                  runs/units.png, runs/clock_tree.png
   make layout_figures LAYOUT_RUN=release-1.0       doc/layout_figures.rst (run from the working checkout with --root on the clone)

``make views`` wrote new Liberty and SDC views (the LEF came out
byte-equal), and the short sign-off run showed which items would fail.
Both went into commit ``68d7967`` in the clone, on top of ``9e6d422``.
Neither the views under ``views/`` nor ``signoff/pending`` is read by any
build step, so the whole sign-off ran on the build of ``9e6d422``. Other
runs shared the machine during ``make gds`` (the ECO test ``eco-7`` and
the tree trial of :doc:`clock_tree_rebuilt`), so its stage times are longer
than those of ``full-3``.

Flow
----

Stage times (``flow/stage_times.py``)::

   synth        1 min 23 s
   floorplan    0 min 19 s
   place        8 min 33 s
   cts          2 min 56 s
   grt         22 min 16 s
   route       43 min 11 s
   eco         77 min 17 s
   gds          3 min 22 s

The tree step found the same five sinks across the lane SRAM stack as the
trial ``cts-7`` (:doc:`clock_tree_rebuilt`) and fed each SRAM from its pin
side. After the tree step's repair, slow setup was -0.007 ns and fast hold
+0.024 ns on the placement estimate. The ECO ran all three rounds and kept
the second (``flow/eco_best.py``)::

   round1 before misses setup 1 hold 1 slew 48 capacitance 0 clock_slew 1
   round1 cells 316 nets 675 clock_buffers 1
   round1 after misses setup 0 hold 0 slew 13 capacitance 0 clock_slew 0
   round2 cells 21 nets 44 clock_buffers 0
   round2 after slow setup_wns_ns 0.016 setup_tns_ns 0.00 hold_wns_ns 0.204 hold_tns_ns 0.00
   round2 after fast setup_wns_ns 1.620 setup_tns_ns 0.00 hold_wns_ns 0.081 hold_tns_ns 0.00
   round3 cells 1 nets 4 clock_buffers 0
   round3 after slow setup_wns_ns 0.009 setup_tns_ns 0.00 hold_wns_ns 0.204 hold_tns_ns 0.00
   eco_best:      routed: setup_wns -0.0778 hold_wns -0.0638 slew 48 capacitance 0 clock_slew 1
   eco_best:      eco_round1: setup_wns 0.013 hold_wns 0.0555 slew 13 capacitance 0 clock_slew 0
   eco_best: best eco_round2: setup_wns 0.0164 hold_wns 0.0808 slew 4 capacitance 0 clock_slew 0
   eco_best:      eco_round3: setup_wns 0.0094 hold_wns 0.0808 slew 4 capacitance 0 clock_slew 0

No clock pin was over 0.20 ns after the first round. The four slews left
are over the flow's 1.0 ns limit and under the library's, which sign-off
applies.

The ECO's first round could not move three late port registers in lane 2's
band, for want of a clock net with room nearby::

   late port register u_lane2.cand_valid$_SDFF_PN0_: 1.241 ns after the mean, no clock net near it
   late port register u_lane2.u_lut.enable_q$_SDFF_PN0_: 1.226 ns after the mean, no clock net near it
   late port register u_lane2.u_lut.read_pending_q$_SDFF_PN0_: 1.226 ns after the mean, no clock net near it

These are three of the five sinks that the tree step hangs on a buffer
beside the stack's west end. Their clock now runs down the west end and
back east along lane 2's band, and they are 1.2 ns late at the slow corner.
The buffer mended the clock slew at those pins, which ``full-3`` had
missed, at the cost of this delay.

Sign-off
--------

Before the whole sign-off, ``signoff run --only clocks,slack,electrical``
(own ``--out``) on the new GDS showed that hold now passes, so the pending
row for hold was stale, and that port skew fails on one register::

   FAIL  slack        45 of 46 items passed, 267 s
           fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row tyne_mpa:slack:hold/*/fast_1p32V_m40C: remove the row
   FAIL  clocks       20 of 24 items passed, 657 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.1882 ns (at most 0.5), u_lane2.cand_valid$_SDFF_PN0_/CLK at 3.823, mean 2.634; 1 of 317 port registers over
           fail port_skew/func/typ_1p20V_25C/clk: 0.73041 ns (at most 0.5), u_lane2.cand_valid$_SDFF_PN0_/CLK at 2.419, mean 1.689; 1 of 317 port registers over

The hold row and the own check's clock-tree row were removed (a run of own
check ``clock_tree`` on the same database passed), and the port skew at the
slow and typical corners became the two rows of ``signoff/pending``. The
whole run then gave::

   SIGNOFF OPEN tyne_mpa (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - ``full-3``
   * - setup, slow corner, every mode
     - +0.016 ns
     - +0.122 ns
   * - hold, fast corner
     - +0.081 ns
     - -0.008 ns (pending)
   * - port skew, worst port register, slow / typical / fast
     - 1.188 / 0.730 / 0.498 ns, ``u_lane2.cand_valid`` (pending at slow
       and typical)
     - 0.223 / 0.131 / 0.091 ns
   * - register clock slew at typical
     - 118.6 ps
     - 108.7 ps
   * - worst clock-tree pin (own check, sign-off SPEF)
     - 0.176 ns
     - 0.298 ns (pending)
   * - DRC, LVS, router, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - drop VDD / VSS
     - 0.15% / 0.18% (2.13 mV)
     - 0.15% / 0.14%
   * - power (sign-off ``power``)
     - 116.63 mW
     - 116.49 mW
   * - utilization
     - 53.6%
     - 53.6%

``lock`` had nothing to compare here, since the clone has no copy of the
locked limits beside it. ``signoff lock`` in the working checkout passed,
and ``make function`` in ``make ci`` runs the ``lock`` check. ``record``
wrote its 18 figures to ``runs/signoff.csv``, which is committed with this
record. The figures equal those in the README, which quotes this run.
DRC took 50 min 35 s on 8 cores, and ``make signoff`` with the own
checks 60 min 10 s.

Own checks
----------

From ``make own-checks``, which ``make signoff`` runs after sign-off::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 90%), 6_final.odb
   utilization: PASS: 53.6% of the core (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 1.418 ns, tree slew at most 0.176 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of .../6_final.def every 200 um
   power_ratios: PASS: idle 12.4%, quarter 35.1% of 89.97 mW, 6_final.odb
   8 passed, 0 failed

The ``clock_tree`` skew figure is the widest spread of register clock
arrivals with the derates, and it is as wide as it is because of the five
sinks round the stack. The check limits the slew, not the skew.

What is open
------------

Port skew of ``u_lane2.cand_valid`` is the one miss, and this run's tree
change caused it: ``full-3`` passed port skew at every corner (worst
0.223 ns), while its clock slew and hold failed. The buffer beside the
stack's end mended that clock slew and made the register late, and the
ECO's moves of late port registers find no clock net with room near it.
A further change, feeding the far sinks from a tree buffer on their own
side, took the register off the ECO's list of late port registers in a
trial to the routed database (:doc:`clock_tree_rebuilt`); it has not had
an ECO or a sign-off run. Setup at the slow corner keeps 16 ps of margin.
