Clock tree and SRAM clocks
==========================

Runs ``cts-1`` and ``cts-2`` built the clock trees on the placed database of
``place-7`` with ``make cts`` on 8 threads: ORFS's ``4_1_cts`` with
``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100``, the SRAM clock pins taken
off the net before the tree (``flow/cts_pre.tcl``), and in ``flow/cts_post.tcl``
the SRAMs joined to the tree again, the flow SDC read a second time with the tree
built, setup and hold repair, and detailed placement. The stage takes 1 min 38 s.

The tree
--------

The tree builder puts the 185 clock gates on a tree of their own and the 180
flops that ``clk`` reaches directly on another, and gives every gated clock a
tree of its own below its gate; it created 1,660 buffers, all ``sg13g2_buf_16``,
and no leaf drives more than 8 sinks. Clock arrival at the registers, from
``flow/cts_post.tcl`` (mean of early and late at each register), is:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers
     - mean insertion delay (ns)
     - earliest to latest (ns)
     - spread (ns)
   * - ``clk``, slow
     - 5,055
     - 2.656
     - 2.353 to 2.847
     - 0.493
   * - ``clk``, fast
     - 5,055
     - 1.267
     - 1.133 to 1.452
     - 0.320
   * - ``cfg_clk``, slow
     - 93
     - 0.819
     - 0.777 to 0.838
     - 0.061
   * - ``cfg_clk``, fast
     - 93
     - 0.359
     - 0.342 to 0.370
     - 0.029

``report_clock_skew`` gives 1.71 ns for ``clk``, because it counts the clock
gates' own clock pins, which the tree feeds 1.3 ns after the source, against the
latest flop; the spread over the registers is the figure to go by.

SRAM clocks
-----------

In ``cts-1`` each SRAM clock pin went to the nearest tree buffer one level above
the leaves with a free load. That left two SRAMs only 0.09 and 0.11 ns ahead of
the flops at the slow corner and two others 1.1 ns ahead, and three of the pins
shared the net of one delay-chain buffer, ``delaybuf_15_clk``, whose net grew to
730 um by 490 um. Global routing then showed what that cost: the leaf buffer on
the same net slowed from 0.15 to 0.31 ns, and hold in lane 2 fell to -0.50 ns::

   0.31    1.01 ^ clkbuf_leaf_28_clk/X (sg13g2_buf_16)
   ...
  -0.50   slack (VIOLATED)

In ``cts-2`` each SRAM gets an ``sg13g2_buf_8`` of its own beside the nearest
branching tree buffer whose output is at least 0.7 ns ahead of the mean register
arrival at the slow corner, and that buffer alone drives the wire to the SRAM.
The tree's nets keep their load, and every SRAM ends up well ahead of the flops:

.. list-table:: SRAM clock arrival ahead of the mean register arrival (ns)
   :header-rows: 1

   * - SRAM
     - ``cts-1`` slow
     - ``cts-2`` slow
     - ``cts-2`` fast
   * - ``u_lane0.u_lut``
     - 0.090
     - 0.935
     - 0.416
   * - ``u_lane1.u_lut``
     - 1.130
     - 1.008
     - 0.468
   * - ``u_lane2.u_lut``
     - 1.105
     - 0.963
     - 0.438
   * - ``u_station1.u_offset``
     - 0.473
     - 0.574
     - 0.224
   * - ``u_station2.u_offset``
     - 0.106
     - 0.702
     - 0.327
   * - ``u_station3.u_offset``
     - 0.615
     - 0.702
     - 0.327

The price is long clock wires to two SRAMs, 879 um to station 1 and 563 um to
lane 0, because the early buffers of the tree are few; each is driven by its own
buffer.

Repair after the tree
---------------------

The tree step's own repair is off (``SKIP_CTS_REPAIR_TIMING = 1``): the port
budgets count from the mean clock arrival only once the tree exists, so the hook
sets ``::clock_tree_built``, reads the flow SDC again and repairs then.

.. list-table:: Flow mode, propagated clocks, placement parasitics
   :header-rows: 1

   * - run, step
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - hold WNS slow / fast (ns)
     - hold buffers
   * - ``cts-1``, tree built
     - -1.608
     - -21.56
     - -0.654 / -0.257
     -
   * - ``cts-1``, repaired
     - -0.109
     - -0.11
     - 0.092 / 0.039
     - 449
   * - ``cts-2``, tree built
     - -1.621
     - -21.64
     - -0.207 / -0.241
     -
   * - ``cts-2``, repaired
     - -0.123
     - -0.12
     - 0.092 / 0.038
     - 335

Clocking the SRAMs earlier cut the hold buffers from 449 to 335. Setup at the fast
corner is 1.37 ns. The one setup miss left runs from ``rst_n`` through the
``test_mode`` reset bypass into ``u_core_reset_seen.stage1_q`` on ``cfg_clk``::

   2.80 ^ u_former.g_seed_stage[6].stage_q[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   3.63    6.43 v input external delay
   ...
   7.03   data arrival time
   7.27    7.27   max_delay
  -0.11   slack (VIOLATED)

The reset port's budget of half a period counts from the mean clock arrival,
2.8 ns, and the 7.27 ns bound between the clocks ignores clock latency, so the
path keeps only 0.5 ns of its own. The capture mode of sign-off has the same
budget and bound.

Rerun on the new placement
--------------------------

``cts-3`` ran the same stage on ``place-8`` (SRAM pin edges on the row grid, slew
limit of 1.0 ns) in 1 min 47 s. The tree has 1,648 buffers and again no leaf
over 8 sinks.

.. list-table:: ``cts-3``, flow mode, propagated clocks, placement parasitics
   :header-rows: 1

   * - step
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS slow / fast (ns)
     - hold buffers
   * - tree built
     - -0.976
     - -25.38
     - 1.227
     - -0.204 / -0.189
     -
   * - repaired
     - 0.012
     - 0.00
     - 1.346
     - 0.066 / 0.037
     - 435

.. list-table:: ``cts-3``, clock arrival at the registers (ns)
   :header-rows: 1

   * - clock, corner
     - mean insertion delay
     - earliest to latest
     - spread
     - SRAMs ahead of the mean
   * - ``clk``, slow
     - 2.739
     - 2.344 to 3.126
     - 0.782
     - 0.601 to 1.146
   * - ``clk``, fast
     - 1.314
     - 1.158 to 1.512
     - 0.354
     - 0.291 to 0.504
   * - ``cfg_clk``, slow
     - 0.818
     - 0.781 to 0.836
     - 0.055
     -
   * - ``cfg_clk``, fast
     - 0.358
     - 0.344 to 0.367
     - 0.023
     -

The reset path into ``u_core_reset_seen`` now meets with 0.02 ns. The spread of
``clk`` at the slow corner grew from 0.49 to 0.78 ns; the repairs absorbed it,
but it was not looked into.
