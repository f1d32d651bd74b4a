Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a concrete failing case. The table keeps the finding, the
fix now in :doc:`plan`, and the test or run that covers it. A finding stays
open until that test or run exists and passes; the status column names the
commit at which it passed. Every bench run passes at ``signoff run --only
lock,design,bench`` on that commit and on every later one.

A second review of the plan produced the cases S1 to S4, worked by reading
the plan and the requirements only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 20 7

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - Records were matched only with the other instance's record of the
       same cycle. Sector A gets seeds p then g of crossing 5 in cycles 0
       and 1, sector B gets g' (the twin of g) in cycle 0. A compares p
       with g' and g with nothing, so g and g' both reach the sorters.
     - high
     - One record per seed with a pairing, sent in cycle s + 11, matched
       against a window of the other instance's records.
     - bench run ``overlap`` (twin 0 to 5 cycles early and late); model
       test of two joined instances
     - closed, bench at ``f76c342``
   * - R2
     - A seed with no pairing still sent a record, and a candidate could be
       dropped by threshold after the cancel was decided, so a muon seen
       fully in A and only at station 2 in B, with B's record winning, was
       lost in both sectors.
     - high
     - Records only for seeds that dispatched a pairing. No candidate is
       dropped after its record leaves; the threshold class goes to the
       sorter in the candidate.
     - bench run ``overlap`` (twin without and with a pairing, both sector
       settings)
     - closed, bench at ``f76c342``
   * - R3
     - The former kept the first four points inside each seed's sliding
       window, not per crossing. Five station-1 points of one crossing at
       T to T + 4 gave different kept points to seeds at T and T + 9, and a
       dropped point was counted once per seed.
     - high
     - Four crossing slots per station, each keeping the first four points
       of its tag, live for 13 cycles, oldest evicted; drops and evictions
       counted once.
     - bench run ``former`` (five and more points, several seeds, drop
       counter; five tags in 12 cycles; tag wrap-around)
     - closed, bench at ``f76c342``
   * - R4
     - The look-ahead assumed a link skew bound that the requirements do
       not give. A busy crossing on station 1 delayed the next crossing's
       points to 4 to 7 cycles after its seed, and the seed got no pairing.
     - high
     - The bounds are stated as link requirements in the plan and the
       integration notes, and the model applies them.
     - bench run ``former`` (points 3 and 4 cycles after the seed, first
       point 9 and 13 cycles before it)
     - closed, bench at ``f76c342``
   * - R5
     - A reset of one domain alone during a register transfer broke the
       handshake: ``cfg_rst_n`` just after the request cleared the address
       and data that the core was sampling, and ``rst_n`` after the core's
       acknowledge completed a read with data 0 during core reset.
     - high
     - Holding registers without reset, loaded only when a transfer
       starts. The front end is held in reset while either domain is, ignores
       an acknowledge with no request, and starts a new request only once the
       acknowledge is low.
     - bench run ``resets`` (each reset alone and both, at minimum length,
       in each cycle of a write and of a read, random start state, access in
       the first cycle after each reset)
     - closed, bench at ``f76c342``
   * - R6
     - A core reset during a register-port SRAM write cleared the address
       register 0.5 ns after the edge, inside the macro's address hold, so
       the write could land on another word.
     - medium
     - No reset on the address, data and mask registers in front of each
       SRAM.
     - bench run ``resets`` (reset during an SRAM write, then every word
       read back); the registers have no reset in ``tyne_sram_offset`` and
       ``tyne_sram_lut``
     - closed, bench at ``f76c342``
   * - R7
     - The three lane SRAMs were stacked with 40 um channels, each facing
       another macro with its 346 signal pins, so about 190 tracks served
       346 nets.
     - medium
     - Each SRAM faces a logic band of its own; SRAMs stand back to back
       where their back edges meet.
     - floorplan check in CI (orientation and band of each SRAM); global
       route with no overflow
     - closed: floorplan check passes, global route ``grt-2`` has no
       overflow
   * - R8
     - The overlap record carried each seed's best sagitta and left at edge
       12, which needs about 7.8 ns against 5.8 ns available.
     - medium
     - The record carries only the seed's crossing, ring, x2 and lane
       count, and leaves from the seed evaluation.
     - placed timing at the slow corner on every path to ``ovl_out_*``
     - closed at placement ``place-7``: +0.15 ns at the ``ovl_out``
       ports, +3.6 ns into their flops; routed timing goes to sign-off
   * - R9
     - The centroid quotient at three bits a stage needed 5.1 to 5.4 ns of
       the 5.8 ns that a stage has.
     - medium
     - Four quotient stages (3, 2, 2 and 2 bits).
     - placed timing at the slow corner on the centroid paths; the bench's
       ``FIGURE latency_cycles`` at or below 18 in every run
     - closed at placement ``place-7``: +1.47 ns on the worst centroid
       stage; latency 17 in every bench run
   * - S1
     - Copies of a muon more than 3 cycles apart in the two sectors were
       missed. Sector A gets five station-2 clusters of crossing 5 in
       cycles 0 to 4, the shared muon last, while B gets it first; A's
       window of B's records misses it, and both sectors keep the muon.
     - high
     - The spread is stated as a third link requirement (at most 4 cycles)
       and the window covers it: the other instance's records of seeds
       4 cycles before to 4 after. The output moves to edge 17.
     - bench run ``overlap`` (twin 4 cycles early and late cancels, 5 does
       not); model test of two joined instances
     - closed, bench at ``f76c342``
   * - S2
     - Slot expiry lost points that the stated bounds promised to keep. A
       slot opened at cycle 0 expired at 12, so a seed at 11 with points at
       8 found nothing, and the two limits met in one cycle.
     - medium
     - The 9-cycle bound now runs from the crossing's first station-1 or
       station-3 point to its last seed, and both limits are inclusive: a
       slot is live at age 12, and a point 3 cycles after its seed is
       seen. The case itself breaks that bound, and the model loses the
       same seed.
     - bench run ``former`` (first point 9 cycles before the seed is kept,
       13 is not; point 3 cycles after is seen, 4 is not)
     - closed, bench at ``f76c342``
   * - S3
     - A core reset close to the SRAM clock edge could clear the enable
       and write strobes inside their setup or hold window, spoiling a
       half-written lane word whose other half had already been
       acknowledged.
     - medium
     - Every core register, the SRAM strobes included, is reset through a
       reset that is synchronized to ``clk`` on assertion too, so a started
       write finishes; the minimum reset length allows for it.
     - bench run ``resets`` (reset during an SRAM write, read-back of every
       word)
     - closed, bench at ``f76c342``
   * - S4
     - Asynchronous reset assertion changed ``ovl_out_valid`` and
       ``cfg_ack`` between clock edges, where the other instance or the
       master samples them without a synchronizer.
     - medium
     - Both resets are synchronized on assertion, so every output changes
       only at its clock's edge. The plan states the outcome of a transfer
       that meets a reset.
     - bench run ``resets`` (a reset pin falling mid-cycle changes no output
       before the next edge); crossings check of the sign-off run
     - closed, bench at ``f76c342``

Release 1.3 plan
----------------

The plan of release 1.3 (spare cells and the ECO stage) was reviewed by
reading, and five faults were found and fixed before the first run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 20 7

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - E1
     - The clock pins of unused spare flops are tied, so ``check_setup``
       lists them as unclocked register pins and the placed check, and with
       it ``make place`` and CI, stops.
     - high
     - The placed checks set aside only the unclocked pins of unused spares,
       known by their connections (``flow/spares.tcl``), print how many, and
       fail on every other line. The floorplan check leaves unused spare
       scan flops out of the chain count the same way.
     - first build with spares (:doc:`../runs/spares_first`): 76 pins set
       aside in all four modes; the same checks on a database with one spare
       wired in fail. Release 1.3 run (:doc:`../runs/release_1_3`): 76 pins
       set aside in each of the four modes, 38 unused spare scan flops out of
       the chain count, ``make place`` and the placed checks pass
     - closed, release 1.3 run
   * - E2
     - Spares inserted before scan stitching join the chains; inserted after
       tie sharing, each of their inputs keeps a tie cell of its own; with
       dont_touch set before the sharing, the sharing stops on ODB-0370.
     - medium
     - ``flow/global_place_post.tcl`` stitches the chains, inserts the spares,
       shares the tie cells and only then sets dont_touch on the spare gates.
     - first build with spares: 5,148 of 5,148 scan flops chained with 38
       spare scan flops outside, 1,368 spare inputs on 188 tie cells,
       dont_touch on 532 gates. Release 1.3 run: the same figures, and the
       spare-cell report of its final database finds all 646 spares where
       the insertion put them
     - closed, release 1.3 run
   * - E3
     - A trial ECO judged by its sign-off alone passes ``equiv`` and ``rtl``
       with a clone that broke a scan chain, since both hold ``scan_en`` at 0.
     - high
     - The ECO stage runs the own checks, scan shift included, on the
       variant's database, DEF and GDS.
     - trial ECO on the release 1.3 layout (:doc:`../runs/eco_trial`):
       ``SIGNOFF PASS eco_trial`` and every own check passes on the
       variant, scan shift with 9 of 9 chains and 5,148 flops; the clone
       takes functional loads only
     - closed, trial on the release 1.3 layout
   * - E4
     - A base rebuilt by a newer tool or a changed flow script places
       differently, and new metal drawn on it no longer fits the masks.
     - high
     - A digest of the final DEF's components (master, place and
       orientation, fill included) is committed beside the spare-cell report,
       and the ECO target stops unless the rebuilt base matches it.
     - ``scripts/base_digest.py --check`` passes on the first build's DEF
       and fails on a copy with one cell moved. The digest of the release
       1.3 layout is committed (``views/tyne_mpa_components.sha256``,
       132,877 components); the release run's ``rebuilt`` compared it with
       the one its own build wrote, and the trial ECO checked its base and
       its variant's DEF against it (PASS)
     - closed, release 1.3
   * - E5
     - The placed-cell goal of 42,000 leaves no room for spares, so adding
       them fails the goal by itself.
     - medium
     - The limits allow 43,000 placed cells, 1,000 of them for spares and
       their tie cells, and the README gives the count with and without
       them, the latter against 42,000.
     - spare-cell report and sign-off ``placement``: 44,211 with, 43,383
       without on the first build, both over their bounds because of the
       clock tree (:doc:`../runs/spares_first`); 41,998 with (at most
       43,000) and 41,170 without (at most 42,000) in the release 1.3 run,
       after the balance change (:doc:`../runs/clock_balance_tail`)
     - closed, release 1.3 run
