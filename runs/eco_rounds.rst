ECO in rounds
=============

The ECO of ``full-2`` (``eco-4``) ran one round and left the fast corner's
hold at -0.109 ns on two endpoints (``u_former.operand_region[0]`` into
``u_lane2.g_seed_stage[12].stage_q[16]``), which its own rerouting had
moved. A second round in a new session on the first round's database
stopped at its first change:

::

   [ERROR EST-0104] inconsistent parasitics state

Run ``eco-r2`` repeated that second round on the ``full-2`` ECO database
with markers between the steps. The session got through
``remove_fillers``, ``global_route -start_incremental`` and the clock step,
and stopped in ``repair_design``. The first round reads a database that the
flow's global and detailed routers wrote, and there a placement estimate
ahead of the SPEF causes no trouble. The second round reads a database with
nets that the first round routed again, and the same estimate ahead of the
SPEF leaves the estimator in a state that the first change rejects.
Without the placement estimate (``eco-r2b``) the round ran to the end:
repair, legalization of the changed cells, global and detailed routing of
the touched nets to 0 violations, antenna check, fill, extraction.

.. list-table::
   :header-rows: 1

   * - run
     - placement estimate before the SPEF
     - result
   * - ``eco-r2``
     - yes
     - EST-0104 in ``repair_design``
   * - ``eco-r2b``
     - no
     - 41 cells added or resized, 98 nets routed again, 0 violations

From ``timing_routed.txt`` of ``eco-r2b`` (flow mode, extracted parasitics
by corner; the setup miss is the ``rst_n`` path through the test bypass
that the flow then timed and no sign-off mode does, and the slews are over
the flow's 1.0 ns limit, not the library's)::

   round2 before fast setup_wns_ns 1.592 setup_tns_ns 0.00 hold_wns_ns -0.109 hold_tns_ns -0.11
   round2 before misses setup 1 hold 1 slew 22 capacitance 0 clock_slew 0
   round2 cells 41 nets 98 clock_buffers 0
   round1 after fast setup_wns_ns 1.592 setup_tns_ns 0.00 hold_wns_ns 0.080 hold_tns_ns 0.00
   round1 after misses setup 1 hold 0 slew 23 capacitance 1 clock_slew 0

The lines after the repair read ``round1`` because the antenna loop reused
the round's variable; the loop has its own since.

The second round closed the hold miss (-0.109 ns to +0.080 ns at the fast
corner). The ECO stage of ``make gds`` now runs in rounds, each an
OpenROAD session of its own on the last round's database and SPEF, and only
the first round estimates new nets from placement. The rounds stop when one
finds nothing to fix or fixes nothing, or after three (``ECO_ROUNDS``). In
the later rounds a new net carries no parasitics until the round's own
extraction, so those rounds repair on slightly optimistic figures, and the
next round's extraction judges them.

``eco-r2`` and ``eco-r2b`` ran outside the flow on a copy of the ``full-2``
database, on 4 threads, and were not signed off.

In the flow
-----------

``eco-5`` is the ECO stage of the third rebuild, on ``route-4``. It ran all
three rounds, since each changed the misses. From ``timing_routed.txt``
(flow mode, extracted parasitics by corner; slews against the flow's 1.0 ns
limit, clock slews against 0.18 ns at the slow corner)::

   round1 before slow setup_wns_ns 0.126 setup_tns_ns 0.00 hold_wns_ns -0.006 hold_tns_ns -0.01
   round1 before fast setup_wns_ns 1.626 setup_tns_ns 0.00 hold_wns_ns -0.067 hold_tns_ns -0.23
   round1 before misses setup 0 hold 1 slew 48 capacitance 1 clock_slew 3
   round1 late port registers moved 17
   round1 cells 269 nets 582 clock_buffers 5
   round1 after fast setup_wns_ns 1.622 setup_tns_ns 0.00 hold_wns_ns -0.152 hold_tns_ns -0.63
   round1 after misses setup 0 hold 1 slew 4 capacitance 0 clock_slew 3
   round2 cells 20 nets 39 clock_buffers 3
   round2 after slow setup_wns_ns 0.122 setup_tns_ns 0.00 hold_wns_ns 0.178 hold_tns_ns 0.00
   round2 after fast setup_wns_ns 1.622 setup_tns_ns 0.00 hold_wns_ns 0.005 hold_tns_ns 0.00
   round2 after misses setup 0 hold 0 slew 4 capacitance 0 clock_slew 2
   round3 cells 5 nets 10 clock_buffers 2
   round3 after slow setup_wns_ns 0.122 setup_tns_ns 0.00 hold_wns_ns 0.111 hold_tns_ns 0.00
   round3 after fast setup_wns_ns 1.622 setup_tns_ns 0.00 hold_wns_ns -0.008 hold_tns_ns -0.01
   round3 after misses setup 0 hold 1 slew 4 capacitance 0 clock_slew 3

The first round moved 17 late port registers (``flow/eco_clock.tcl``) off
the slew buffers' nets onto nearby clock nets of the same gate. Those
registers then launch about 0.5 ns earlier, and with the rerouting the
fast corner's hold fell to -0.152 ns. The second round mended it
(+0.005 ns). The third round's two clock buffers and their rerouting took
hold back to -0.008 ns, and the stage keeps the last round's database, so
the GDS carries round 3. Two weaknesses show here: the stage should keep the
best round rather than the last, and the clock slew repair chases the same
three pins round after round. The four slews over the flow's 1.0 ns limit
are under the library's limits that sign-off applies. The ECO took 55 min
51 s on 8 threads (three rounds).

A fourth round, run by hand on ``eco-5``'s third round with the same
script (``eco-r4``, not in the GDS), mended the three hold endpoints but
added three clock buffers again, and after its rerouting the fast corner
read -0.038 ns::

   round4 before misses setup 0 hold 1 slew 4 capacitance 0 clock_slew 3
   round4 cells 6 nets 12 clock_buffers 3
   round4 after fast setup_wns_ns 1.622 setup_tns_ns 0.00 hold_wns_ns -0.038 hold_tns_ns -0.06
   round4 after misses setup 0 hold 1 slew 4 capacitance 0 clock_slew 2

Every round from the second on buffers two or three clock pins that lie
between the ECO's 0.18 ns and the SDC's 0.20 ns (sign-off's electrical check
passed them on ``eco-5``), and moving those registers' clock undoes part of
the round's hold repair. The next change is to buffer clock pins only in
the first round, or only over the SDC's limit, and to keep the best round's
database.

Best round and clock buffers by round
-------------------------------------

The stage now keeps the best of the routed database and the rounds'
outputs (``flow/eco_best.py``): fewest kinds of sign-off miss (setup, hold,
clock pins over the SDC's 0.20 ns), then fewest slew and capacitance misses
against the flow's limits, then the best worst slack. Each round writes
these figures beside its database. Only the first round buffers clock pins
over 0.18 ns; later rounds buffer pins over 0.20 ns only. The clock slew
repair also places each new buffer where it means to (a single load pin had
it left beside the driver) and, where the wire crosses an SRAM stack,
beside the stack's end (:doc:`clock_tree_rebuilt`).

``eco-7`` ran this stage on a copy of ``full-3``'s routed database, outside
the flow, on 6 threads, with two rounds (``ECO_ROUNDS=2``). The database
still carries ``full-3``'s tree, with the lane 2 SRAM clocked from above
the stack. From ``timing_routed.txt`` and the choice::

   round1 before misses setup 0 hold 1 slew 48 capacitance 1 clock_slew 3
   round1 cells 279 nets 598 clock_buffers 5
   round1 after fast setup_wns_ns 1.622 setup_tns_ns 0.00 hold_wns_ns 0.041 hold_tns_ns 0.00
   round1 after misses setup 0 hold 0 slew 3 capacitance 0 clock_slew 2
   round2 cells 14 nets 28 clock_buffers 2
   round2 after slow setup_wns_ns 0.110 setup_tns_ns 0.00 hold_wns_ns 0.191 hold_tns_ns 0.00
   round2 after fast setup_wns_ns 1.622 setup_tns_ns 0.00 hold_wns_ns 0.038 hold_tns_ns 0.00
   round2 after misses setup 0 hold 0 slew 3 capacitance 0 clock_slew 0
   eco_best:      routed: setup_wns 0.1259 hold_wns -0.0668 slew 48 capacitance 1 clock_slew 3
   eco_best:      eco_round1: setup_wns 0.1095 hold_wns 0.0414 slew 3 capacitance 0 clock_slew 2
   eco_best: best eco_round2: setup_wns 0.1102 hold_wns 0.0377 slew 3 capacitance 0 clock_slew 0

The two pins left over 0.20 ns after the first round were the lane 2 SRAM's
``A_CLK`` (0.289 ns) and ``u_lane2.cand_valid`` (0.251 ns), both fed from
the new buffer beside the stack's west end, about 600 and 830 um of wire
away; the second round's two buffers mended them and hold stayed met. The
two rounds took 46 min 29 s on 6 threads. This is a test of the stage on
an old database, not a sign-off result.
