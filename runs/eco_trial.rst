ECO trial on the spare cells
============================

The trial ran the ECO stage (:doc:`../doc/eco`) on the release 1.3 layout
with ``eco/trial.eco``: a launch register cloned onto a spare scan flop, a
spare ``sg13g2_buf_4`` and a spare pair of ``sg13g2_inv_1`` on two long
nets, all with the function unchanged. It was signed off with
``signoff/eco_trial.toml`` and ``--record``. The trial is a record and a
regression of the stage; its variant is not part of release 1.3's layout.

Base
----

The base is the build that made the committed views of release 1.3 (a
clean clone of ``7547249``, finished as :doc:`release_1_3` describes, with
``3252a7e`` and then ``9b6214d`` pulled: the views, the digest and the new
change file, none of which a build step reads). Its ``6_final.def`` has
the digest committed in ``views/tyne_mpa_components.sha256`` (132,877
components), as the release run's has. ``make eco-signoff`` checked that
first::

   base_digest: PASS: the 132877 components of build/orfs/results/ihp-sg13g2/tyne_mpa/base/6_final.def match views/tyne_mpa_components.sha256

Choice of the changes
---------------------

``make eco-paths ECO_PATHS=40`` listed the launch registers of the
tightest setup paths at the slow corner with the nearest unused spare flop,
and the fanout of the nets that a clone would join (clock, reset, data)::

   slack_ns register                                           nearest_spare_flop          to_um  loads   far_um fanout
   0.019    u_former.slot_q10\[2\]$_DFF_P_                     spare_g16_sdfrbpq_1_1        87.2      1     77.8 6/8/2
   0.429    u_former.g_seed_stage\[6\].stage_q\[6\]$_DFF_P_    spare_g10_sdfrbpq_1_1       115.5      5    380.6 5/8/3
   0.618    u_former.g_seed_stage\[5\].stage_q\[11\]$_DFF_P_   spare_g02_sdfrbpq_1_1       177.2      3    403.3 7/8/2
   0.637    u_overlap.armed_q$_SDFF_PN0_                       spare_g33_sdfrbpq_1_1       136.2      2    159.1 6/8/1
   0.670    u_former.g_seed_stage\[5\].stage_q\[10\]$_DFF_P_   spare_g02_sdfrbpq_1_1       155.8      1    145.3 7/5/2
   ...
   0.877    u_overlap.ovl_out_valid$_SDFF_PN0_                 spare_g33_sdfrbpq_1_1       117.1      4    525.4 6/6/2
   0.934    u_lane2.rows_q\[48\]$_DFF_P_                       spare_g18_sdfrbpq_1_1        84.2      2     43.6 5/6/1
   0.996    u_regs.tolerance\[0\]$_SDFF_PN0_                   spare_g31_sdfrbpq_1_1        93.7      1    103.3 4/8/2

Nine of the twelve tightest launch registers have their ``RESET_B`` on a
shared ``sg13g2_tiehi`` that already serves 8 pins. A clone copies the
reset net, and a ninth pin would break Liberty's fanout limit of 8, which
``eco/apply.tcl`` refuses. Of the other three, two lie 117 and 156 um from
the nearest unused spare flop. The first register in slack order with room
on its clock, reset and data nets and a spare within about 100 um is
``u_lane2.rows_q[48]``, 0.934 ns on its worst path, as in the trial on the
first build. The register, its loads and the spares of that trial are in
this build too, so the change file keeps its lines; of the two long nets,
the one of the buffer is ``net11942`` in this build (``net14173`` in the
first), with the same seven XNOR loads and its driver a repair buffer
under another name (``wire11943``). A slack probe on the
base (func, slow corner, the sign-off's slow SPEF of the base) gave the
slack at each load before the change.

.. list-table::
   :header-rows: 1

   * - change
     - spare
     - connections
   * - clone of ``u_lane2.rows_q[48]``
     - ``spare_g18_sdfrbpq_1_1``, 84 um from the original
     - ``CLK``, ``RESET_B`` and ``D`` on the original's nets; ``SCD`` and
       ``SCE`` stay tied low; ``Q`` drives ``_35720_/B``, the load on its
       path into ``u_lane2.u_lut.address_q[5]``. The original keeps
       ``_35578_/B`` and the chain (``u_lane2.rows_q[16]/SCD``)
   * - buffer on ``net11942``
     - ``spare_g27_buf_4_1``
     - before the four farthest of seven XNORs, 420 um from the driver
   * - inverter pair on ``_25564_``
     - ``spare_g01_inv_1_2``, ``spare_g01_inv_1_1``
     - before all four loads, 390 um from the ``sg13g2_inv_1`` that drives
       the net

Run
---

In the base's clone, beside the release run's routing::

   make eco-paths ECO_PATHS=40 NUM_CORES=2
   make eco-signoff ECO=trial SIGNOFF_ARGS=--record NUM_CORES=4 SIGNOFF_CORES=4    53 min 39 s, exit 0
     base digest check                              PASS, 132,877 components
     eco/apply.tcl                                  10 min 44 s (detailed route 6 min 59 s)
     6_report and GDS of eco_trial                  2 min 24 s; the variant's DEF has the base's digest
     signoff run signoff/eco_trial.toml -j 4 --record    31 min 51 s
     own checks                                     after the sign-off
   make -j3 eco-views ECO=trial                     5 min 09 s, after the sign-off

``eco/apply.tcl`` took four spares and routed 13 nets again
(``eco_changes.txt``)::

   spare spare_g18_sdfrbpq_1_1 (sg13g2_sdfrbpq_1) at 84.24 um from the point asked
   clone of u_lane2.rows_q\[48\]$_DFF_P_ on spare_g18_sdfrbpq_1_1 drives 1 loads, all within 84.2 um of it with the original
   spare spare_g27_buf_4_1 (sg13g2_buf_4) at 28.44 um from the point asked
   sg13g2_buf_4 on net11942 before 4 loads
   spare spare_g01_inv_1_2 (sg13g2_inv_1) at 30.38 um from the point asked
   spare spare_g01_inv_1_1 (sg13g2_inv_1) at 31.82 um from the point asked
   sg13g2_inv_1, sg13g2_inv_1 on _25564_ before 4 loads
   spares used 4: spare_g18_sdfrbpq_1_1 spare_g27_buf_4_1 spare_g01_inv_1_2 spare_g01_inv_1_1
   nets routed again 13: _25564_ clock_balance_net_13110638 net11942 net3949 spare_g01_inv_1_1_Y spare_g01_inv_1_2_Y spare_g18_sdfrbpq_1_1_Q spare_g27_buf_4_1_X spare_tie_g01_sdfrbpq_1_1_3_net spare_tie_g18_sdfrbpq_1_1_2_net spare_tie_g27_xor2_1_1_0_net u_lane2.reduced\[48\] u_lane2.rows_q\[48\]

The detailed route left 309 violations after its first iteration and none
after its fourth. ``check_antennas`` found no violation, so neither
jumpers nor spare diodes were needed.

Results
-------

The sign-off (``build/signoff/eco_trial``) ended::

   PASS  frozen       6 of 6 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  rtl          7 of 7 items passed, 1835 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eco_trial: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` kept ``base_layers``, ``placement``, ``ports``, ``pins``,
``pin_order`` and ``outline`` with 0 changes each, and gave cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 124.
``equiv`` left no point unproved, and the clone is not among the 16 points
of ``rtl`` that rest on random cycles. DRC found 0 violations, the router
0, LVS was clean, and every timing, clock, power and electrical check
passed. ``goals`` passed with 95.309 mW and 41,998 placed cells (the
spares are placed cells already, so the trial adds none). The 18 figures
went into ``runs/signoff.csv`` under ``eco_trial``.

.. list-table:: Base against the variant (sign-off report.json; the base's
   from a sign-off run with ``--only placement,power,goals,slack,clocks`` on
   the same base)
   :header-rows: 1

   * - figure
     - base
     - eco_trial
   * - setup, slow corner, func and capture (ns)
     - +0.0193
     - +0.0194
   * - setup, typical / fast, func (ns)
     - +1.3368 / +1.6908
     - +1.3367 / +1.6907
   * - hold, fast corner, every mode (ns)
     - +0.0732
     - +0.0732
   * - hold, slow / typical, func (ns)
     - +0.1596 / +0.1006
     - +0.1597 / +0.1007
   * - setup, shift, slow (ns)
     - +6.1140
     - +6.1140
   * - placed cells
     - 41,998
     - 41,998 (no cell added)
   * - full-load power (mW)
     - 95.293
     - 95.309

At the touched loads, from the slack probe at the slow corner with each
database's sign-off SPEF (setup slack, ns):

.. list-table::
   :header-rows: 1

   * - pin
     - base
     - eco_trial
   * - ``_35720_/B``, moved to the clone
     - 0.957
     - 0.971
   * - ``_35578_/B``, left on the original
     - 0.934
     - 0.903
   * - ``_37555_/A``, ``_37549_/A``, behind the spare buffer
     - 5.036, 5.060
     - 4.830, 4.850
   * - ``_63005_/A``, ``_61612_/A1``, behind the inverter pair
     - 5.134, 4.279
     - 4.851, 4.021

The clone gains 14 ps on the load that it took; the original's other path
loses 31 ps, which the probe did not break down. The spare buffer and the
inverter pair cost 0.2 to 0.3 ns on nets with over 4 ns of slack, as
planned. The worst setup path of the base, launched by
``u_former.slot_q10[2]``, is not one that the trial touches, so the worst
slacks move by the rerouted neighbours only.

The own checks ran on the variant's database, DEF and GDS after the
sign-off (``make eco-own-checks``, inside ``make eco-signoff``), and all
eight passed::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5149 flops behind sg13g2_slgcp_1 (least 90%), 0 without a clock, 75 unused spare flops set aside, 6_final.odb
   utilization: PASS: 49.5% of the core without the 642 unused spares, 50.0% with them (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 0.894 ns, tree slew at most 0.144 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe of build/orfs/results/ihp-sg13g2/tyne_mpa/eco_trial/6_final.def every 200 um
   power_ratios: PASS: idle 11.3%, quarter 35.1% of 68.65 mW, 6_final.odb

The clone counts as a used flop (5,149 flops, 75 unused spare flops), and
the scan chains shift through the original, whose scan output the clone
left alone. The views of the variant passed ``view_pins``,
``view_timing`` and ``view_sdc``; its spare-cell report found the 646
spares as inserted, 4 of them wired in (``spare_g01_inv_1_1``,
``spare_g01_inv_1_2``, ``spare_g18_sdfrbpq_1_1``,
``spare_g27_buf_4_1``), and the variant's digest equals the base's
(132,877 components, ``86a6240e...``).

What failed or went unchecked
-----------------------------

- The antenna repair (jumpers, spare diodes), the DRT-1231 retry and
  ``make eco-tree`` with a patch were not exercised by the trial, which
  needed none of them. ``make eco-tree`` was tried once on a throwaway
  patch of a document in the trial on the first build.
- The trial ran on the build that made the committed views, not in the
  release run's clone; both have the committed digest.
- Most tight launch registers have their ``RESET_B`` on a shared tie cell
  with 8 pins, so a clone of them would break the fanout limit unless the
  change also takes a spare tie cell or a tie of its own; the change file
  has no command for that yet.

The first trial, on the first build with spares
-----------------------------------------------

The same change (with ``net14173`` for the long net) ran once on the
first build with spares (:doc:`spares_first`, commit ``8b5884b``), whose
base missed both goals. ``frozen`` passed with 0 cells added, moved or
resized and 138 nets rerouted, ``equiv`` and ``rtl`` proved the clone, and
all eight own checks passed; the sign-off ended ``SIGNOFF FAIL eco_trial:
29 passed; failed: goals, record``, on the base's 44,211 placed cells and
102.54 mW and on a missing ``--record`` row.
