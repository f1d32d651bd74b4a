Clock tree from the floorplan
=============================

In ``full-2`` the clock tree was the weakest part of the layout: insertion
2.95 ns at the slow corner, a register arrival spread of 0.79 ns, leaf and
trunk nets routed round lane 2's SRAM, and the gated ``u_regs.read_clk``
subtree about 1 ns later than the mean, which failed sign-off's port skew.
The tree builder had run with its defaults and a cluster size of 8.

What the tree builder did
-------------------------

A clock path to ``u_regs.read_data_hold[12]`` at the slow corner on the
placement estimate of ``cts-4`` shows the cause. Below eight levels of the
H-tree come ten of the tree builder's delay buffers, four above a leaf
buffer and four below it, before the clock gate::

   clkbuf_3_7_1_clk/X (sg13g2_buf_16)          4.957
   wire9971/X (sg13g2_buf_16)                  5.093
   delaybuf_15_clk/X ... delaybuf_18_clk/X     5.709
   delaybuf_13_clk/X, delaybuf_14_clk/X        6.075
   clkbuf_leaf_29_clk/X                        6.199
   delaybuf_10_clk/X ... delaybuf_9_clk/X      6.689
   u_regs.u_read_gate.u_cell/GCLK              6.866

The 185 clock gates were sinks of one H-tree, clustered in fours with a
diameter that the tree builder chose itself (``CTS-0029 ... maximum cluster
diameter of 1569.0 um``), and it then padded the gate branches to match the
subtrees below them. Some gates' registers lie on both sides of the lane
SRAM stack (lane 2's stage gates 12 to 16 and the former's lane operands),
so their subtrees ran round it. The worst gate sat 655 um from the centre
of its registers.

Trials
------

Each trial built the tree on the ``place-9`` database with the slow corner
and the placement estimate, outside the flow, and read the rising arrival
at every register clock pin (``func`` mode). Spread is the latest register
less the earliest; tree slew the worst clock-tree input pin.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - arrival (ns)
     - spread (ns)
     - tree slew (ns)
   * - ``v0``
     - flow settings of ``cts-4``
     - 2.727 to 3.501
     - 0.774
     - 0.465
   * - ``v1``
     - ``-no_insertion_delay``
     - 1.514 to 2.921
     - 1.407
     - 0.448
   * - ``v2``
     - ``-balance_levels``
     - 2.727 to 3.501
     - 0.774
     - 0.465
   * - ``v3``
     - clusters 60 um, gate clusters of 8 within 200 um
     - 2.372 to 2.927
     - 0.555
     - 0.566
   * - ``v5``
     - ``v3`` with ``set_max_transition -clock_path 0.20``
     - as ``v3``
     - 0.555
     - 0.566
   * - ``v6``
     - clusters 40 um, gate clusters within 100 um
     - 2.571 to 3.041
     - 0.470
     - 0.448
   * - ``v7``
     - ``v3`` with buffers every 60 um
     - 2.437 to 2.992
     - 0.555
     - 0.566
   * - ``v8``
     - ``v3`` with every gate moved to its registers' centre
     - as ``v3``
     - 0.555
     - 0.566
   * - ``v9``
     - ``v6``, then register groups balanced to 0.25 ns
     - 2.789 to 3.063
     - 0.274
     - 0.448
   * - ``v13``
     - ``v6``, then ``repair_clock_nets -max_wire_length 100``
     - 3.800 to 7.439 (group means)
     - rejected
     - not read

The tree builder ignores the SDC's clock slew limit (``v5``), and moving
the gates before it ran changed nothing (``v8``). Smaller clusters helped
(``v6``), and balancing the register groups by buffers between a net and
its registers brought the spread to 0.27 ns (``v9``, 513 buffers).
``repair_clock_nets`` with a short wire bound strung buffers along every
long clock wire and doubled the insertion (``v13``).

In ``v6`` the slowest pins were on nets that cross the lane SRAM stack:
lane 2's stage-12 gate drove registers at y = 247 um from a tree buffer at
(1023, 553) um, beyond the stack at y = 291 to 533 um (0.34 ns of slew),
and the ungated registers' tree reached ``u_lane2.cand_valid`` at
(1616, 254) um from (1288, 644) um.

What the flow does now
----------------------

``flow/cts_pre.tcl`` splits a clock gate whose registers lie on both sides
of an SRAM: a copy of the gate takes the registers on the far side and sits
at their centre (seven gates in ``cts-5``). ``CTS_ARGS`` bounds the
clusters as in ``v6``. ``flow/cts_post.tcl`` then buffers every clock pin
over 0.16 ns at the slow corner (``repair_clock_slew`` in
``flow/clock_balance.tcl``, four passes) and balances the register groups to
0.25 ns below the 99th percentile of the register arrivals
(``balance_clock_tree``, four passes). The SDC's limit of 0.20 ns on every
clock pin is derived in the plan (Clock tree).

From ``build/tyne_mpa/timing_cts.txt`` and the tree log of ``cts-5``::

   clock slew: 11 buffers for pins over 0.160 ns
   clock slew: 9 buffers for pins over 0.160 ns
   clock slew: 9 buffers for pins over 0.160 ns
   clock slew: 9 buffers for pins over 0.160 ns
   clock balance clk pass 1: groups 1084, mean arrival 2.533 to 3.350 ns, 99th percentile 2.986 ns
   clock balance clk pass 3: groups 1084, mean arrival 2.736 to 3.350 ns, 99th percentile 2.986 ns
   clock balance clk: 297 buffers
   repaired slow setup_wns_ns -0.007 setup_tns_ns -0.01 hold_wns_ns 0.113 hold_tns_ns 0.00
   repaired fast setup_wns_ns 1.637 setup_tns_ns 0.00 hold_wns_ns 0.034 hold_tns_ns 0.00
   clk slow registers 5055 latency_mean_ns 2.656 latency_min_ns 2.578 latency_max_ns 3.172 spread_ns 0.594

Read the same way as the trials, 99% of the registers of ``cts-5`` lie
within 2.65 to 2.95 ns, and 26 registers lie at 3.20 to 3.28 ns. Those 26
are behind the slew buffers of the nine pins that four passes did not
mend. Each pass put a buffer halfway to pins across an SRAM, where the
placement estimate still saw a straight wire, so the buffers stacked up
without curing the slew. This is the weak point of the tree as built, and
the routed figures below show what it costs.

.. list-table::
   :header-rows: 1

   * - run
     - insertion, mean (ns, slow)
     - spread (ns, slow)
     - clock gates split
     - balance buffers
   * - ``cts-4`` (``full-2``)
     - 3.005
     - 0.786
     - 0
     - 0
   * - ``cts-5``
     - 2.656
     - 0.594 (0.30 for 99% of registers)
     - 7
     - 297

Routed
------

The same reading on the routed database with the flow's slow extraction
(``route-4``) and after the ECO's three rounds (``eco-5``), beside the port
registers' latest arrival against the mean clock arrival that the port
budgets use (``mean_clock_arrival``), read by a short script on the same
extraction; sign-off's own port skew figure is in :doc:`signoff_third`.

.. list-table::
   :header-rows: 1

   * - run
     - register arrival (ns, slow)
     - all registers but the latest few
     - latest port register after the mean
   * - ``full-2`` final
     - 2.66 to 4.19 (own check, with derate)
     - not read
     - 1.19 ns (``u_regs.read_data_hold[18]``)
   * - ``route-4``
     - 2.568 to 3.380
     - 2.57 to 3.06 (all but 26)
     - not read
   * - ``eco-5``
     - 2.571 to 3.306
     - 2.57 to 3.05 (all but 12)
     - 0.364 ns (``u_lane2.u_lut.write_data_q[31]``)

After the ECO, 12 registers lie above 3.1 ns, behind the slew buffers of
the tree step and the ECO. The aim of 0.35 ns was not reached: all but 12
registers spread over 0.48 ns, and all of them over 0.74 ns. The
root-level nets of the ungated registers' tree still run round the lane
SRAM stack (``runs/clock_tree.png``), since the tree builder's H-tree for
those 180 registers spans the die; splitting it by side of the stack, as
the gates are split, is the next step.

SRAM clock sources
------------------

In ``full-3`` own check ``clock_tree`` failed on the lane 2 SRAM's
``A_CLK``, at 0.298 ns of slew at the slow corner. The flow's own
extraction gives the same figure on the ECO's last database, so the ECO saw
it and still did not mend it, for two reasons.

- ``flow/cts_post.tcl`` gave the SRAM a buffer beside the nearest early
  tree buffer by plain distance, ``delaybuf_10_clk`` at (1372, 609) um.
  That buffer lies above the lane SRAM stack, while lane 2's SRAM faces
  down with its ``A_CLK`` at (1407, 291) um. The wire had to run round the
  784 um wide stack, about 1 mm instead of the 349 um counted.
- The ECO's clock slew repair calls ``insert_buffer`` with the one load pin.
  With a single load pin the command ignores ``-net`` (RSZ-0069) and
  places the buffer beside the driver, not at the location given, so each
  round added one more buffer in front of the long wire and the wire
  stayed. The three ECO rounds of ``full-3`` chained ``eco1_clkbuf_0``,
  ``eco2_clkbuf_2`` and ``eco3_clkbuf_0`` behind ``sram_clkbuf_2``, all
  three within 15 um of each other just above the stack, and the last one
  drives the wire round it.

The source is now the early tree buffer with the shortest wire, where a
buffer across the SRAM's pin edge is charged the way round the SRAM, and
the slew repair moves each new buffer to its location before legalization.
A trial of the tree step on the ``full-3`` placement (``cts-6``, outside
the flow, 8 threads) took the new source for lane 2 only::

   u_lane2.u_lut.u_macro/A_CLK by sram_clkbuf_2 from clkbuf_3_5_1_clk, 498 um of wire from the pin side, 1.64 ns at the slow corner
   u_station3.u_offset.u_macro/A_CLK by sram_clkbuf_5 from clkbuf_4_2_0_clk, 269 um of wire from the far side, 1.96 ns at the slow corner

.. list-table::
   :header-rows: 1

   * - SRAM clock before the mean, slow corner, after the tree step
     - ``full-3`` (``cts-5``)
     - ``cts-6``
   * - lane 0, 1, 2
     - 0.626, 0.701, 0.656 ns
     - 0.631, 0.706, 0.916 ns
   * - station 1, 2, 3
     - 0.628, 0.853, 0.644 ns
     - 0.628, 0.853, 0.644 ns

Slack after the tree step's repair was unchanged (slow setup -0.007 ns,
fast hold +0.037 ns against +0.034 ns). The routed slew of the new lane 2
wire is judged by the next rebuild.

Clock wires across the lane SRAM stack
--------------------------------------

A test of the ECO with these two changes on ``full-3``'s routed database
(``eco-6``, outside the flow, 6 threads, stopped in its second round) still
left three clock pins over 0.20 ns after its first round. A short script
listed them on the round's database and extraction::

   eco1_clkbuf_411684/A                          0.210 ns  driver clkbuf_5_24_0_clk_regs at (1108, 567) um, pin at (1152, 282) um
   u_lane2.u_lut.enable_q$_SDFF_PN0_/CLK         0.217 ns  driver eco1_clkbuf_211682 at (1458, 552) um
   u_lane2.u_lut.u_macro/A_CLK                   0.474 ns  driver eco1_clkbuf_011680 at (1391, 541) um

Each driver lies above the lane SRAM stack (y = 291 to 533 um) and each pin
below it, both within the stack's width, so the wire runs round the stack.
The placement estimate that the tree step works on draws these wires
straight across the SRAMs, and the ECO's halfway buffer fell inside the
stack and was legalized above it. A scan of ``full-3``'s tree-step database
found five such sinks on three nets (``u_lane2.cand_valid``,
``u_lane2.u_lut.enable_q``, ``read_pending_q`` and ``write_q``, and the
tree buffer ``clkbuf_2_2_1_clk_regs``).

The tree step now gives such sinks a buffer 10 um beside the end of the
stack that the way round passes, here the west end at (1010, 412) um, since
the lane SRAMs stand flush with the core's east edge. The clock slew repair
puts its buffer there too instead of halfway when the wire crosses a stack.
In a trial of the tree step on the ``full-3`` placement (``cts-7``)::

   stack crossing: 3 pins of clknet_5_28_0_clk_regs by clock_stack_0 at (1010, 412) um
   stack crossing: 1 pins of clknet_5_24_0_clk_regs by clock_stack_1 at (1010, 412) um
   stack crossing: 1 pins of clknet_2_2_0_clk_regs by clock_stack_2 at (1010, 412) um

The same scan then found no sink across a stack. On the placement estimate
the five sinks now arrive up to 3.77 ns at the slow corner, against a mean
of 2.66 ns, because the estimate sees the way round. Slack after the tree
step's repair was slow setup -0.007 ns and fast hold +0.024 ns. The ECO
moves late port registers such as ``u_lane2.cand_valid`` onto a nearby net.

Feeding the far sinks from their own side
-----------------------------------------

In the release run (:doc:`release_1_0`) the buffer beside the stack's west
end mended the clock slew at the five sinks, but three of them are port
registers in lane 2's band, and their clock now runs down the west end and
back east along the band. Sign-off's port skew failed on one of them::

   fail port_skew/func/slow_1p08V_125C/clk: 1.1882 ns (at most 0.5), u_lane2.cand_valid$_SDFF_PN0_/CLK at 3.823, mean 2.634; 1 of 317 port registers over
   fail port_skew/func/typ_1p20V_25C/clk: 0.73041 ns (at most 0.5), u_lane2.cand_valid$_SDFF_PN0_/CLK at 2.419, mean 1.689; 1 of 317 port registers over

The five sinks are ungated, so any ungated tree buffer can clock them. A
trial (``cts-9`` on, commit ``e671769`` on branch ``tree-sides``, not in
release 1.0) gives each such group a buffer at its centre, fed from the
nearest tree buffer on its side of the stack that has a free load and
arrives no later than the present driver. The balance step then delays it
into the window. The trial ran from the release run's placement, outside
the flow, on 6 and then 7 threads, beside the release run::

   stack feed: 3 pins of clknet_5_28_0_clk_regs by clock_feed_0 from delaybuf_35_clk, 208 um away
   stack feed: 1 pins of clknet_5_24_0_clk_regs by clock_feed_1 from delaybuf_37_clk, 64 um away
   stack feed: 1 pins of clknet_2_2_0_clk_regs by clock_feed_2 from delaybuf_39_clk, 54 um away

.. list-table::
   :header-rows: 1

   * - figure
     - release run (detour)
     - trial (feed)
   * - register arrival at slow after the tree step, placement estimate
     - 2.580 to 3.768 ns, mean 2.662
     - 2.586 to 3.244 ns, mean 2.670
   * - after the tree step's repair, slow setup / fast hold
     - -0.007 / +0.024 ns
     - -0.005 / +0.037 ns
   * - after global route's repair, slow setup / fast hold
     - -0.065 / +0.051 ns
     - +0.005 / +0.051 ns
   * - detailed route violations
     - 0
     - 0
   * - lane 2 registers among the ECO's late port registers (over 0.35 ns
       at slow, first round)
     - three, 1.23 to 1.24 ns, none movable
     - none

The trial's ECO and sign-off had not run when release 1.0 was recorded.
They ran afterwards on the trial's routed database: ``make gds`` on 4
threads (the ECO's three rounds, the first kept by ``flow/eco_best.py``),
then ``signoff run --only clocks,slack,electrical`` with its own ``--out``
on the GDS::

   eco_best: best eco_round1: setup_wns 0.0254 hold_wns 0.0770 slew 1 capacitance 0 clock_slew 0
   PASS  electrical   28 of 28 items passed, 229 s
   PASS  clocks       24 of 24 items passed, 447 s
   pass port_skew/func/slow_1p08V_125C/clk 0.22627 ns (at most 0.5), u_lane2.u_lut.write_data_q[31]$_DFF_P_/CLK at 2.865, mean 2.639; 0 of 317 port registers over
   pass port_skew/func/typ_1p20V_25C/clk 0.14372 ns (at most 0.5), u_lane2.u_lut.write_data_q[31]$_DFF_P_/CLK at 1.834, mean 1.69; 0 of 317 port registers over
   pass slew/func/typ_1p20V_25C 87.502 ps (at most 150), u_former.distance_q[29]$_DFF_P_/CLK; 0 of 5148 pins over

``slack`` passed every setup and hold item (setup +0.025 ns at slow, hold
+0.077 ns at fast) and failed only on the trial branch's stale pending row
for hold. Sign-off's clock skew figure fell from 1.350 ns (release run) to
0.664 ns, and the register clock slew at typical from 118.6 to 87.5 ps. The
step went into the flow (commit ``a544c2a``) and was rebuilt from a clean
clone in the release 1.1 run.
