Ghost cancellation of release 1.4: bench runs on the old and new RTL
=====================================================================

Two faults of release 1.3 at the pins, both in the ghost cancellation:

1. An ``OVERLAP`` write while running gave a seed a mixture of the old and
   new values. ``tyne_overlap`` compared each record with the tolerance and
   ``min_lanes`` of the cycle of the comparison, and the last comparison
   took its bounds from the tolerance of cycle *s + 15* but ``min_lanes``
   from cycle *s + 16*. A seed could so be cancelled on a record that
   neither value matches, or kept where either value cancels it.
2. A core reset cleared the seeds in stages *s + 11* to *s + 17*, whose
   records had already reached the other instance. Where the other instance
   had cancelled its twin on such a record, the muon reached the sorter from
   neither.

The mend (commits ``e7c26b1`` and ``8892865``): the seed takes
``CTRL.sector``, tolerance and ``min_lanes`` at edge *s + 11* with its
record and carries them through the pending stages; the lanes and the
overlap pipeline behind the record stage take a tail reset that asserts six
edges after the other units and releases with them, held off only after a
fall that follows at least eleven cycles out of reset (``doc/plan.rst``,
Ghost cancellation; Clocks, resets and modes).

Bench runs
----------

All with ``signoff run signoff/tyne_mpa.toml --only design,bench -j 6``
and the cases of commit ``ed50d08`` (``model/gen_cases.py``; the
``resets`` run as generated there, and the new runs ``overlap_window`` and
``reset_drain``), 16 runs in all.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.3 (``96a9d18``, a worktree with the new ``tests/cases``
       and ``design.json``)
     - bench FAIL, 13 of 16: ``overlap_window`` 12 mismatches (five
       request offsets of the first plan keep the ghost, candidates at
       *s + 17* where both values cancel; one offset of the second plan
       drops the muon, and each of these seeds "mixes old and new values"
       by the window rule), ``reset_drain`` 6 mismatches (candidates 0
       where the seed's record had left before the fall), ``resets`` 11
       mismatches (the same, under traffic)
   * - ``e7c26b1`` (carried values, tail reset as a plain six-edge delay)
     - bench PASS, 16 of 16
   * - ``e7c26b1`` with the tail reset formed from the delay line alone
       (uncommitted trial)
     - bench FAIL, 15 of 16: ``resets``, "outside traffic: candidates
       4c50898d5..." in the fourth cycle of the power-up reset from the
       random start state of ``+verilator+rand+reset+2 +verilator+seed+7``
   * - ``8892865`` (tail held off only after eleven cycles out of reset)
     - bench PASS, 16 of 16; the ``resets`` run alone also passed at
       ``+verilator+seed+1`` to ``+verilator+seed+60``

The plain six-edge delay of ``e7c26b1`` passed at ``+verilator+seed+7``
but not from every start state: its ``resets`` run alone, at
``+verilator+seed+1`` to ``60``, failed at 10 of them (seeds 10, 11, 12,
19, 27, 39, 40, 41, 55 and 60), each with candidates outside traffic during
the power-up reset.

Model tests
-----------

``model/test_model.py`` gained four tests: one muon reaches the sorter when
either instance or both are reset in any of 30 cycles around it (unless
both seeds are dropped before their records leave), a seed whose record
left before the reset edge delivers in cycle *s + 17*, a seed keeps its own
``OVERLAP`` value, and the ``STATUS.idle`` spans (7, 10 and 17 cycles).
Each was seen to fail on a model changed back: the reset clearing every
seed (7 failures), ``OVERLAP`` read at the comparison (1), the sector bit
read at the decision (6), every cluster counted for 17 cycles (2).

``STATUS.idle`` spans
---------------------

A directed Verilator simulation of the RTL (one cluster, probes on the
core's ``idle`` and the registered ``idle_q`` that ``STATUS`` reads) gave
``idle`` at 0 in cycles 1 to 7 after a station-1 cluster, 1 to 10 after a
seed without a pairing and 1 to 17 after a seed with one; ``idle_q``
follows a cycle later. The same simulation gave a drop counted (the counter
at its new value) from cycle 3 of the dropped point and a cancellation from
cycle *s + 18* of the seed. The model's ``STATUS.idle`` follows these spans;
no expected value of the earlier cases changed with it.
