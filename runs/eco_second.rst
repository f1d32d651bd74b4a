ECO with corner-scaled parasitics
=================================

The ECO stage (``flow/eco.tcl``) now reads a SPEF for each corner from
``flow/extract.tcl``, with the capacitance scaled 1.12 and 0.88 times as
sign-off does, buffers register clock pins over 0.14 ns of slew, repairs
slew and capacitance with margin, and repeats antenna repair until
``check_antennas`` finds nothing (three rounds at most).

Trial on the full-1 database
----------------------------

``eco-3`` ran the new stage on 4 threads on the routed database of
``route-2``, whose GDS ``full-1`` had judged. The first attempt stopped
because ``insert_buffer`` had added a number to the net name given to it;
the script now takes the new net from the first load pin. The second:

.. list-table::
   :header-rows: 1

   * - 
     - slow setup WNS (ns)
     - fast hold WNS (ns)
     - slew misses
     - clock pins over 0.14 ns
   * - before
     - -0.38
     - 0.007
     - 250
     - 36
   * - after one round
     - 0.010
     - -0.023 (one endpoint)
     - 9
     - 1

It inserted 18 clock buffers, 71 slew buffers and 17 hold buffers, and
routed 572 nets again. ``repair_antennas`` asked for a third detailed route
after the global router had found no violation left, so ``check_antennas``
now ends the loop. A second round on the first round's database stopped
at its first change with ``[ERROR EST-0104] inconsistent parasitics
state``, in ``insert_buffer`` and, with that skipped, in
``repair_design``. The stage therefore keeps one round, with wider
margins: 20% on slew and capacitance and 0.08 ns on hold.

On the rebuilt design
---------------------

``eco-4`` is the stage in ``make gds`` after ``route-3``. Its first attempt
ran the old single-session rule and stopped for want of ``ECO_INPUT``. The
second stopped in ``repair_timing -setup`` with ``[ERROR GRT-0703] No
segment was found in the routing that connects to the pin position``, on
its first move on ``u_core_reset_seen.stage1_q$_DFF_P_/D``: ``rst_n``
through the test bypass into the front end's synchronizer, which only the
flow mode times. The ECO session now sets that path false for setup
repair and lifts the exception before the SDC is written. The third
attempt ran through, from ``build/tyne_mpa/timing_routed.txt``::

   round1 before slow setup_wns_ns -0.359 setup_tns_ns -0.62 hold_wns_ns 0.016 hold_tns_ns 0.00
   round1 before fast setup_wns_ns 1.594 setup_tns_ns 0.00 hold_wns_ns -0.024 hold_tns_ns -0.11
   round1 before misses setup 1 hold 1 slew 204 capacitance 0 clock_slew 14
   round1 cells 496 nets 1095 clock_buffers 9
   round1 after slow setup_wns_ns -0.376 setup_tns_ns -0.38 hold_wns_ns 0.130 hold_tns_ns 0.00
   round1 after fast setup_wns_ns 1.592 setup_tns_ns 0.00 hold_wns_ns -0.109 hold_tns_ns -0.11
   round1 after misses setup 1 hold 1 slew 22 capacitance 0 clock_slew 0

The setup figure is the bypass path, which the sign-off modes do not time.
One hold endpoint (``u_lane2.g_seed_stage[12].stage_q[16]$_DFF_P_/D``, at
-0.109 ns fast) and 22 slews, most within 0.01 ns of the flow's 1.0 ns
limit, remained after rerouting. The antenna loop ran two rounds (10
violating nets, then none), and the router ended with 0 violations. The
stage took 30 min 07 s.
