Clock balance below the late tail
=================================

The first build with spares (:doc:`spares_first`) placed 3,133 balance
buffers where release 1.2 placed 1,543, and missed both goals. Its registers
arrived at the slow corner, after the tree stage, at 3.070 / 3.304 /
3.507 ns (1st percentile, median, 99th percentile). About 3% of them, the
south half of the former and lane 2's seed stages under
``clkbuf_4_10_0_clk``, formed a tail up to 0.24 ns after the rest, with two
buffers more on their clock paths than in release 1.2. The balance step
hung its 0.25 ns window from the 99th percentile, inside that tail, and
raised every other group into it, about 1.5 buffers a group more than in
release 1.2.

Two changes to ``flow/clock_balance.tcl`` address that. Where every load of
a tree net leads only to early groups, one buffer at the highest such net
replaces one buffer a group (``CLOCK_BALANCE_HOIST``). And the window hangs
from the 97th percentile of the registers' arrivals, below the tail
(``CLOCK_BALANCE_PERCENTILE``). Each variant ran ``make cts`` on the first
build's placed database (commit ``8b5884b`` with the change), in a scratch
clone of its own.

.. list-table:: Tree stage, slow corner, placement estimate
   :header-rows: 1

   * - variant
     - balance buffers
     - cells after the tree stage
     - setup / hold after repair (ns)
     - hold, fast (ns)
     - mean arrival, spread (ns)
   * - first build (one buffer a group, 99th percentile)
     - 3,133
     - 42,677
     - +0.074 / +0.156
     - +0.045
     - 3.147, 0.662
   * - shared buffers on sibling groups only, 99th percentile
     - 2,228
     - 41,774
     - +0.082 / +0.136
     - +0.042
     - 3.145, 0.658
   * - shared buffers at the highest early net, 99th percentile
     - 2,209
     - 41,763
     - +0.080 / +0.159
     - +0.026
     - 3.145, 0.662
   * - shared buffers at the highest early net, 97th percentile
     - 850
     - 40,465
     - +0.047 / +0.115
     - +0.038
     - 2.960, 0.664

Shared buffers keep the balance as it was (the same mean arrival and
spread) with about 900 cells fewer. The routed stages of the first build
added 1,534 cells to its tree-stage count (hold buffers, diodes and
repair), so with the 99th percentile the final count would stay near
43,300, over the goal. With the 97th percentile as well, the same addition
gives about 42,000 placed cells with the spares, 41,170 without them. The
spread does not change, since its ends are the groups held early for their
launch slack and the tail itself. The mean falls by 0.19 ns, which brings
the early port register of the first build (``u_overlap.ovl_out_valid``,
0.460 ns before the mean at sign-off) about that much closer; a port
register in the tail would now lie up to 0.40 ns after the mean at the tree
stage, against 0.5 ns allowed.

The 97th-percentile variant ran at 4 threads, the others at 8; a release
build repeats the tree stage at 8.

Global route
------------

The 97th-percentile variant went on through ``make grt`` (8 threads) from
that tree stage. From ``timing_grt.txt``::

   routed slow setup_wns_ns -0.686 setup_tns_ns -13.54 hold_wns_ns 0.102 hold_tns_ns 0.00
   repaired slow setup_wns_ns -0.049 setup_tns_ns -0.05 hold_wns_ns 0.102 hold_tns_ns 0.00
   repaired fast setup_wns_ns 1.715 setup_tns_ns 0.00 hold_wns_ns 0.047 hold_tns_ns 0.00

Global routing had no overflow. The first build stood at -0.032 ns after
the same repair and its ECO on the routed database ended at +0.074 ns. The
variant holds 41,728 cells after global route against the first build's
43,977; the first build's detailed route and ECO added 234 more, which
would give about 41,960 placed cells with the spares. Its detailed route,
ECO, power and sign-off have not been run.

Detailed route and the first ECO round
--------------------------------------

The same clone then ran ``make gds`` from global route. Detailed routing
ended with 0 violations and 41,740 cells (the first build: 43,990). The
flow's scores (``routed.score``, ``eco_round1.score``)::

   routed      setup_wns -0.0506 hold_wns -0.0841 slew 29 capacitance 0 clock_slew 1
   eco round 1 setup_wns 0.0278 hold_wns 0.0683 slew 5 capacitance 0 clock_slew 1

The first build's routed score was ``setup_wns -0.1352 hold_wns 0.0130
slew 33 capacitance 0 clock_slew 1`` and its first round's ``setup_wns
0.0727 hold_wns 0.0528 slew 4 capacitance 0 clock_slew 0``. After the first
round one clock pin is still over the 0.20 ns clock-path limit. The later
ECO rounds, the GDS, power and sign-off of this variant were stopped
unfinished with the session.

Release 1.3
-----------

The release 1.3 run (:doc:`release_1_3`, a clean clone of ``3252a7e`` on 8
threads) repeated the tree stage of this variant exactly: 850 balance
buffers, the same ``timing_cts.txt`` and ``timing_grt.txt``, and the same
routed score. Its ECO's second round cleared the last clock pin (setup
+0.0193 ns, hold +0.0732 ns) and the third stopped with RSZ-0074, so the
stage kept the second. The sign-off passed with 41,998 placed cells,
95.29 mW and port skew 0.466 ns at the slow corner; the late port register
was ``u_lane2.g_seed_stage[13].stage_q[6]``, 0.466 ns after the mean,
within the 0.5 ns allowed.
