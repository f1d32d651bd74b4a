Verification
============

The block is verified at its pins against a model written from
:doc:`plan` and :doc:`interface`. ``model/tyne_model.py`` is exact to the
bit and to the ``clk`` cycle. A register transfer is applied whole between
two cycles, because the specification leaves the handshake's cycle counts
open. ``model/gen_cases.py`` writes each bench run's script and expected
stream into ``tests/cases/`` (the files say that they are generated), and
``tb/tyne_mpa_tb.sv`` drives the pins from them and compares every output in
every cycle. Where the specification allows two outcomes (a register write
while running), the expected stream carries both and the bench accepts
either inside the window and only the new one after it.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - every station valid in every cycle, every seed with at least three
       pairings; prints ``lane_triplets_per_cycle`` and ``latency_cycles``
   * - ``idle``
     - ``run`` at 1 and no clusters; every output stays 0
   * - ``quarter``
     - each station valid in 25% of the cycles, records likewise
   * - ``random`` (seeds 1, 2)
     - random traffic with link-rule breaks, twin records, extreme charges
       and offsets, sector 1 and sector 0
   * - ``regs``
     - every register and bit, unmapped addresses, all six SRAMs loaded and
       read back, counters, refusals, writes inside the window while running,
       ``CTRL.run`` under traffic, ``STATUS.idle`` during traffic
   * - ``resets``
     - each reset alone and both at minimum length, swept over every cycle of
       a write and a read, random start state, reset during an SRAM write with
       read-back of every word, resets in mid-traffic, a reset pin falling
       between edges, resets in capture mode (``test_mode`` 1, ``scan_en``
       0): at rest, under full load with the record output cleared at the
       second ``clk`` edge after ``rst_n`` falls and the seeds whose record
       had left finishing, and during an acknowledged read
       with ``cfg_ack`` and ``cfg_rdata`` cleared at the first ``cfg_clk``
       edge after ``cfg_rst_n`` falls
   * - ``former``
     - drops, evictions, free-slot choice for each slot, slot 0 and a higher
       slot free at an opening, tag wrap-around, slot age 12 and 13, points 3
       and 4 cycles after the seed, first point 9, 10 and 13 cycles before it,
       road limit, equal-cost ranking
   * - ``overlap``
     - twin records 0 to 5 cycles early and late, twins with and without a
       pairing, tolerance and ``min_lanes`` limits, both sector settings
   * - ``arith``
     - zero sum, the +256 clamp, -256, space-point and sagitta saturation both
       ways, rounding at and around one half
   * - ``overlap_window``
     - ``OVERLAP`` written while running, the request swept from 6 cycles
       before one seed to 24 after it (31 offsets): from 0x00000000 to
       0x0003FFFF with a record that matches only under the new value at
       *s + 7* and one that matches only under the old at *s + 15*, and from
       0x00030064 to 0x00000000 with a record at *s + 15* that neither
       matches; judged by the window rule
   * - ``reset_drain``
     - one seed, ``rst_n`` falling 4 to 18 cycles after it, sector 0 and 1,
       with no record, a matching record before the fall (*s + 9*) or during
       it (*s + 14*); the candidates of a seed whose record left before the
       fall's cycle are judged without the reset allowance, and ``CANCELS``
       is read after each reset

``model/test_model.py`` checks the model against the worked examples of the
specification and joins two model instances at the overlap port. It was
seen to fail once with the match window moved by one cycle
(``runs/model_selftest.rst`` gives that and the other failure checks of the
bench). Its reset tests join two instances and reset either or both in each
of 30 cycles around a muon: the muon reaches the sorter once unless both
seeds are dropped before their records leave. With the model's reset
clearing every pending seed, these tests failed, as did the test of a
seed's own ``OVERLAP`` value with the value read at the comparison, and the
``STATUS.idle`` spans with every cluster counted for 17 cycles.

The ``overlap_window`` and ``reset_drain`` runs, and the ``resets`` run as
now generated, fail on the release 1.3 RTL and pass on the current one
(``runs/ghost_cancellation.rst``). The bench has one instance, so the
two-instance cases of a reset and of the window are checked on the model
alone.

Not tested: counter saturation at 0xFFFF (65,535 events per counter), a
counter write and an increment in the same core cycle (the cycle cannot be
placed through the port), and ``scan_out``, which the stitched netlist
drives (the scan shift simulation covers the chains). In capture mode the
release of a reset is not judged at the pins: a core reset clears
``CTRL.run``, so no cluster is taken until a register write whose cycle
the interface leaves open, and the register port's own cycle counts are
open too. Nor is the front end's view of ``rst_n`` in capture mode, which
keeps its two-flop synchronizer on ``cfg_clk``.

Mutants
-------

The sign-off command's mutant check passed on three draws (seeds 1 to 3):
30 of 30, 30 of 30 and 29 of 30 over all modules, and 20 of 20, 16 of 20 and
18 of 20 in control logic. After the register and reset changes the seed-1
draw moved, and passed with 28 of 30 and 19 of 20 once two new survivors
(address bit 8 ignored by the register decode, and a lone slot that stops
aging) had cases of their own in the regs and former runs. The survivors
that remain cannot be seen at the pins, for the reasons below. With the
regs run changed as described under "Lanes left out of the idle signal",
the seed-1 draw passed with 29 of 30 and 20 of 20. The lanes mutant is not
in that draw, and its one survivor (``test_mode`` stuck at 0 at the bypass
of the core reset synchronizer) has a case of its own in the resets run,
described in its entry below. The whole sign-off run ``full-2``
(``runs/signoff_second.rst``) then drew the seed-1 mutants on the final RTL
and bench and passed with 29 of 30 and 20 of 20; its one survivor is the
free-slot choice with slot 0 held live, below. That mutant only renames the
slots and is equivalent. The former run now has traffic for it all the same,
and the bench and mutant checks on commit 0698fc9 (``signoff run --only
lock,design,bench,mutants``, seed 1) passed with the same figures: 29 of 30
caught over all modules (3 more proved equivalent, 3 set aside by rule) and
20 of 20 in control logic, with that mutant still the one survivor.
Coverage and the gate-level runs were not repeated for this change.

The ghost-cancellation change of release 1.4 moved the seed-1 draw again.
On commit ``8892865`` (``make function``: lock, design, bench, mutants and
coverage) it passed with 27 of 30 caught over all modules (2 more proved
equivalent, 3 set aside by rule) and 20 of 20 in control logic; coverage
passed with 99.7% of lines (651 of 653) and 98.3% of branches (174 of 177).
The survivors are the free-slot choice and the front end's view of the core
reset, both below, and a bit of the tail reset's history held at 1, also
below.

One bit of the tail reset's history held at 1 (``tyne_mpa``)
   The mutant holds one term of ``was_up & reset_history_q[j]`` at 1 in
   ``tail_drain``, so that one of the six patterns that hold the tail out
   of reset asks for ten cycles out of reset instead of eleven. After any
   reset the tail is empty, and no seed's record leaves within eleven
   cycles of a release (:doc:`plan`, Clocks, resets and modes), so the tail
   holds nothing then that a drain could show. The two differ only from a
   start state in which the history flops hold the shorter pattern but not
   the longer one in the third cycle of the power-up reset, with lane
   registers set. The bench cannot set internal state, so a start state is
   the only test: the resets run on the sign-off's mutation netlist
   (``+signoff_mutant=6``) at ``+verilator+seed+1`` to ``20000`` failed at
   11 seeds (879, 5253, 5393, 7784, 8794, 11112, 11126, 14138, 14660, 14730
   and 15417), and the netlist without the mutant (``+signoff_mutant=150``)
   fails at each of them too: these are the start states of the power-up
   reset that the plan describes (Clocks, resets and modes), 11 in 20,000
   here. No start state that tells the mutant apart was found, so it
   stands as a survivor.

Free-slot choice with slot 0 held live (``tyne_former``)
   The mutant holds ``live[0]`` at 1 in the free-slot search of station 3
   (``u_former.g_outer[1].free_slot``). A new tag then takes the lowest free
   slot above 0, and slot 0 only when it is the only free one. Whether any
   slot is free, and so whether an eviction is counted, still comes from the
   true liveness.

   This is an equivalent mutant. The search order becomes 1, 2, 3, 0 instead
   of 0, 1, 2, 3, which is the same order with every slot k renamed
   k + 1 modulo 4. Nothing else in the former depends on a slot's number:

   * A point or a seed finds its slot by tag. At most one slot that a seed
     can see holds a given tag, because a tag opens a slot only when no live
     slot holds it, and a slot in its first expired cycle becomes free at the
     same edge.
   * An eviction takes the slot opened first. Live slots always differ in
     age, because a station opens at most one slot a cycle, so the index
     order never breaks a tie.
   * The slot numbers carried down the pipeline (``line_slot_q`` for the x
     write-back, ``seen_slot_q`` to ``slot_q10`` for the seed's x read) only
     index the same slot again, and are renamed with it.

   A core reset frees every slot and clears the pending bookings, so from
   the first cycle after it the mutant's slot k + 1 holds exactly what the
   original's slot k holds, and every output and counter is the same. A
   slot's stored tag, strips and x values are read only after their own
   booking has written them, in both designs. The argument needs that
   reset: from a start of zeros without one, all four slots look live with
   tag 0 and the renaming does not hold. For example, with tags 1 and
   2 opened 0 and 2 cycles after a reset, the original puts them in slots 0
   and 1 and the mutant in slots 1 and 2. Tag 3 arriving 15 cycles after the
   reset finds tag 1's slot long free and tag 2's slot in its first expired
   cycle. Both designs reuse tag 1's old slot (0 in the original, 1 in the
   mutant), and the seed of tag 2 that views its slot in that same cycle
   sees all four of its points in both.

   The former run now contains this traffic (``free_slot_choices`` in
   ``model/gen_cases.py``), on stations 1 and 3 at once. In round one tag 3
   opens while slot 0 is long free and tag 2's slot is in its first expired
   cycle, with a point booked into it the cycle before and a seed viewing it.
   In round two tag 9 opens while slot 0 is in its first expired cycle and
   viewed by tag 8's seed. In both rounds further tags then evict the tag
   that took the contested slot, and round one drops a fifth point.
   ``test_free_slot_choices`` in ``model/test_cases.py`` checks that the
   traffic reaches these three cases on both stations, and that taking the
   lowest free slot above 0 renames slot k to k + 1 in every opening. It was
   seen to fail with the seed of tag 2 taken out, with tag 9 opened a cycle
   later, and with the evicting tags taken out.

   With the mutation in a local copy of the RTL, on station 3 alone and on
   both stations, ``signoff run --only design,bench`` passed, the former
   run included. A probe in a copy of the former counted openings into slot
   0 with another slot free: 59 in the former run, against 51 before, and
   only the new traffic has the two cases above on station 3.

   The former alone was also simulated against the mutant (station 3, and
   both stations) on 21 million cycles of random traffic with narrow tag
   ranges, varying density and occasional resets, and against a search from
   slot 3 down (which renames slot k to 3 - k) on 10 million of them. Every output was equal in every cycle,
   the operand registers held between candidates included. On 11 million of
   the cycles the renaming of slot k to k + 1 was checked as well, and held
   for ages, counts, live tags and pending bookings in every cycle. The same
   harness failed at once on a former whose seeds miss a slot in its last
   visible cycle. A bounded proof of the two formers from a reset reached
   only seven ``clk`` cycles in three minutes, less than a slot's life, and
   was stopped, so the argument above stands without a machine proof. The
   sign-off bench took 61 s in that run on a loaded machine, and the
   mutant check 264 s.

Lane SRAM enabled in every cycle (``tyne_lane``)
   The macro is then read every cycle and the capture register takes a new
   word every cycle. A candidate uses the captured word only in the cycle
   that its own request was read for, and a register-port read copies the
   captured word exactly three cycles after its own request, before the
   extra read lands. Port writes are carried by their own request cycle, and
   the extra accesses are reads only.

Centroid and offset stage valids without reset (``tyne_station``)
   These valids form a five-stage shift register fed by the reset input
   valid. While the core reset is active a zero enters every cycle, so the
   stages are empty after five edges from any start. The minimum reset is 32
   cycles.

Lane SRAM strobes without reset (``tyne_sram_lut``)
   The strobes follow their request every cycle, and the request is 0 from
   the first reset cycle. The only difference is a port write whose request
   cycle is the first cycle of the reset: it is dropped with the reset and
   performed whole one cycle later without it. The specification allows
   both (a write takes effect wholly or not at all).

Front end leaving its release state at once (``tyne_cfg_port``)
   Without the release wait, the idle state's own condition (acknowledge
   low) does the waiting, so no request is ever taken while the acknowledge
   is high. A waiting request then starts one ``cfg_clk`` cycle sooner,
   inside the range that the interface gives.

Strip write enable of slot entries 1 to 3 held on (``tyne_former``)
   The booking logic points at entry n only while the slot holds exactly n
   points, and the booking that raises the count past n writes the same
   strip at the same edge, so a stray value is always overwritten before a
   seed can read it.

Front end's view of the core reset held inactive (``tyne_mpa``)
   With the first stage of the synchronizer that shows the core reset to
   the front end stuck inactive, the front end is no longer held in reset
   while the core is. A request in flight then waits through the core
   reset, because the core's acknowledge is reset and the request is still
   high, and the core performs it once the reset ends. Without the fault the
   front end drops the request and takes the master's held request again
   after the reset. Both end with the access performed after the reset and
   one acknowledge, so only the number of cycles differs, which the
   interface leaves open.

Lanes left out of the idle signal (``tyne_mpa``)
   ``STATUS.idle`` then reads 1 in the one cycle of a seed's passage in
   which only a lane's output register holds its candidate. The regs run
   sends one seed every 17 cycles, so that cycle comes once a period, and
   which core cycle a read samples depends on the phase between ``clk`` and
   ``cfg_clk``. Reads 52 cycles apart skipped some cycles of the period at
   every phase, and the mutant survived 6 of 16 bench seeds, the sign-off
   bench's ``+seed=1`` among them.

   The run now reads ``STATUS`` 36 times, 86 cycles apart (``read_sweep`` in
   ``model/gen_cases.py``). Each read lands one cycle further through the
   period, 0.22 ns closer to the ``cfg_clk`` edge, so any 18 reads in a row
   sample all 17 cycles, and the 36 reads hold such a run at any phase of
   the nominal clocks. ``model/test_cases.py`` checks this at 2,500 start
   phases and four register-port delays. The generator also stops if the
   model's ``STATUS.idle`` changes within 37 cycles of a read under
   traffic, the longest the core may take to perform it. The read at cycle
   60 of the random traffic compares every bit of ``STATUS``.

   With ``(|lane_busy)`` removed in a local copy of the RTL,
   ``signoff run --only lock,design,bench`` failed at ``--seed`` 1, 2 and 3
   (``read of 0001 gave 00000002, expected 00000000``), and the regs run
   alone failed at bench seeds 1 to 40; all passed on the repository's RTL.
   The bench takes 23 to 27 s, as before.

``test_mode`` stuck at 0 at the core reset synchronizer (``tyne_mpa``)
   Every run held ``test_mode`` at 0 under traffic, and the capture-mode
   pulses of the resets run (``Y`` lines) judge only register values after
   the reset, which are the same whether ``rst_n`` passes the synchronizer or
   not. With the bypass, ``rst_n`` reaches each unit's own reset register
   directly (:doc:`plan`, Clocks, resets and modes), so a fall clears the
   record output at the second ``clk`` edge instead of the fourth, and
   ``cfg_rst_n`` clears ``cfg_ack`` and ``cfg_rdata`` at the first
   ``cfg_clk`` edge instead of the third. ``core_reset_edges`` and
   ``port_reset_edges`` in ``model/tyne_model.py`` give these edges for
   both modes, and ``model/gen_cases.py`` takes them from there.

   The resets run now ends in capture mode (``P 1``, ``scan_en`` at 0). Two
   segments of full load, sector 1 and then 0, hold ``rst_n`` low for 32
   cycles from cycle 70, the second falling 7/16 of a ``clk`` period after
   the falling edge, and every output is judged in every cycle with no
   reset allowance. The generator also runs each segment with the
   functional timing and stops unless cycles 72 and 73 expect no record in
   capture mode and a record with the synchronizer. Two reads then
   hold their request through a ``cfg_rst_n`` pulse, alone and with
   ``rst_n``, that falls while ``cfg_ack`` is 1 (``V`` lines); ``cfg_ack``
   and ``cfg_rdata`` must be 0 at every ``cfg_clk`` edge from the first
   after the fall to the release, and the held request is served after it.

   With the core instance's ``test_mode`` input tied to ``1'b0`` in a local
   copy of ``rtl/tyne_mpa.sv``, ``signoff run --only lock,design,bench``
   failed with 6 mismatches at lines 72 and 73 of the two segments
   (``resets line 72: overlap record 80a2ae, expected 000000``). With the
   same tie on the ``cfg_rst_n`` instance it failed with 4 (``cfg_ack 1,
   cfg_rdata 7f44afd0 at cfg_clk edge 1 after cfg_rst_n fell (test_mode
   1)``). Each failed the resets run at bench seeds 1 to 8, and the
   repository's RTL passed the sign-off bench and the resets run at those
   seeds. The bench check took 23 s against 22 s before, with 8.5 s of
   simulation against 8.2 s, and the resets run simulates 811 us instead of
   782 us. The coverage check passed with 99.7% of lines (635 of 637) and
   98.3% of branches (174 of 177).

Former busy without the lane operand valids (``tyne_former``)
   Every cycle with an operand valid also has the overlap unit's record
   valid, since lane 0 is always filled first, and that alone holds
   ``STATUS.idle`` at 0.

Coverage
--------

The command's coverage check passed on the first complete bench: every line
and branch goal of 90% was met, with seven points in constant functions or
parameter-disabled code not counted.
