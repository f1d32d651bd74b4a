First build with spare cells
============================

The first full build of release 1.3 ran ``make gds`` and ``make views`` in a
clean clone of commit ``8b5884b`` with an empty ``build/``, on 8 threads.
It is the release 1.2 flow with the spare groups of :doc:`../doc/plan`
(Spare cells of release 1.3) inserted after global placement. ``make gds``
took 126 min 42 s (placement 9 min 06 s, clock tree 12 min 52 s, global
route 12 min 13 s, detailed route 50 min 24 s, ECO 38 min 18 s) and ``make
views`` 16 minutes.

Insertion
---------

From ``3_3_place_gp.log``::

   Spare cells: 38 groups, 646 cells, 10480.0 um2, 1368 tie cells before sharing
   tie share: 7144 tie cells (51848 um2) before, 1005 after (7294 um2), at most 8 pins within 30.0 um
   Spare cells: dont_touch on 532 gates
   check_setup: 76 unclocked register pins of 646 unused spares set aside

The placed checks passed in all four modes and the floorplan check passed 69
of 69, with ``chains hold 5148 of 5148 scan flops, 38 unused spare scan flops
set aside``. The spare-cell report of the final database
(``scripts/spare_report.tcl``) found all 646 spares where the insertion put
them, none wired in, with 188 tie cells serving spare inputs (182 of them
serving spares only).

Two placement runs stopped before that. The first stopped on
``plan(spare_group)``, since the flow sources its hooks inside a procedure
and the plan was read there. The second stopped in the floorplan check on
``chains hold 5148 of 5186 scan flops``, the 38 spare scan flops, which that
check now sets aside by their connections.

Each check that sets spares aside was run once on a database in which one
spare is wired in (its output drives another spare's input), and failed on
it:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - placed check, capture mode (``make check_place``)
     - ``spare_g00_dfrbpq_1_1/Q`` drives ``spare_g00_inv_1_1/A``
     - ``75 unclocked register pins of 644 unused spares set aside``, then
       ``spare_g00_dfrbpq_1_1/CLK`` not set aside and ``CHECK FAILED:
       check_setup in mode capture is not clean``
   * - floorplan check (``make check_floorplan``)
     - ``spare_g00_sdfrbpq_1_1/Q`` drives ``spare_g00_inv_1_1/A``
     - ``MISS chains hold 5148 of 5149 scan flops, 37 unused spare scan flops
       set aside``
   * - own check ``gated_flops``
     - as the placed check
     - ``FAIL``, one flop without a clock, 75 unused spare flops set aside
   * - own check ``utilization``
     - as the placed check
     - ``FAIL`` with a window narrowed in a copy of the plan

Results
-------

The sign-off run on this build (``signoff run`` on 6 cores, beside the
other runs of the session) ended ``SIGNOFF FAIL tyne_mpa (not signed off):
28 passed; failed: rebuilt, goals, record``. ``rebuilt`` failed because the
committed views are release 1.2's, and ``record`` because the figures
differ from release 1.2's in ``runs/signoff.csv``. DRC found 0 violations,
LVS was clean, and every timing, clock, power-grid and function check
passed. With the own checks it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this build
   * - placed cells (sign-off ``placement``), goal at most 43,000
     - 41,746
     - 44,211
   * - placed cells without the spares and their 182 own tie cells, at most 42,000
     - 41,746
     - 43,383
   * - tie cells
     - 820
     - 1,005
   * - balance buffers of the clock tree
     - 1,543
     - 3,133
   * - full-load power (sign-off ``power``), goal at most 100.0 mW
     - 97.58 mW
     - 102.52 mW
   * - clock tree power (sign-off ``power``)
     - 24.53 mW
     - 29.36 mW
   * - setup, slow corner / hold, fast corner
     - +0.036 / +0.072 ns
     - +0.074 / +0.057 ns
   * - port skew, slow corner (0.5 ns allowed)
     - 0.344 ns
     - 0.460 ns
   * - standard-cell power at full load, typical (own check ``power_ratios``)
     - 70.93 mW
     - 75.87 mW
   * - utilization without / with the spares (own check)
     - 49.7%
     - 50.6% / 51.1%
   * - mean ``clk`` register arrival after the tree stage, slow
     - 2.925 ns
     - 3.147 ns

Every own check passed on this build (scan shift 9 of 9 chains and 5,148
flops, four-state 6 of 6, gated flops 96.3% of 5,148 with 76 spare flops set
aside). Both goals of the limits are missed: 44,211 placed cells against
43,000, and the standard cells draw 4.9 mW more than in release 1.2, which
puts full-load power over 100 mW.

Cause
-----

The spares and their tie cells account for 828 of the 2,465 cells added
since release 1.2. The clock tree accounts for most of the rest: 1,297 more
``sg13g2_buf_2`` and 332 more ``sg13g2_buf_4``, almost all of them balance
buffers (3,133 against 1,543). The balance step gives each register group a
buffer a pass until its mean arrival lies within 0.25 ns of the 99th
percentile of the registers. After the tree stage the registers' arrivals
at the slow corner lay at 3.070 / 3.304 / 3.507 ns (1st percentile, median,
99th percentile), against 2.971 / 3.072 / 3.263 ns in release 1.2, so the
median group took about 1.5 buffers more. The late tail is the same set of
registers in both builds, the south half of the former and lane 2's seed
stages under ``clkbuf_4_10_0_clk``, but their clock paths have two more
buffers (depth 22 against 20): one more delay buffer of the tree builder on
the trunk above them (``delaybuf_54_clk`` to ``delaybuf_56_clk``, three
against two) and one more in the chain below ``clkbuf_4_10_0_clk``, whose
delay buffers lie up to 280 um apart along the south edge of the former.
The tree builder inserted 112 delay buffers against 96. The spares moved the
placement only slightly (setup after placement repair +0.014 against
+0.027 ns), but the tree builder's latency balancing answered with one more
level on the late side, and the balance step then raised every other group
to it.

Not done in this run: the tree was not repaired, so this build is not a
release; the trial ECO on it is in :doc:`eco_trial`.
