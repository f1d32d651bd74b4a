Model self-test
===============

``MATCH_LAST = 15`` in ``model/tyne_model.py`` was changed to 16 (a match window one cycle too late) as a local edit, and ``python3 -m pytest -q model/test_model.py`` was run.
Result: 1 failed, 179 passed; ``test_twin_outside_window_kept[5]`` failed with ``assert [0, 1] == [1, 1]`` (the twin 5 cycles late cancelled the seed).
The edit was reverted (the file compares equal to its saved copy) and the same command gave 180 passed.

Free slot at each position (run ``former``)
-------------------------------------------

``_file`` in ``model/tyne_model.py`` was changed locally to count only slot 0 as free (``slots[:1]``), the cases were regenerated and ``+test=former +seed=1`` was run on the bench.
Result: BENCH FAIL (2 mismatches), ``EVICT1`` and ``EVICT3`` read 0x2 where the broken model expected 0x1b.
The edit was reverted (the file compares equal to its saved copy), the cases were regenerated and the run passed.

STATUS.idle under traffic (run ``regs``)
----------------------------------------

``Core.idle`` was changed locally to count only seeds with a pairing; after regenerating, ``+test=regs +seed=1`` failed on the reads with only stations and former busy (``read of 0001 gave 00000000, expected 00000002``).
``Core.idle`` was then changed to end one cycle early (``CANDIDATE_DELAY - 1``); the run failed with 2 mismatches, the reads that met the cycle with only a candidate in the output register.
Both edits were reverted (the file compares equal to its saved copy), the cases were regenerated and the run passed.

Capture-mode reset (run ``resets``)
-----------------------------------

In ``run_resets`` the model reset after each ``Y`` line was removed locally; after regenerating, ``+test=resets`` failed (``read of 0010 gave 00000000, expected 3d5adf43``).
The edit was reverted and the run passed.

Outputs held from a reset fall to the next edge (run ``resets``)
-----------------------------------------------------------------

This check is the bench's own, not the model's, so it was shown on a local copy of the RTL outside the repository in which ``cand_valid[0]`` is ANDed with the ``rst_n`` pin and ``cfg_rdata`` with the ``cfg_rst_n`` pin.
The bench built on that copy failed the run with ``candidates and record changed from 7aaeb68... to 6aaeb68... after a reset fall, before the next clk edge`` and the matching ``cfg_ack and cfg_rdata`` message; on the repository's RTL it passes, with 6 falls judged with the clk outputs active and 11 with the cfg_clk outputs active.

Capture-mode reset edges (run ``resets``)
-----------------------------------------

``core_reset_edges`` in ``model/tyne_model.py`` was changed locally to keep one synchronizer flop with ``test_mode`` at 1 (two edges instead of one), the cases were regenerated and ``+test=resets +seed=1`` was run on the bench.
Result: BENCH FAIL (3 mismatches), at line 72 of the two capture-mode segments the outputs were 0 where the broken model expected a record in both and candidates in the second (``overlap record 000000, expected 80a2ae``).
The edit was reverted (the file compares equal to its saved copy), the cases were regenerated (equal to the saved ones) and the run passed.

Register aliases one address bit away (run ``regs``)
-----------------------------------------------------

``Core.access`` in ``model/tyne_model.py`` was changed locally to clear address bit 8 before the register decode, the cases were regenerated and ``+test=regs +seed=1`` was run on the bench.
Result: BENCH FAIL (6284 mismatches); among the first, the new reads of 0x0100, 0x0101, 0x0109 and 0x0110 to 0x0115 gave 0 where the broken model expected the register values (``read of 0110 gave 00000000, expected 8187afc1``), and the read-back of the real registers after the alias writes differed.
The edit was reverted (the file compares equal to its saved copy), the cases were regenerated and the run passed.

Lone aging slot at each position (run ``former``)
-------------------------------------------------

``_evaluate`` in ``model/tyne_model.py`` was changed locally to treat a slot as live while no other slot of its station is live, the cases were regenerated and ``+test=former +seed=1`` was run on the bench.
Result: BENCH FAIL (20 mismatches), a record and a candidate at each of the eight new seeds (lines 584 to 926, station 3 then station 1, slots 0 to 3), where the bench gave none, and two seeds of the earlier case whose first points came 10 and 13 cycles before them.
The edit was reverted (the file compares equal to its saved copy), the cases were regenerated and the run passed.
