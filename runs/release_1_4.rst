Release run 1.4
===============

The release 1.4 run built the block from a clean clone of commit
``45aeaa2`` into ``/var/cache/tyne-mpa/r14rel/rel`` with an empty
``build/``. The clone had a copy of the locked limits beside it, as the
working checkout has, so the ``lock`` check compared them. There::

   make gds                                   41 min 51 s, 8 threads, exit 0
   make -j3 views                              3 min 23 s; spare_report, view_pins, view_timing, view_sdc PASS
   git pull (to 6609df8: views/tyne_mpa_components.sha256 only)
   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8    21 min 18 s, exit 0

The nine committed views (LEF, Liberty at three corners, the stand-alone
SDCs, the spare-cell report and the base digest) are byte-equal to those
that this clone's ``make views`` built; ``6609df8`` added the digest, which
the first ECO round's flip of one spare tie changed. Each command ran
once, under ``script``; the lines of ``make signoff`` from the views'
checks on are ``runs/release_1_4_console.log``.

Views
-----

The views committed in ``96eed30`` (Liberty, SDC, spare-cell report) and
``6609df8`` (digest) come from a second clean clone, of ``91d210a``, built
with ``make gds`` and ``make -j3 views`` on 8 threads. Its sign-off failed
only ``parasitics``, on one spare tie net (below), and ``record``, since it
ran without ``--record``. Its ECO stage was run again at ``45aeaa2``, which
routes that net again with its tie flipped, and its views were built again:
the Liberty and SDC views and the spare-cell report were byte-equal to
those of ``96eed30``, and only the digest changed. That clone's routed
database and its ECO stage's database have the same MD5 sums as the
release clone's (``f344fec9...`` and ``ec7e2122...``), and the timing files
of every stage are the same.

Build
-----

Stage times of the release clone (``build/tyne_mpa/*.start``, ``*.end``)::

   synth         0 min 28 s
   floorplan     0 min 07 s
   place         3 min 50 s
   cts           3 min 25 s
   grt           8 min 13 s
   route        13 min 57 s
   eco          10 min 23 s
   gds           1 min 29 s

The size step keeps the frozen outline (``build/orfs/logs/.../size.log``)::

   standard cells, synthesized        489806 um2
   scan growth,  5261 flops            76364 um2
   core derived                    1785.60 x 1179.36 um (312 rows)
   core                            1785.60 x 1179.36 um (312 rows), frozen
   placed with allowance, filling     52.0% of the core

and the floorplan places the pins from the release 1.3 abstract::

   pins: 383 signal pins placed from pins_frozen.txt

Placement inserts the 646 spares in 38 groups and shares the tie cells
(5,315 ``sg13g2_tiehi`` pins in 766 cells, 1,942 ``sg13g2_tielo`` pins in
263), and is repaired to slow setup -0.015 ns with ideal clocks. The tree
step places 330 balance buffers and ends at +0.026 ns after repair (register
arrival spread 0.741 ns at slow, mean 2.788 ns). Global route has no
overflow and ends at -0.100 ns after repair; the routed database reads
+0.283 ns setup with extracted wires. The ECO stage (``timing_routed.txt``)::

   round1 before misses setup 0 hold 0 slew 7 capacitance 0 clock_slew 1
   round1 listed nets routed again 1
   round1 spare_tie_g28_sdfrbpq_1_1_3 flipped from MX to R180
   round1 late port registers moved 0
   round1 cells 215 nets 444 clock_buffers 2
   round1 after slow setup_wns_ns 0.274 setup_tns_ns 0.00 hold_wns_ns 0.185 hold_tns_ns 0.00
   round1 after fast setup_wns_ns 1.658 setup_tns_ns 0.00 hold_wns_ns 0.070 hold_tns_ns 0.00
   round1 after misses setup 0 hold 0 slew 0 capacitance 0 clock_slew 0
   round2 nothing to fix

The spare tie net
-----------------

In the first build of this layout (``91d210a``) the sign-off's
``parasitics`` check failed on ``spare_tie_g28_sdfrbpq_1_1_3_net`` at every
corner ("1 of 39947 loaded nets have no or partial parasitics"). Its SPEF
had the tie's ``L_LO`` on one node (25.6 ohm to ``*24577:6``) and the
eight spare pins on a network that never reached that node, though LVS
passed and the router reported no violation. The flow's own extraction
gave the same split. Ordering the net's wires (``odb::orderWires``) and
routing it again unchanged gave the same network; routing it again with
the tie flipped from MX to R180 gave one connected network. The net is
listed, with that reason, in ``flow/eco_reroute.txt``, which the ECO
stage's first round now reads. The cause in the router's wire or in the
extraction was not found.

The first ECO round of the build before that one (``8892865``, pins not
yet frozen) stopped in ``repair_design`` with EST-0104
after moving two late port registers to another clock net; the stage kept
the routed database (setup -0.271 ns) and wrote its GDS. ``33310af``
dropped the round's placement estimate of parasitics, after which the same
round ran to +0.187 ns. That build also moved 201 of the 383 pins, which
``91d210a`` fixed (``doc/plan.rst``, RTL freeze).

Sign-off
--------

The release sign-off's console (``runs/release_1_4_console.log``) ends::

   SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels, faults, record

and the own checks after it::

   scan_shift: PASS: 9 of 9 chains shift, 5261 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.0% of 5261 flops behind sg13g2_slgcp_1 (least 90%), 0 without a clock, 76 unused spare flops set aside, 6_final.odb
   utilization: PASS: 49.5% of the core without the 646 unused spares, 50.0% with them (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 0.825 ns, tree slew at most 0.151 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of build/orfs/results/ihp-sg13g2/tyne_mpa/base/6_final.def every 200 um
   power_ratios: PASS: idle 11.1%, quarter 35.1% of 67.93 mW, 6_final.odb
   8 passed, 0 failed

Every check passed; ``frozen``, ``levels``, ``faults`` and ``record`` had
nothing to judge (``record`` wrote its figures to ``runs/signoff.csv``,
which is committed with this record). From the sign-off's report:

- ``slack``: setup +0.274 ns (functional and capture, slow corner), hold
  +0.070 ns (fast corner); shift mode +6.245 ns setup.
- ``clocks``: port skew 0.451 / 0.272 / 0.173 ns at slow / typical / fast,
  on ``u_lane2.cand_valid`` (2.28 ns against the mean 2.731 ns at slow), 0
  of 317 port registers over; register clock slew 96.8 ps at typical.
- ``goals``: ``power_mw`` 94.584 (at most 100), ``placed_cells`` 41,265
  (at most 43,000), die 2,222,437 um2 at aspect 1.500.
- ``lvs``: 131,894 instances, 40,841 nets and 385 ports compared; ``drc``:
  862 KLayout rules, 0 violations; ``ir``: VDD 0.136% (1.63 mV), VSS 0.091%
  (1.09 mV); ``parasitics``: every loaded net extracted at every corner.
- ``mutants``: 27 of 30 caught over all modules (2 more proved equivalent,
  3 set aside), 20 of 20 in control logic; ``coverage``: 651 of 653 lines,
  174 of 177 branches.
- Check times on 8 cores: DRC 1013 s, mutants 325 s, LVS 304 s, IR 297 s.

``make layout_figures LAYOUT_RUN=release-1.4`` then wrote
``doc/layout_figures.rst`` in the clone from this report, the own checks'
logs and the committed views.

