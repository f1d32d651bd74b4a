Third whole sign-off run
========================

``full-3`` is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on
the GDS of the third rebuild (``place-10`` to ``eco-5`` in the table of
runs): synthesis to placement from commit ``c01bb0a``, the clock tree on
from ``af35617``, the ECO's three rounds from ``865816e``. The rebuild took
124 min 07 s from the tree to the GDS on 8 threads, of which the tree
2 min 37 s, global route 13 min 47 s, detailed route 37 min 45 s, the ECO
55 min 51 s and the GDS 3 min 11 s. The views took about 18 minutes and
sign-off 53 minutes (DRC 44 min 39 s).

::

   SIGNOFF FAIL tyne_mpa (not signed off): 27 passed; failed: clocks, rebuilt; open: slack
   figures: ... cell_area_um2=7.6418e+05 wire_length_um=2.3199e+06 power_mw=116.49 period_ns=7.27
            setup_slack_ns=0.12165 hold_slack_ns=-0.008132 timed_endpoints=33391 ... die_aspect=1.5001

The three items that did not pass:

- ``slack`` is open: hold at the fast corner misses by 0.008 ns on one
  endpoint in every mode::

     fail hold/func/fast_1p32V_m40C: -0.008132 ns (at least 0), u_lane2.u_lut.enable_q$_SDFF_PN0_/Q
          to u_lane2.u_lut.u_macro/A_MEN; 1 of 10918 endpoints miss, by 0.008132 ns in all

  The ECO's second round had left the fast corner at +0.005 ns in the
  flow's own reading, and its third round buffered three clock pins and
  read -0.008 ns after rerouting (:doc:`eco_rounds`).
- ``clocks`` failed only on the pending row for port skew, which no longer
  matched a miss::

     fail pending/port_skew/*: nothing fails under the pending row tyne_mpa:clocks:port_skew/*: remove the row

  Port skew passes at every corner. ``full-2`` had port registers 0.99 ns
  after the mean at the slow corner; the rebuilt tree and the ECO's move of
  17 late port registers (:doc:`clock_tree_rebuilt`) brought them within the
  0.5 ns. The row was removed.
- ``rebuilt`` failed since the committed views were still those of
  ``full-2``. The views that ``make views`` built for this run are
  committed now.

With the pending list and views as committed, ``signoff run --only
lock,rebuilt,clocks,slack`` on the same database (``check-3``, own ``--out``)
gave PASS for lock, rebuilt and clocks and OPEN for slack on the one row.

DRC (0 violations), LVS, routing, antennas, the grid (now with Metal5
straps over the cells), the drop (VDD 0.15%, 1.77 mV; VSS 0.14%, 1.69 mV;
fed at 108 points a rail), power (116.49 mW at the typical corner),
electrical, setup in every mode (+0.122 ns at the slow corner), and every
function and logic check passed. The mutant survivor is the equivalent one
that :doc:`../doc/verification` explains.

Own checks
----------

``make own-checks`` on the same database::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 90%), 6_final.odb
   utilization: PASS: 53.6% of the core (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: FAIL: skew at most 0.735 ns, tree slew at most 0.298 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of ... 6_final.def every 200 um
   power_ratios: PASS: idle 12.3%, quarter 35.0% of 89.83 mW, 6_final.odb

``clock_tree`` now holds every pin of the clock trees to the SDC's
clock-path limit of 0.20 ns at every corner and mode, and it finds two pins
over it at the slow corner and one at the typical corner. The worst is the
lane 2 SRAM's ``A_CLK`` (0.298 ns slow, 0.221 ns typical), which its own
SRAM clock buffer drives over a long wire. The check reports the count and
the worst pin only, so the second pin at the slow corner was not named.
Sign-off's electrical check passes these pins, so the miss stands in
``signoff/pending`` under the own check's key.
