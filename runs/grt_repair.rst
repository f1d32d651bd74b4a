Global route and the repair on its parasitics
==============================================

Runs ``grt-1`` and ``grt-2`` took the clock-tree databases of ``cts-1`` and
``cts-2`` through ``make grt`` on 8 threads: ORFS's ``5_1_grt`` with the layer
capacities and the SRAM antenna diodes in ``flow/global_route_pre.tcl``, and in
``grt-2`` the timing and antenna repair in ``flow/global_route_post.tcl``.

Capacity and congestion
-----------------------

The hook before global routing keeps 65% of Metal2's tracks, 50% of Metal3's and
15% of Metal4's and Metal5's free, as the closing notes of the sign-off command
advise. The placer's estimate of 12.8% of tiles over capacity, taken with one
flat adjustment of 0.3, did not carry over: FastRoute removed its overflow in 10
of its 30 extra iterations and ended with none, in 64 s after 199 s of pin
access::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          158216         65676           41.51%             0 /  0 /  0
   Metal3          287493        114015           39.66%             0 /  0 /  0
   Metal4          387412         63976           16.51%             0 /  0 /  0
   Metal5          489964         69702           14.23%             0 /  0 /  0
   Total          1323085        313369           23.68%             0 /  0 /  0

so nothing in the placement had to change for routability.

Antennas
--------

The SRAM abstracts carry no antenna values, so the hook before global routing
puts an ``sg13g2_antennanp`` beside each SRAM input whose net is not tied, and
beside each gate that an SRAM output drives: 744 diodes, legalized with the
rest. After global routing, ``repair_antennas -iterations 5 -ratio_margin 30``
took the 140 violations it found down to none with 342 diodes and 48 jumpers::

   [INFO GRT-0012] Found 140 antenna violations.
   ...
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Repair at global route
----------------------

In ``grt-1`` the stock incremental repair ran. Setup repair took 3 minutes, but
hold repair with global-route parasitics reroutes the nets of every buffer it
inserts: a stack of the process showed it in
``RepairHold::makeHoldDelay`` → ``EstimateParasitics::updateParasitics`` →
``GlobalRouter::updateDirtyRoutes`` → ``FastRouteCore::mazeRouteMSMD``. Two
passes took 5 minutes with 133 endpoints to go, and the run was stopped after
12 minutes.

``grt-2`` sets ``SKIP_INCREMENTAL_REPAIR = 1`` and repairs in the hook after
global routing: ``repair_design`` and setup repair on the global-route
parasitics, then detailed placement and incremental global routing, then hold
repair with the global route's parasitics written out and read back as SPEF, so
that only the new nets are estimated (from placement), and one incremental
global route for all of them. A trial of the same hold step on the ``cts-1``
database took 3 s for 40 buffers and left hold at +0.01 ns once the nets were
routed again.

.. list-table:: ``grt-2``, flow mode, propagated clocks, global-route parasitics
   :header-rows: 1

   * - step
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS slow / fast (ns)
   * - after global routing
     - -2.356
     - -25.53
     - 1.278
     - -0.242 / -0.426
   * - ``repair_design``, setup repair
     - -0.761
     - -3.72
     - 1.342
     - -0.242 / -0.426
   * - hold repair (110 buffers), antennas
     - -0.762
     - -2.55
     - 1.402
     - 0.186 / 0.047

The hook took 3 min 32 s and the stage 8 min 21 s. Cells and SRAMs cover
1,095,874 um2, 52% of the core.

What is left
------------

Nine endpoints miss setup, all in the register port's read-back of the SRAM
words, for example::

   u_regs.lut_select_q[5]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)       0.35    3.01
   fanout7350/X (sg13g2_buf_1)           5    0.23    1.44    1.11    4.12
   fanout7346/X (sg13g2_buf_1)           8    0.26    1.63    1.51    5.64
   _46891_/Y (sg13g2_nand2_1)            1    0.19    1.90    2.20    7.83
   ...
   -0.76   slack (VIOLATED)

The select register reaches the three lanes' read multiplexers through two
``sg13g2_buf_1`` and a ``nand2_1`` that drive long wires with slews up to 1.9 ns.
The library's limit is 2.5 ns, so ``repair_design`` leaves them alone and sizing
alone does not recover the path. On a copy of this database, ``repair_design
-slew_margin 60`` (every net held to 1.0 ns) inserted 345 buffers in 312 nets,
and setup repair then left only the reset path below, at -0.06 ns on placement
estimates for the new nets. The ECO stage does this on the routed database. For
the next full run the same margin belongs in the placement and global-route
repairs, where it costs no rerouting.

Eight SRAM mask pins of lane 0 see 0.61 to 0.67 ns of slew against their 0.60 ns
limit, behind hold delay cells, and two ``u_regs.lut_write_data`` flops drive
0.31 and 0.33 pF against 0.30; both are left to the ECO stage.

Rerun on the new placement
--------------------------

``grt-3`` ran the stage on ``cts-3`` in 7 min 47 s (pin access 2 min 53 s, global
routing 66 s, the repair hook 3 min 29 s). Global routing again ended without
overflow (Metal2 41.7%, Metal3 39.9%, Metal4 16.8%, Metal5 14.6% of the derated
capacity), and antenna repair reached no violation with 279 diodes and 23 jumpers.

.. list-table:: ``grt-3``, flow mode, propagated clocks, global-route parasitics
   :header-rows: 1

   * - step
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS slow / fast (ns)
   * - after global routing
     - -0.902
     - -20.86
     - 1.240
     - -0.086 / -0.235
   * - ``repair_design``, setup repair
     - -0.557
     - -0.61
     - 1.287
     - -0.086 / -0.235
   * - hold repair, antennas
     - -0.596
     - -0.72
     - 1.252
     - 0.092 / 0.029

With the slew limit, the register-port read-back paths that missed by 0.76 ns in
``grt-2`` now meet. One path misses by 0.60 ns, through a gate whose output slew
of 1.75 ns breaks the new limit; three more miss by 0.05 ns or less::

   u_former.g_lane_operand[2].x3_q[3]$_DFF_P_/D    9.05    9.65   -0.60 (VIOLATED)
   _41922_/Y                               1.00    1.75   -0.75 (VIOLATED)

Ten pins break the 1.0 ns slew limit after the hold and antenna repairs. Both are
left to the ECO stage on the extracted wires. Cells and SRAMs cover
1,104,323 um2, 52% of the core.
