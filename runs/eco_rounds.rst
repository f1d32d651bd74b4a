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
