ECO trial on the spare cells
============================

The trial ran the ECO stage (:doc:`../doc/eco`) once on the first build
with spares (:doc:`spares_first`), with ``eco/trial.eco``: a launch register cloned onto a spare scan
flop, a spare ``sg13g2_buf_4`` and a spare pair of ``sg13g2_inv_1`` on two
long nets, all with the function unchanged. It was signed off with
``signoff/eco_trial.toml``.

Base
----

The base is a build of commit ``8b5884b`` from a clean clone, which was
copied with its timestamps into the trial's clone (commit ``7524dee`` with
the ECO files). The flow's inputs are the same in both commits, but the
clone's files were newer than the copied outputs, so make would have
rebuilt the base from synthesis. The build outputs were therefore touched
in the order of their modification times, stage by stage, after which
``make gds`` had nothing to do. ``views/tyne_mpa_components.sha256`` was
written from the base's DEF in that clone only (133,631 components), since
the digest of the released base is not committed yet.

Choice of the changes
---------------------

``make eco-paths`` listed the launch registers of the tightest setup paths
at the slow corner with the nearest unused spare flop, and the fanout of
the nets that a clone would join::

   slack_ns register                           nearest_spare_flop     to_um loads far_um fanout
   0.074    u_former.slot_q10\[3\]$_DFF_P_     spare_g16_sdfrbpq_1_1  104.0     1   96.5 5/8/2
   0.203    u_former.slot_q10\[2\]$_DFF_P_     spare_g16_sdfrbpq_1_1   87.2     1   77.8 5/8/2
   ...
   1.015    u_lane2.rows_q\[48\]$_DFF_P_       spare_g18_sdfrbpq_1_1   84.2     2   43.6 5/6/1

Ten of the twelve tightest launch registers have their ``RESET_B`` on a
shared ``sg13g2_tiehi`` that already serves 8 pins. A clone copies the
reset net, and a ninth pin would break Liberty's fanout limit of 8, which
``eco/apply.tcl`` refuses. The other two lie 117 and 156 um from the
nearest unused spare flop. The first register in slack order with room on
its clock, reset and data nets and a spare within about 100 um is
``u_lane2.rows_q[48]``, with 1.015 ns on its path into
``u_lane2.u_lut.address_q[5]``. The long nets were taken from a search for
nets whose loads lie within 60 um of one spare group and more than 250 um
from the driver, with over 4 ns of setup slack, so that the added delay
costs nothing.

.. list-table::
   :header-rows: 1

   * - change
     - spare
     - connections
   * - clone of ``u_lane2.rows_q[48]``
     - ``spare_g18_sdfrbpq_1_1``, 84 um from the original
     - ``CLK``, ``RESET_B`` and ``D`` on the original's nets; ``SCD`` and
       ``SCE`` stay tied low; ``Q`` drives ``_35720_/B``, the load on the
       worst path. The original keeps ``_35578_/B`` and the chain
       (``u_lane2.rows_q[16]/SCD``)
   * - buffer on ``net14173``
     - ``spare_g27_buf_4_1``
     - before the four farthest of seven XNORs, 420 um from the driver
   * - inverter pair on ``_25564_``
     - ``spare_g01_inv_1_2``, ``spare_g01_inv_1_1``
     - before all four loads, 390 um from the ``sg13g2_inv_1`` that drives
       the net

Run
---

In the trial's clone, on 4 threads for routing::

   make eco-paths ECO_PATHS=40                      36 s
   make eco-signoff ECO=trial NUM_CORES=4 SIGNOFF_CORES=4
     base digest check                              PASS, 133,631 components
     eco/apply.tcl                                  24 min 49 s (detailed route 16 min 12 s)
     6_report and GDS of eco_trial                  3 min 32 s; the variant's DEF has the base's digest
     signoff run signoff/eco_trial.toml -j 4        about 55 min, drc last at 3,277 s
     own checks                                     after the sign-off
   make eco-views ECO=trial NUM_CORES=1             26 min 51 s, beside the sign-off
   signoff run signoff/tyne_mpa.toml --only slack -j 1   9 min 48 s, on the base, for the figures before
   signoff run signoff/tyne_mpa.toml --only placement,power,goals -j 1   about 6 min, on the base

Before the base existed, the whole chain up to the GDS ran once on release
1.2's routed database (no spares) with one pin taken off its net and put
back: ``eco/apply.tcl`` took 25 min 23 s on 4 threads, and a ``frozen``
check with ``netlist``, ``logic`` and ``clock_tree`` kept as well passed,
with nets_rerouted 289 for one net touched.

``eco/apply.tcl`` took four spares and routed 13 nets again
(``eco_changes.txt``)::

   spare spare_g18_sdfrbpq_1_1 (sg13g2_sdfrbpq_1) at 84.24 um from the point asked
   spare spare_g27_buf_4_1 (sg13g2_buf_4) at 28.44 um from the point asked
   spare spare_g01_inv_1_2 (sg13g2_inv_1) at 31.32 um from the point asked
   spare spare_g01_inv_1_1 (sg13g2_inv_1) at 32.76 um from the point asked
   spares used 4: spare_g18_sdfrbpq_1_1 spare_g27_buf_4_1 spare_g01_inv_1_2 spare_g01_inv_1_1

The detailed route left 303 violations after its first iteration and none
after its fifth. ``check_antennas`` found no violation,
so neither jumpers nor spare diodes were needed.

Results
-------

The sign-off ended::

   PASS  frozen       6 of 6 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  rtl          7 of 7 items passed, 2976 s
   FAIL  goals        6 of 8 items passed, 0 s
           fail power_mw: 102.54 (at most 100)
           fail placed_cells: 44211 (at most 43000)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for eco_trial: run once with --record, and commit it
   SIGNOFF FAIL eco_trial (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults

``frozen`` gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 138. ``equiv`` left no point unproved, and
the clone is not among the 22 points of ``rtl`` that rest on random cycles
or are only in the RTL. DRC found 0 violations, the router 0, LVS was clean,
and every timing, clock and electrical check passed.

.. list-table:: Base against the variant (sign-off report.json)
   :header-rows: 1

   * - figure
     - base
     - eco_trial
   * - setup, slow corner, func and capture (ns)
     - +0.0740
     - +0.0743
   * - setup, typical / fast, func (ns)
     - +1.4118 / +1.7428
     - +1.4118 / +1.7428
   * - hold, fast corner, every mode (ns)
     - +0.0572
     - +0.0572
   * - hold, slow / typical, func (ns)
     - +0.1206 / +0.0854
     - +0.1206 / +0.0854
   * - setup, shift, slow (ns)
     - +6.1217
     - +6.1217
   * - placed cells
     - 44,211 (no cell added)
     - 44,211
   * - full-load power (mW)
     - 102.52
     - 102.54

The worst setup path of the base, launched by ``u_former.slot_q10[3]``, is
not one that the trial touches, so the worst slacks move by the rerouted
neighbours only.

The own checks ran on the variant's database, DEF and GDS after the
sign-off (``make eco-own-checks``, inside ``make eco-signoff``), and all
eight passed::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5149 flops behind sg13g2_slgcp_1 (least 90%), 0 without a clock, 75 unused spare flops set aside, 6_final.odb
   utilization: PASS: 50.6% of the core without the 642 unused spares, 51.1% with them (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 0.877 ns, tree slew at most 0.164 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of build/orfs/results/ihp-sg13g2/tyne_mpa/eco_trial/6_final.def every 200 um
   power_ratios: PASS: idle 10.8%, quarter 34.5% of 75.88 mW, 6_final.odb

The clone counts as a used flop (5,149 flops, 75 unused spare flops), and
the scan chains shift through the original, whose scan output the clone
left alone. ``clock_tree`` and ``power_ratios`` read a nominal extraction
of their own, since the build holds no sign-off SPEF of the base. The views
of the variant passed ``view_pins``, ``view_timing`` and ``view_sdc``, the
spare-cell report found the 646 spares as inserted, and the variant's
digest equals the base's. The whole ``make eco-signoff`` took 94 min 27 s
and exited 2 on the sign-off's verdict.

What failed or went unchecked
-----------------------------

- The sign-off is not a PASS. ``goals`` fails on the base's misses: the
  base itself has 44,211 placed cells and 102.52 mW at full load, and its
  pending rows name ``tyne_mpa``, not ``eco_trial``. ``record`` could not
  run, because ``runs/signoff.csv`` has no row for ``eco_trial``; a
  ``--record`` run was not made.
- The base is a development build of ``8b5884b``, not a released one, and
  its digest was generated for the trial and not committed.
- The antenna repair (jumpers, spare diodes), the DRT-1231 retry and the
  patched copy of ``make eco-tree`` were not exercised by the trial.
  ``make eco-tree`` was tried once on a throwaway patch of a document.
- The slack of the cloned path itself was read only on the base (1.015 ns,
  from ``make eco-paths``).
