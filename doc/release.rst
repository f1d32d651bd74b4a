Release 1.1
===========

Release 1.1 of ``tyne_mpa`` is the commit that records the release 1.1 run
(:doc:`../runs/release_1_1`). The run started from a clean clone of commit
``a544c2a`` with an empty ``build/`` and ran ``make gds`` and ``make
views``. The views that it built were then committed with the emptied
pending list as ``9567821``, which the clone pulled, and the whole
sign-off (``signoff run signoff/tyne_mpa.toml -j 8 --record``) and
``make own-checks`` ran on the same build. The commits after ``a544c2a``
up to the release change only documents, records, pictures, the views and
the pending list, so the flow of the release commit is the flow that made
the layout.

It differs from release 1.0 in one flow change: the clock tree step feeds
ungated registers across an SRAM stack from a tree buffer on their own
side (``feed_stack_crossings`` in ``flow/clock_balance.tcl``, doc/plan.rst,
Clock tree), where release 1.0 took their clock round the stack and missed
port skew.

Delivered
---------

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
     - 50,065,230
     - a copy of the flow's ``6_final.gds``
   * - abstract: signal pins on their sides, obstructions on Metal1 to
       Metal5, VDD and VSS as the TopMetal1 straps, TopMetal2 free
     - ``tyne_mpa.lef`` (committed)
     - 65,291
     - ``flow/views/physical.tcl``
   * - netlist for simulation and timing, without fill and antenna cells
     - ``tyne_mpa.v``
     - 5,716,233
     - ``flow/views/physical.tcl``
   * - netlist for LVS, every cell with VDD and VSS
     - ``tyne_mpa_lvs.v``
     - 12,229,933
     - ``flow/views/physical.tcl``
   * - Liberty at slow, typical and fast, each from a session of its own
       with an SDC without port drivers or loads
     - ``tyne_mpa_slow.lib``, ``tyne_mpa_typ.lib``, ``tyne_mpa_fast.lib``
       (committed)
     - 297,007, 297,002, 297,007
     - ``flow/views/liberty.tcl``, ``flow/sdc/views.sdc``
   * - parasitics, slow (capacitance x 1.12), typical (nominal), fast
       (capacitance x 0.88)
     - ``tyne_mpa_slow.spef``, ``tyne_mpa_typ.spef``, ``tyne_mpa_fast.spef``
     - 42,378,072, 42,388,667, 42,404,209
     - ``flow/extract.tcl``, ``flow/views/extract_typ.tcl``
   * - constraints of each mode, standing alone
     - ``tyne_mpa_func.sdc``, ``tyne_mpa_shift.sdc``,
       ``tyne_mpa_capture.sdc`` (committed)
     - 8,095, 7,989, 8,081
     - ``flow/views/flatten_sdc.tcl``

``make views`` ends with three checks, each of which passed in the release
1.1 run::

   view_pins: PASS: 383 signal pins and 2 supply pins in the LEF, compared with both netlists and 385 GDS labels; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   view_timing: PASS: 4524 figures at slow, typ, fast, against 0.5 ps plus the port net's delay (largest against its bar: slow cand_data[89] fall clock to output early: 0.30 ps of 0.67)
   view_sdc: PASS: 6930 port and clock slacks of 9 modes and corners, against 0.2 ps (largest difference 0.10 ps)

The LEF came out byte-equal to release 1.0's; the Liberty and SDC views
changed with the clock tree. Each Liberty view is written in an OpenROAD
session with only its own corner loaded (``flow/views.mk``), so the fast
view carries the fast corner's clock-to-output.

What the chip must provide around the block, and the figures of this
layout that it needs, are in :doc:`integration`. ``make power`` gives power
at idle, 25% and full load on the simulation netlist and the SPEF
(:doc:`../runs/power_release_1_1`).

Sign-off
--------

The sign-off run of release 1.1 (:doc:`../runs/release_1_1`) ended with
the verdict PASS: every check passed, and ``frozen``, ``levels``,
``faults`` and ``record`` had nothing to judge. ``lock`` compared the
locked limits and passed. Setup +0.025 ns at the slow corner, hold
+0.077 ns at the fast corner, port skew at most 0.226 ns (0.5 ns allowed),
register clock slew 87.5 ps at typical (150 ps allowed), DRC 0
violations, LVS clean, routing and antennas clean, drop VDD 0.16% and VSS
0.12%, power 116.67 mW, and the locked goals on the outline. All eight own
checks pass. ``signoff/pending`` is empty, and ``runs/signoff.csv`` holds
the figures of this run.

Known weaknesses:

- The register arrival spread at the slow corner is 0.697 ns with the 5%
  derate (own check ``clock_tree``), against the 0.35 ns aimed at in
  doc/plan.rst, Clock tree. The latest register, ``u_former.pair_valid_q9[9]``,
  is one that the ECO could not move for want of a clock net with room
  within 100 um.
- Setup at the slow corner keeps 25 ps of margin.
- The ECO moves a late port register only onto a clock net of the same
  gate with room within 100 um.

Run times
---------

From a clean clone on 8 threads, with the ECO and short sign-off run of
the trial in :doc:`../runs/clock_tree_rebuilt` (4 threads) beside it for
its first two hours:
``make gds`` 138 min 07 s (synthesis 1 min 16 s, floorplan 16 s, placement
9 min 31 s, clock tree 3 min 34 s, global route 20 min 02 s, detailed
route 52 min 32 s, ECO 47 min 43 s in two rounds, GDS 3 min 13 s), ``make
views`` 18 min 18 s, the sign-off run 51 min 53 s on 8 cores (DRC nearly
all of it), ``make own-checks`` 9 min 48 s, and ``make power`` about 10
minutes on 2 jobs.

Release 1.0
-----------

Release 1.0 (:doc:`../runs/release_1_0`, tag ``release-1.0``) was built the
same way from commit ``9e6d422`` and ended SIGNOFF OPEN on the port skew of
one register, ``u_lane2.cand_valid`` (1.188 ns after the mean at the slow
corner, 0.730 ns at typical), whose clock the tree step took round the lane
SRAM stack. Its views and figures are superseded by this release.
