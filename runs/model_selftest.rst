Model self-test
===============

``MATCH_LAST = 15`` in ``model/tyne_model.py`` was changed to 16 (a match window one cycle too late) as a local edit, and ``python3 -m pytest -q model/test_model.py`` was run.
Result: 1 failed, 179 passed; ``test_twin_outside_window_kept[5]`` failed with ``assert [0, 1] == [1, 1]`` (the twin 5 cycles late cancelled the seed).
The edit was reverted (the file compares equal to its saved copy) and the same command gave 180 passed.
