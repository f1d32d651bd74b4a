Second whole sign-off run
=========================

Run ``full-2`` is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on
the GDS of ``eco-4``, which the flow of commit ``8163f02`` built from
synthesis with the fixes of :doc:`signoff_first`. It took 50 minutes, of
which DRC took 48, and then ran the own checks. The verdict::

   SIGNOFF FAIL tyne_mpa (not signed off): 27 passed; failed: slack, clocks;
   not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``. DRC found
nothing (the kit's decks, SRAMs as black boxes, density not checked), LVS
passed, and so did antenna, routing, electrical, grid, placement, macros,
power, ir, parasitics, corners, sdc, constrained, exceptions, crossings,
equiv, rtl, gatesim, structure, size, bench, coverage, mutants and goals.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - setup, slow corner (func, capture)
     - -0.382 ns, 15 endpoints
     - +0.110 ns
   * - setup, shift mode
     - -6.307 ns (rst_n)
     - +6.196 ns
   * - hold, fast corner
     - +0.037 ns
     - -0.109 ns, 2 endpoints
   * - register clock slew, typical
     - 465 ps, 25 pins over 150 ps
     - 95 ps
   * - port skew, slow
     - within 0.5 ns
     - 0.99 ns, 38 of 317 port registers over
   * - DRC
     - 2,366 NW.b1, 123 M1.b, 2 NW.f
     - 0
   * - LVS
     - 6 touches at the SRAM pin edges
     - clean
   * - antenna nets
     - 1
     - 0
   * - electrical
     - 1 SRAM pin slew, 9 unbuffered scan outputs
     - pass
   * - static drop
     - fed over whole straps
     - 0.20% (2.4 mV), 108 feed points a rail
   * - power, full load (typical)
     - 113.6 mW
     - 114.0 mW
   * - cell area, utilization
     - 742,460 um2
     - 752,225 um2, 53.0%

Open
----

Both misses stand in ``signoff/pending``, and ``signoff run --only
slack,clocks`` shows them as open items.

- ``hold/*/fast_1p32V_m40C: -0.10856 ns ... u_former.operand_region[0]$_DFF_P_/Q
  to u_lane2.g_seed_stage[12].stage_q[16]$_DFF_P_/D; 2 of 10911 endpoints
  miss``. The ECO's flow-mode timing ended with the same endpoint at
  -0.109 ns after rerouting (:doc:`eco_second`), and its second round
  stopped with EST-0104, so nothing repaired it.
- ``port_skew/func/slow_1p08V_125C/clk: 0.99442 ns (at most 0.5),
  u_regs.read_data_hold[18]$_DFF_P_/CLK at 3.947, mean 2.952``, and 0.72 ns
  typical, 0.55 ns fast. These registers hang on the gated
  ``u_regs.read_clk`` tree, which is deeper than the rest; in ``full-1``
  the same check passed. The tree is not yet balanced for port registers.

Own checks
----------

From ``make own-checks`` on the same database and GDS::

   scan_shift: PASS: 9 of 9 chains shift, 5148 flops, 6_final.odb
   four_state: PASS: 6 of 6 outputs known after reset, 6_final.odb
   gated_flops: PASS: 96.3% of 5148 flops behind sg13g2_slgcp_1 (least 90%), 6_final.odb
   utilization: PASS: 53.0% of the core (plan 52%, 49% to 55%), 6_final.odb
   clock_tree: PASS: skew at most 1.526 ns, tree slew at most 0.864 ns, 9 modes and corners, 6_final.odb
   no_topmetal2: PASS: 0 TopMetal2 shapes, 0 wide-line violations, 6_final.gds
   power_sources: PASS, signoff/tyne_mpa.toml feeds every TopMetal1 stripe ... every 200 um
   power_ratios: PASS: idle 11.9%, quarter 34.7% of 87.29 mW, 6_final.odb

``power_ratios`` read the sign-off run's typical SPEF. ``clock_tree`` fails
only against an SDC slew limit, and the SDC sets none on clock paths; its
worst tree slew, 0.864 ns at the slow corner on the input of
``clkbuf_leaf_54_u_lane2.g_stage_gate[12].u_gate.gated_clk``, is a net the
router took round lane 2's SRAM, like the leaves of :doc:`signoff_first`.
The register clock pins behind it are within sign-off's 150 ps.
