Own checks beside the sign-off command
======================================

Seven scripts in ``scripts/`` measure what the sign-off command does not, and
``make own-checks`` (``scripts/own_checks.mk``) runs them all, one verdict line
each and a closing count. With no arguments they read the final database and
GDS named in the sign-off configuration's files; ``OWN_ODB`` and ``OWN_GDS`` name
other inputs.

No routed database or GDS existed when these runs were made, so the figures
below come from earlier stages, copied into ``build/own/`` so that they stayed
fixed while the flow went on:

- placed: ``build/tyne_mpa/placed.odb`` after ``make place`` (global placement,
  scan stitching, buffering, legal placement and setup repair);
- CTS: ``build/tyne_mpa/cts.odb`` after ``make cts``;
- synthesized: ``build/tyne_mpa/synth.v`` (files.synth).

Neither stage has wires, so the clock and power figures use the placement
estimate of parasitics, not an extraction, and the scripts say so. For the
TopMetal2 check each database was written as DEF and streamed to GDS by KLayout
with the kit's LEF files and layer map; such a GDS holds the supply grid, pins
and wires of the block but not the cells' own layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - placed
     - CTS
   * - ``scan_shift``
     - 9 of 9 chains shift (8 x 631 or 632 flops on clk, 93 on cfg_clk)
     - 9 of 9 chains shift
   * - ``four_state``
     - 6 of 6 outputs known after reset (also on the synthesized netlist)
     - 6 of 6 outputs known after reset
   * - ``gated_flops``
     - 96.3% of 5,148 flops (4,956) behind ``sg13g2_slgcp_1``
     - 96.3%
   * - ``utilization``
     - 47.4%, under the band of 49% to 55%: FAIL
     - 51.7%
   * - ``clock_tree``, clk at slow, typical, fast
     - no tree yet: skew 13.61, 10.02, 7.89 ns
     - skew 0.518, 0.380, 0.336 ns; mean insertion delay 2.789, 1.850,
       1.330 ns; tree slew at most 0.360 ns
   * - ``clock_tree``, cfg_clk at slow, typical, fast
     - skew 1.303, 0.867, 0.581 ns
     - skew 0.064, 0.052, 0.030 ns; mean insertion delay 0.860, 0.555,
       0.377 ns
   * - ``no_topmetal2``
     - 0 shapes, 0 wide-line violations
     - 0 shapes, 0 wide-line violations
   * - ``power_ratios``, standard cells at typical
     - workload 60.98 mW, idle 5.09 mW (8.3%), quarter 21.24 mW (34.8%)
     - workload 85.98 mW, idle 9.54 mW (11.1%), quarter 29.40 mW (34.2%)

The band is the 52% of the Tyne-MPA specification (section "Outline") with
the floorplan settings' tolerance of 3%. The placed database is short of it
because the clock tree and the repairs after it are not yet in it; at CTS it
is inside it. The clock-tree skew is over flop clock pins; the six SRAM clock
pins arrive apart from them, at CTS from 1.603 to 2.695 ns at the slow
corner, and the script prints them separately. No SDC of any mode sets a maximum transition, so no clock figure
can fail yet. The three modes gave the same clock figures. All three bench
runs passed on both gate netlists, and the SAIF reached every pin.

The summaries were printed by the make target, last on the CTS inputs with
the scripts in their present form::

   make own-checks OWN_ODB=build/own/cts.odb OWN_GDS=build/own/gds/cts.gds \
     OWN_DIR=build/own/make_cts_final

That run ended ``7 passed, 0 failed``; the placed one, with its own inputs,
``6 passed, 1 failed`` (``utilization``, as above). With no arguments, and no
final database yet, every check but ``four_state`` failed on the missing
database or GDS, and ``four_state`` fell back to files.synth and said so.

Failures on bad inputs
----------------------

Each script was run once on a deliberately wrong input kept in
``build/own/demo/``, with its work folder there too (``--work`` or
``WORK_DIR``, left out below).

``scan_shift``, the placed netlist with the SCD pin of flop 301 of chain 3
(``u_overlap.g_pending[15].stage_q[19]``) tied to 0::

   $PYTHON_EXE scripts/scan_shift.py --netlist build/own/demo/netlist_chain3_broken.v --chains build/own/scan_chains.txt
   MISS  chain 3 on clk: length 632, 256 bits compared, 135 wrong; the pattern never leaves; MISSES on its own clock alone, holds with the other clock
   scan_shift: FAIL: 8 of 9 chains shift, 5148 flops (exit 1)

``four_state``, the synthesized netlist with the D pin of the ``cfg_ack`` flop
left open::

   $PYTHON_EXE scripts/four_state.py --netlist build/own/demo/synth_cfg_ack_open.v
   MISS  cfg_ack unknown in 24 samples, first at 500.00 ns
   four_state: FAIL: 5 of 6 outputs known after reset (exit 1)

``gated_flops``, a least share of 99% on the CTS database::

   MIN_GATED=0.99 ODB_FILE=build/own/cts.odb openroad -no_splash -no_init -exit scripts/gated_flops.tcl
   gated_flops: FAIL: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 99%) (exit 1)

``utilization``, a copy of the floorplan settings with 60% utilization, on the
CTS database::

   PLAN_FILE=build/own/demo/plan_60.tcl ODB_FILE=build/own/cts.odb openroad -no_splash -no_init -exit scripts/utilization.tcl
   utilization: FAIL: 51.7% of the core (plan 60%, 57% to 63%) (exit 1)

``clock_tree``, copies of the SDC files with ``set_max_transition 0.3
[current_design]`` added to the functional one, on the CTS database::

   SDC_DIR=build/own/demo/sdc ODB_FILE=build/own/cts.odb openroad -no_splash -no_init -exit scripts/clock_tree.tcl
   MISS  func at slow_1p08V_125C: 3 clk tree pins over the SDC's max transition of 0.3 ns
   clock_tree: FAIL: skew at most 0.518 ns, tree slew at most 0.360 ns, 9 modes and corners (exit 1)

Only the functional mode failed, the one whose SDC carried the limit.

``no_topmetal2``, copies of the placed GDS with one 10 um square on TopMetal2,
and with two 6 um wide, 60 um long TopMetal2 lines 4 um apart::

   $PYTHON_EXE scripts/no_topmetal2.py build/own/demo/placed_one_tm2.gds
   no_topmetal2: FAIL: 1 TopMetal2 shapes, 0 wide-line violations (exit 1)
   $PYTHON_EXE scripts/no_topmetal2.py build/own/demo/placed_tm2_lines_4um.gds
   no_topmetal2: FAIL: 2 TopMetal2 shapes, 1 wide-line violations (exit 1)

The same two lines 6 um apart gave 2 shapes and no wide-line violation.

``power_ratios``, a quarter-load limit of 30% on the placed database::

   $PYTHON_EXE scripts/power_ratios.py --odb build/own/placed.odb --quarter-limit 0.30
   MISS  quarter 34.8% of full load (at most 30%)
   power_ratios: FAIL: idle 8.3%, quarter 34.8% of 60.98 mW (exit 1)
