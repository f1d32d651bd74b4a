Release 1.4
===========

Release 1.4 of ``tyne_mpa`` mends two faults of the ghost cancellation of
release 1.3 and rebuilds the design from synthesis in the frozen outline.
It is the commit that records the release 1.4 run
(:doc:`../runs/release_1_4`): a clean clone of commit ``45aeaa2`` with an
empty ``build/`` that ran ``make gds`` and ``make -j3 views``, then took
commit ``6609df8``, which adds only the views of the same layout
built in a second clone, and ran ``make signoff SIGNOFF_ARGS=--record``
(``SIGNOFF PASS``, all eight own checks pass). The commits after it change only documents, records and
pictures.

Changes
-------

- Ghost cancellation (``rtl/tyne_overlap.sv``): a seed takes
  ``CTRL.sector``, ``OVERLAP.tolerance`` and ``OVERLAP.min_lanes`` at edge
  *s + 11*, with its record, and carries them through the pending stages, so
  that every comparison, the bounds of the last one and the cancel decision
  use one value of each register. Release 1.3 compared each record with the
  values of the cycle of the comparison, and took the last comparison's
  bounds from the tolerance of cycle *s + 15* but ``min_lanes`` from cycle
  *s + 16*.
- Core reset (``rtl/tyne_mpa.sv``): the lanes and the overlap pipeline behind
  the record stage take a tail reset that asserts six edges after the other
  units and releases with them, held off only after a fall that follows at
  least eleven cycles out of reset. A seed whose record has left delivers its
  candidates, or is cancelled with the values that it took; release 1.3
  dropped it, though the other instance had matched its record
  (:doc:`plan`, Clocks, resets and modes).
- Bench: the runs ``overlap_window`` and ``reset_drain`` (:doc:`verification`),
  which fail on the release 1.3 RTL and pass on this one
  (:doc:`../runs/ghost_cancellation`); the model keeps the seeds whose record
  has left through a reset, and its ``STATUS.idle`` follows the interface.
- Layout: ``flow/size.tcl`` keeps the frozen outline, the floorplan places
  every signal pin where release 1.3 has it (``flow/pins_frozen.txt``), the
  ECO stage makes no placement estimate of parasitics (a first round whose
  first change moved registers to another clock net stopped with EST-0104)
  and routes the nets of ``flow/eco_reroute.txt`` again with their driver
  flipped (one spare tie net, which the extraction read as open).
- Documents: the plan, the interface and the integration notes state the
  reset's effect on the pipeline and the edges at which the outputs clear,
  and close seven places that left the behaviour open or said what is not so.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - flops (registers of the synthesized netlist)
     - 5,148
     - 5,261: 97 for the seeds' register values in the overlap pipeline,
       16 for the tail reset's history
   * - placed cells (sign-off ``placement``; goal at most 43,000)
     - 41,998
     - 41,265
   * - placed cells without the spares and the tie cells that serve only
       them (at most 42,000)
     - 41,170
     - 40,437
   * - tie cells, of them serving spare inputs
     - 1,005, 188
     - 1,029, 188
   * - utilization (own check window 49% to 55%)
     - 49.5% without the unused spares, 50.0% with them
     - 49.5%, 50.0%
   * - full-load power, sign-off ``power`` (at most 100.0 mW)
     - 95.29 mW
     - 94.58 mW
   * - full / 25% / idle load, typical, total (``make power``)
     - 95.00 / 25.17 / 7.78 mW
     - 94.29 / 24.92 / 7.53 mW
   * - full / 25% / idle load, slow, total (``make power``)
     - 79.13 / 20.88 / 6.29 mW
     - 78.56 / 20.68 / 6.08 mW
   * - idle and 25% load, share of full-load standard-cell power, typical
     - 11.3%, 35.1%
     - 11.1%, 35.1%
   * - clock tree at full load, typical (``make power``)
     - 22.16 mW
     - 21.45 mW
   * - setup, slow corner
     - +0.019 ns
     - +0.274 ns
   * - hold, fast corner
     - +0.073 ns
     - +0.070 ns
   * - port skew, slow / typical / fast (0.5 ns allowed)
     - 0.466 / 0.286 / 0.179 ns
     - 0.451 / 0.272 / 0.173 ns
   * - register arrival spread with the derate, slow (own check ``clock_tree``)
     - 0.956 ns
     - 0.825 ns
   * - mean ``clk`` register arrival (insertion), slow
     - 2.932 ns
     - 2.731 ns
   * - register clock slew at typical (150 ps allowed)
     - 86.2 ps
     - 96.8 ps
   * - static drop, VDD / VSS
     - 0.13% / 0.07%
     - 0.14% / 0.09%
   * - LVS, instances compared
     - 132,877
     - 131,894
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - candidate outputs clear after ``rst_n`` falls
     - fourth or fifth edge
     - tenth or eleventh edge

The LEF is byte-equal to release 1.3's: the outline and all 383 signal pins
are as released. The Liberty and SDC views, the spare-cell report (the same
646 spares in 38 groups, placed anew) and the base digest changed with the
layout.

Sign-off
--------

The release sign-off (:doc:`../runs/release_1_4`) printed::

   SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels, faults, record

Every check passed, and ``frozen``, ``levels``, ``faults`` and ``record``
had nothing to judge. ``lock`` compared the locked limits and passed,
``rebuilt`` compared the nine committed views, ``bench`` passed its 16
runs and ``gatesim`` its 24, and ``goals`` passed with ``power_mw``
94.584 mW (at most 100.0) and ``placed_cells`` 41,265 (at most 43,000).
Setup +0.274 ns at the slow corner, hold +0.070 ns at the fast corner, port
skew at most 0.451 ns (0.5 ns allowed), register clock slew 96.8 ps at
typical (150 ps allowed), DRC 0 violations, LVS clean (131,894 instances),
routing, antennas and parasitics clean, drop VDD 0.14% and VSS 0.09%;
mutants 27 of 30 and 20 of 20, lines 99.7% and branches 98.3%. All eight
own checks pass, with the register arrival spread at 0.825 ns and every
clock-tree pin within 0.151 ns (own check ``clock_tree``).
``signoff/pending`` is empty, and ``runs/signoff.csv`` holds the figures of
this run and of the trial ECO of release 1.3. ``make power`` gives power at
idle, 25% and full load (:doc:`../runs/power_release_1_4`).

Run times
---------

From a clean clone on 8 threads: ``make gds`` 41 min 51 s (synthesis 28 s,
floorplan 7 s, placement 3 min 50 s, clock tree 3 min 25 s, global route
8 min 13 s, detailed route 13 min 57 s, ECO 10 min 23 s in one round that
repaired and a second that found nothing, GDS 1 min 29 s), ``make -j3
views`` 3 min 23 s, and ``make signoff SIGNOFF_ARGS=--record`` 21 min 18 s,
the sign-off on 8 cores (DRC 16 min 53 s of it) and the own checks.

Known weaknesses
----------------


- From a start state in which the 16 flops of the tail reset's history
  happen to hold the pattern of a running core and a fall, the tail is not
  cleared in the power-up reset, and the candidate outputs may show the
  lanes' start state until the tenth or eleventh edge of that reset
  (``doc/plan.rst``, Clocks, resets and modes). The bench's resets run from
  its random start state passes; the same run on the netlist of the
  sign-off's mutant check showed it at 11 of 20,000 start states
  (``doc/verification.rst``, Mutants). With synchronous resets only, no state
  tells a power-up from a fall after a running core.
- The mutant check has three survivors: the free-slot choice with slot 0
  held live (equivalent), the front end's view of the core reset held
  inactive (only the handshake's cycle count differs), and one term of the
  tail reset's history held at 1, which only a start state can tell apart;
  a search of 20,000 start states found none (``doc/verification.rst``).
- The bench has one instance, so the two-instance cases of a reset and of a
  register write while running are checked on the model alone
  (``model/test_model.py``).
- A core reset's tail asserts six edges after the other units, so the
  candidate outputs clear at the tenth or eleventh edge after ``rst_n``
  falls, where release 1.3 cleared them at the fourth or fifth.
- The ECO stage routes one spare tie net again with its tie flipped
  (``flow/eco_reroute.txt``), because the extraction read its first wire as
  open although LVS passed; the cause in the router's wire or the
  extractor was not found, and the list names that net by hand.
- The ECO stage's RSZ-0074 cause in the incremental global route (release
  1.3) was not mended; this build's second round had nothing to repair, so
  it did not recur. Its antenna repairs and DRT-1231 retry were not
  exercised.
- One clock delay buffer drives no load, ``delaybuf_6_clk``; it was found by
  reading the final database.
- Most tight launch registers have their ``RESET_B`` on a shared tie cell that
  already serves 8 pins, so a clone of them on a spare flop would break the
  fanout limit. The spare clock gates and flops carry no dont_touch.
- Port skew at the slow corner is 0.451 ns of the 0.5 ns allowed, on
  ``u_lane2.cand_valid``, which the tree clocks early (2.28 ns against the
  mean 2.731 ns).
- ``make power`` and the pictures ran on the build that made the committed
  views, not in the release run's clone; both builds have the committed
  component digest and the same views. The clock tree table was not made
  for this release.
- Utilization is 49.5% without the unused spares and 50.0% with them, 0.5
  points inside the own check's window of 49% to 55%.

Release 1.3
-----------

Release 1.3 (tag ``release-1.3``) is superseded by release 1.4; its notes
follow as they were.

Release 1.3 of ``tyne_mpa`` is the commit that records the release 1.3 run
(:doc:`../runs/release_1_3`). The run started from a clean clone of commit
``3252a7e`` with an empty ``build/`` as ``make signoff
SIGNOFF_ARGS=--record``, once the views of that layout were committed, and
its sign-off ended ``SIGNOFF PASS``; all eight own checks pass. The commits after ``3252a7e`` up to the release
change only documents, records, pictures, the ECO trial's change file and
the unit picture's script, none of which a step of ``make signoff`` reads,
so the flow of the release commit is the flow that made the layout.

It keeps the RTL, the testbench and the outline of release 1.2 and adds:

- 38 groups of spare cells in the base layers, 646 spares in 10,480 um2
  (doc/plan.rst, Spare cells of release 1.3), placed after scan stitching
  and before tie sharing, each input on a tie cell and every output open.
  ``make views`` writes the spare-cell report ``tyne_mpa_spares.txt``
  (instance, cell, group, place) and the digest of the placed components
  ``tyne_mpa_components.sha256``, both committed under ``views/`` and
  compared by sign-off's ``rebuilt``.
- A metal-only ECO stage (:doc:`eco`): ``make eco-variant`` and ``make
  eco-signoff`` apply a change file ``eco/NAME.eco`` to spares of the
  released routed database, stop unless the rebuilt base has the committed
  digest, and judge the variant with ``signoff/eco_NAME.toml`` (the locked
  limits and a ``[frozen]`` table on the base) and the own checks. It was
  tried once (:doc:`../runs/eco_trial`).
- The clock tree's balance step shares its buffers between early sibling
  groups and hangs its window from the 97th percentile of the registers'
  arrivals (:doc:`../runs/clock_balance_tail`): 850 balance buffers where
  the first build with spares placed 3,133.
- The ECO stage of the flow ends its rounds at a round that stops with an
  error and keeps the best of the earlier databases. In this build the
  third round stopped in ``repair_timing`` with RSZ-0074 on a net whose
  global route reached 1 of its 4 pins; the second round, kept, had met
  setup, hold and the clock-path slew limit.
- The own checks print paths relative to the project root, and set aside
  only unused spares, known by their connections.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - spare cells, area
     - none
     - 646 in 38 groups, 10,480 um2 (1.5% of the standard-cell area)
   * - spares by cell
     - none
     - 38 each of ``sg13g2_sdfrbpq_1`` (2,413 um2), ``sg13g2_dfrbpq_1``
       (1,862), ``sg13g2_slgcp_1`` (1,172), ``sg13g2_mux2_1`` (690),
       ``sg13g2_dlygate4sd3_1`` (621), ``sg13g2_buf_4`` (552),
       ``sg13g2_xor2_1`` (552), ``sg13g2_a21oi_1`` (345) and
       ``sg13g2_o21ai_1`` (345); 76 each of ``sg13g2_nand2_1`` (552),
       ``sg13g2_nor2_1`` (552), ``sg13g2_inv_1`` (414) and
       ``sg13g2_antennanp`` (414)
   * - placed cells (sign-off ``placement``; goal at most 43,000 from 1.3,
       42,000 before)
     - 41,746
     - 41,998
   * - placed cells without the spares and the tie cells that serve only
       them (at most 42,000)
     - 41,746
     - 41,170
   * - tie cells, of them serving spare inputs
     - 820, none
     - 1,005, 188 (182 of them serving spares only)
   * - utilization (own check window 49% to 55%)
     - 49.7%
     - 49.5% without the unused spares, 50.0% with them
   * - full-load power, sign-off ``power`` (at most 100.0 mW)
     - 97.58 mW
     - 95.29 mW
   * - full / 25% / idle load, typical, total (``make power``)
     - 97.29 / 25.81 / 7.93 mW
     - 95.00 / 25.17 / 7.78 mW
   * - full / 25% / idle load, slow, total (``make power``)
     - 80.94 / 21.39 / 6.40 mW
     - 79.13 / 20.88 / 6.29 mW
   * - idle and 25% load, share of full-load standard-cell power, typical
     - 11.2%, 34.9%
     - 11.3%, 35.1%
   * - clock tree at full load, typical (``make power``)
     - 24.54 mW
     - 22.16 mW
   * - setup, slow corner
     - +0.036 ns
     - +0.019 ns
   * - hold, fast corner
     - +0.072 ns
     - +0.073 ns
   * - port skew, slow / typical / fast (0.5 ns allowed)
     - 0.344 / 0.204 / 0.108 ns
     - 0.466 / 0.286 / 0.179 ns
   * - register arrival spread with the derate, slow (own check ``clock_tree``)
     - 0.641 ns
     - 0.956 ns
   * - mean ``clk`` register arrival (insertion), slow
     - 2.900 ns
     - 2.932 ns
   * - register clock slew at typical (150 ps allowed)
     - 112.6 ps
     - 86.2 ps

Delivered
~~~~~~~~~

Every view is built by ``make views`` (``flow/views.mk``) from the final
database in ``build/views``. The LEF, the three Liberty files, the three
stand-alone SDCs, the spare-cell report and the base digest are also
committed under ``views/``, and sign-off's ``rebuilt`` check compares them
with those just built. The others are too large to commit and are rebuilt
from the commit. Sizes are those of the release 1.3 run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - made by
   * - layout
     - ``tyne_mpa.gds``
     - 50,261,532
     - a copy of the flow's ``6_final.gds``
   * - abstract: signal pins on their sides, obstructions on Metal1 to
       Metal5, VDD and VSS as the TopMetal1 straps, TopMetal2 free
     - ``tyne_mpa.lef`` (committed)
     - 65,291
     - ``flow/views/physical.tcl``
   * - netlist for simulation and timing, without fill and antenna cells
     - ``tyne_mpa.v``
     - 5,410,925
     - ``flow/views/physical.tcl``
   * - netlist for LVS, every cell with VDD and VSS
     - ``tyne_mpa_lvs.v``
     - 12,025,837
     - ``flow/views/physical.tcl``
   * - Liberty at slow, typical and fast, each from a session of its own
       with an SDC without port drivers or loads
     - ``tyne_mpa_slow.lib``, ``tyne_mpa_typ.lib``, ``tyne_mpa_fast.lib``
       (committed)
     - 297,005, 297,000, 297,005
     - ``flow/views/liberty.tcl``, ``flow/sdc/views.sdc``
   * - parasitics, slow (capacitance x 1.12), typical (nominal), fast
       (capacitance x 0.88)
     - ``tyne_mpa_slow.spef``, ``tyne_mpa_typ.spef``, ``tyne_mpa_fast.spef``
     - 42,210,329, 42,220,798, 42,236,970
     - ``flow/extract.tcl``, ``flow/views/extract_typ.tcl``
   * - constraints of each mode, standing alone
     - ``tyne_mpa_func.sdc``, ``tyne_mpa_shift.sdc``,
       ``tyne_mpa_capture.sdc`` (committed)
     - 8,107, 8,001, 8,093
     - ``flow/views/flatten_sdc.tcl``
   * - spare cells: instance, cell, group, place and orientation, with the
       counts by cell and the placed cells with and without spares
     - ``tyne_mpa_spares.txt`` (committed)
     - 36,876
     - ``scripts/spare_report.tcl``, checked against the insertion record
   * - digest of the placed components, fill included
     - ``tyne_mpa_components.sha256`` (committed)
     - 307
     - ``scripts/base_digest.py``

``make views`` checks the spare-cell report against the insertion record
and ends with three checks of the views, each of which passed in the
release 1.3 run::

   spare_report: PASS: 646 spares as recorded, tyne_mpa_spares.txt
   view_pins: PASS: 383 signal pins and 2 supply pins in the LEF, compared with both netlists and 385 GDS labels; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   view_timing: PASS: 4524 figures at slow, typ, fast, against 0.5 ps plus the port net's delay (largest against its bar: slow cfg_rdata[4] rise clock to output late: 0.23 ps of 0.59)
   view_sdc: PASS: 6930 port and clock slacks of 9 modes and corners, against 0.2 ps (largest difference 0.10 ps)

The LEF is byte-equal to release 1.2's, since the outline, pins and
obstructions did not change; the Liberty and SDC views changed with the
clock tree. The spare-cell report lists every spare with its cell, group,
place and orientation, the spares by cell with their area, the tie cells
that serve them and the placed cells with and without them. The digest is
a SHA-256 over every placed component of the final DEF, fill included
(``scripts/base_digest.py``); a metal-only change must keep it, and the ECO
target stops unless a rebuilt base has it (:doc:`eco`). What the chip must
provide around the block, and the figures of this layout that it needs, are
in :doc:`integration`. ``make power`` gives power at idle, 25% and full
load (:doc:`../runs/power_release_1_3`).

Sign-off
~~~~~~~~

The release sign-off (:doc:`../runs/release_1_3`) printed::

   SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels, faults, record

Every check passed, and ``frozen``, ``levels``, ``faults`` and ``record``
had nothing to judge. ``lock`` compared the locked limits and passed,
``rebuilt`` compared the nine committed views, the spare-cell report and
the digest among them, and ``goals`` passed with ``power_mw`` 95.293 mW
(at most 100.0) and ``placed_cells`` 41,998 (at most 43,000). Setup
+0.019 ns at the slow corner, hold +0.073 ns at the fast corner, port skew
at most 0.466 ns (0.5 ns allowed), register clock slew 86.2 ps at typical
(150 ps allowed), DRC 0 violations, LVS clean (132,877 instances), routing
and antennas clean, drop VDD 0.13% and VSS 0.07%. All eight own checks
pass. ``signoff/pending`` is empty, and ``runs/signoff.csv`` holds the
figures of this run and of the trial ECO.

Known weaknesses:

- Port skew at the slow corner is 0.466 ns of the 0.5 ns allowed (release
  1.2: 0.344 ns). The worst port register, ``u_lane2.g_seed_stage[13].stage_q[6]``,
  is late: 3.397 ns at sign-off, where the tree stage's 97th percentile of
  the registers' arrivals, from which the balance window hangs, was 3.303 ns
  (:doc:`../runs/clock_balance_tail`). The ECO's first
  round listed 122 registers on port paths 0.45 to 0.61 ns after the mean at
  its own estimate with no clock net of their gate within 100 um, and moved
  none of them (:doc:`../runs/release_1_3`).
- Setup at the slow corner has 19 ps of margin (release 1.2: 36 ps), hold at
  the fast corner 73 ps. The second ECO round spent 9 ps of setup on the
  clock buffer that cleared the last clock pin over 0.20 ns.
- The register arrival spread at the slow corner is 0.956 ns with the 5%
  derate (own check ``clock_tree`` on the sign-off SPEF; release 1.2 0.641 ns), against the
  0.35 ns aimed at in doc/plan.rst, Clock tree.
- The ECO stage's third round stopped in ``repair_timing`` with RSZ-0074 on a
  net whose global route reached 1 of its 4 pins after the second round's
  incremental routing. The stage now ends its rounds there and keeps the best
  earlier database; the cause in the incremental route was not mended.
- Three clock buffers drive no load: ``clkbuf_2_2_0_clk_regs``, whose only
  pin the tree step's stack feed moved, and ``clock_slew_2_110494`` and
  ``clock_slew_2_910502``, whose registers the ECO moved to other clock nets.
  They were found by reading the final DEF and draw clock power for nothing.
- Most tight launch registers have their ``RESET_B`` on a shared tie cell that
  already serves 8 pins, so a clone of them on a spare flop would break the
  fanout limit; the change file has no command for a tie of its own. The ECO
  stage's antenna repairs (layer change, spare diode) and its DRT-1231 retry
  were not exercised, since the trial needed none (:doc:`../runs/eco_trial`).
- The spare clock gates and flops carry no dont_touch (the tree builder
  refuses a dont_touch register); the spare-cell report fails the views if
  any spare was moved, resized or removed.
- Utilization is 49.5% without the unused spares and 50.0% with them, 0.5
  points inside the own check's window of 49% to 55%.
- Insertion at the slow corner is 2.93 ns; the tree builder's levels were
  kept, and reducing them was not attempted. The ECO's clock buffers stay
  ``sg13g2_buf_8``.
- The ECO moves a late register only onto a clock net of the same gate with
  room within 100 um.

Run times
~~~~~~~~~

From a clean clone on 8 threads, with the trial ECO (4 threads, sign-off
on 4 cores) and ``make power`` (3 jobs) running beside it in the clone that
made the views: ``make signoff SIGNOFF_ARGS=--record`` 2 h 14 min in all,
of which ``make gds`` 80 min 00 s (synthesis 49 s, floorplan 10 s,
placement 5 min 45 s, clock tree 6 min 41 s, global route 14 min 34 s,
detailed route 29 min 36 s, ECO 20 min 01 s in two rounds and the third
stopped, GDS 2 min 24 s), ``make views`` 14 min 38 s, the sign-off on 8
cores 30 min 20 s (DRC 30 min of it) and the own checks 9 min 01 s.

Release 1.2
-----------

Release 1.2 (tag ``release-1.2``) is superseded by release 1.3, which keeps
its RTL, testbench and outline; its notes follow as they were.

Release 1.2 of ``tyne_mpa`` is the commit that records the release 1.2 run
(:doc:`../runs/release_1_2`). The run started from a clean clone of commit
``d2cd6b7`` with an empty ``build/`` as ``make signoff
SIGNOFF_ARGS=--record``, which built the GDS and the views; its sign-off
was stopped after the ``rebuilt`` check failed on the views of release 1.1
that were still committed. The views that it built were committed with the
emptied pending list as ``92a4571``, which the clone pulled, and ``make
signoff SIGNOFF_ARGS=--record`` was run again in the same clone, on the
same build: ``SIGNOFF PASS``, and all eight own checks pass. The commits
after ``d2cd6b7`` up to the release change only documents, records,
pictures, the views and the pending list, so the flow of the release commit
is the flow that made the layout.

It differs from release 1.1 in the tie cells and the clock tree
(doc/plan.rst, Power and size goals of release 1.2, and Clock tree), for
the two goals that the limits added after release 1.1: full-load power at
most 100.0 mW and at most 42,000 placed cells.

- One tie cell now serves up to eight tied pins within 30 um of it
  (``flow/tie_share.tcl``, after global placement): 820 tie cells where
  release 1.1 had 5,776.
- The tree's buffers up to one level above the leaves get the smallest of
  ``sg13g2_buf_2`` to ``sg13g2_buf_16`` that keeps their pins within
  0.12 ns at the slow corner (``flow/clock_size.tcl``), and so do the
  balance and SRAM clock buffers; the balance step leaves early a group that
  launches a path with little setup slack.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - tree buffers ``sg13g2_buf_16`` / ``_8`` / ``_4`` / ``_2``
     - 1,789 / 42 / 394 / 0
     - 218 / 136 / 785 / 2,175
   * - tree cells with the 194 clock gates, levels
     - 2,419, 25
     - 3,508, 26
   * - clock tree power at full load, typical (``make power``)
     - 43.35 mW
     - 24.54 mW
   * - total power at full load (sign-off ``power``)
     - 116.67 mW
     - 97.58 mW (goal at most 100.0)
   * - idle and quarter load, share of full-load standard-cell power (own
       check, sign-off SPEF)
     - 12.1%, 34.9%
     - 11.2%, 34.9%
   * - placed cells (sign-off ``placement``)
     - 45,655
     - 41,746 (goal at most 42,000)
   * - tie cells
     - 5,776
     - 820
   * - utilization (own check window 49% to 55%)
     - 53.5%
     - 49.7%
   * - mean ``clk`` register arrival (insertion), slow
     - 2.639 ns
     - 2.900 ns
   * - register arrival spread with the derate, slow (own check)
     - 0.697 ns
     - 0.641 ns
   * - port skew, slow / typical / fast (0.5 ns allowed)
     - 0.226 / 0.144 / 0.096 ns
     - 0.344 / 0.204 / 0.108 ns
   * - setup, slow corner
     - +0.025 ns
     - +0.036 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.072 ns
   * - register clock slew at typical (150 ps allowed)
     - 87.5 ps
     - 112.6 ps

Delivered
~~~~~~~~~

Every view is built by ``make views`` (``flow/views.mk``) from the final
database in ``build/views``. The LEF, the three Liberty files and the three
stand-alone SDCs are also committed under ``views/``, and sign-off's
``rebuilt`` check compares them with those just built. The others are too
large to commit and are rebuilt from the commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - made by
   * - layout
     - ``tyne_mpa.gds``
     - 49,929,474
     - a copy of the flow's ``6_final.gds``
   * - abstract: signal pins on their sides, obstructions on Metal1 to
       Metal5, VDD and VSS as the TopMetal1 straps, TopMetal2 free
     - ``tyne_mpa.lef`` (committed)
     - 65,291
     - ``flow/views/physical.tcl``
   * - netlist for simulation and timing, without fill and antenna cells
     - ``tyne_mpa.v``
     - 5,360,525
     - ``flow/views/physical.tcl``
   * - netlist for LVS, every cell with VDD and VSS
     - ``tyne_mpa_lvs.v``
     - 11,986,901
     - ``flow/views/physical.tcl``
   * - Liberty at slow, typical and fast, each from a session of its own
       with an SDC without port drivers or loads
     - ``tyne_mpa_slow.lib``, ``tyne_mpa_typ.lib``, ``tyne_mpa_fast.lib``
       (committed)
     - 297,005, 297,000, 297,005
     - ``flow/views/liberty.tcl``, ``flow/sdc/views.sdc``
   * - parasitics, slow (capacitance x 1.12), typical (nominal), fast
       (capacitance x 0.88)
     - ``tyne_mpa_slow.spef``, ``tyne_mpa_typ.spef``, ``tyne_mpa_fast.spef``
     - 42,125,638, 42,135,605, 42,151,279
     - ``flow/extract.tcl``, ``flow/views/extract_typ.tcl``
   * - constraints of each mode, standing alone
     - ``tyne_mpa_func.sdc``, ``tyne_mpa_shift.sdc``,
       ``tyne_mpa_capture.sdc`` (committed)
     - 8,127, 8,021, 8,113
     - ``flow/views/flatten_sdc.tcl``

``make views`` ends with three checks, each of which passed in the release
1.2 run::

   view_pins: PASS: 383 signal pins and 2 supply pins in the LEF, compared with both netlists and 385 GDS labels; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   view_timing: PASS: 4524 figures at slow, typ, fast, against 0.5 ps plus the port net's delay (largest against its bar: slow scan_out[0] rise clock to output early: 0.25 ps of 0.65)
   view_sdc: PASS: 6930 port and clock slacks of 9 modes and corners, against 0.2 ps (largest difference 0.10 ps)

The LEF came out byte-equal to release 1.1's; the Liberty and SDC views
changed with the clock tree. Each Liberty view is written in an OpenROAD
session with only its own corner loaded (``flow/views.mk``), so the fast
view carries the fast corner's clock-to-output.

What the chip must provide around the block, and the figures of this
layout that it needs, are in :doc:`integration`. ``make power`` gives power
at idle, 25% and full load on the simulation netlist and the SPEF
(:doc:`../runs/power_release_1_2`).

Sign-off
~~~~~~~~

The release sign-off (:doc:`../runs/release_1_2`) printed::

   SIGNOFF PASS tyne_mpa: 30 passed; not applicable: frozen, levels, faults, record

Every check passed, and ``frozen``, ``levels``, ``faults`` and ``record``
had nothing to judge. ``lock`` compared the locked limits and passed, and
``goals`` passed with ``power_mw`` 97.584 mW (at most 100.0) and
``placed_cells`` 41,746 (at most 42,000). Setup +0.036 ns at the slow
corner, hold +0.072 ns at the fast corner, port skew at most 0.344 ns
(0.5 ns allowed), register clock slew 112.6 ps at typical (150 ps allowed),
DRC 0 violations, LVS clean, routing and antennas clean, drop VDD 0.12%
and VSS 0.09%. All eight own checks pass. ``signoff/pending`` is empty,
and ``runs/signoff.csv`` holds the figures of this run.

Known weaknesses:

- The register arrival spread at the slow corner is 0.641 ns with the 5%
  derate (own check ``clock_tree``; release 1.1 0.697 ns), against the
  0.35 ns aimed at in doc/plan.rst, Clock tree.
- Port skew at the slow corner rose to 0.344 ns (release 1.1 0.226 ns) of
  the 0.5 ns allowed. The worst port register, ``u_overlap.in_valid_q``,
  is early: its group got no balance buffer, held by the launch-slack rule,
  which reads slack before the tree stage's timing repair
  (:doc:`../runs/release_1_2`).
- Insertion at the slow corner rose from 2.639 to 2.900 ns. The tree
  builder's 25 levels, with delay chains in its trunk, were kept; reducing
  them was not attempted.
- Setup at the slow corner keeps 36 ps of margin, hold at the fast corner
  72 ps.
- Utilization is 49.7%, 0.7 points inside the own check's window of 49% to
  55%.
- The ECO's clock buffers stay ``sg13g2_buf_8`` (one in this run): sizing
  them on the routed database with ``replace_cell`` would drop the
  extracted parasitics of their input nets.
- The ECO moves a late port register only onto a clock net of the same
  gate with room within 100 um.

Run times
~~~~~~~~~

From a clean clone on 8 threads, with a second clean clone (leaves-only
sizing, :doc:`../runs/clock_tree_power`) running beside it until the GDS:
``make gds`` 115 min 39 s (synthesis 47 s, floorplan 10 s, placement
7 min 21 s, clock tree 10 min 35 s, global route 12 min 20 s, detailed
route 42 min 51 s, ECO 39 min 07 s in two rounds, GDS 2 min 26 s), ``make
views`` 15 min 40 s, and the release ``make signoff`` (views' checks, the
sign-off on 6 cores with DRC 43 min of it, and the own checks) 51 min 01 s.
``make power`` on 4 jobs ran beside the sign-off.

Release 1.1
-----------

Release 1.1 (:doc:`../runs/release_1_1`, tag ``release-1.1``), from commit
``a544c2a``, ended SIGNOFF PASS with 116.67 mW and 45,655 placed cells,
before the two goals of this release were set. Its views and figures are
superseded by this release.

Release 1.0
-----------

Release 1.0 (:doc:`../runs/release_1_0`, tag ``release-1.0``) was built
from a clean clone of commit ``9e6d422`` and ended SIGNOFF OPEN on the port skew of
one register, ``u_lane2.cand_valid`` (1.188 ns after the mean at the slow
corner, 0.730 ns at typical), whose clock the tree step took round the lane
SRAM stack. Its views and figures are superseded by this release.
