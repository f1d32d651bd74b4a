"""Pick the best database of the ECO stage.

The candidates are the routed database and each ECO round's output, in that
order, each described by the score file that flow/eco.tcl writes beside it (a
Tcl list of names and values: setup_wns, hold_wns, slew, capacitance,
clock_slew). The best has the fewest kinds of sign-off miss (setup, hold,
clock pins over the SDC's limit), then the fewest slew and capacitance misses
against the flow's limits, then the best worst slack; a tie goes to the earlier
candidate, which carries fewer changes. Prints the chosen prefix; exits 1 when
a score file is missing or can't be read.

usage: eco_best.py PREFIX...
"""
import sys

KEYS = ("setup_wns", "hold_wns", "slew", "capacitance", "clock_slew")


def read_score(prefix):
    with open(prefix + ".score") as handle:
        words = handle.read().split()
    if len(words) != 2 * len(KEYS):
        raise ValueError(f"{prefix}.score: expected {len(KEYS)} names and values, read {words}")
    score = dict(zip(words[0::2], words[1::2]))
    if set(score) != set(KEYS):
        raise ValueError(f"{prefix}.score: names {sorted(score)}")
    return {key: float(value) for key, value in score.items()}


def rank(score):
    misses = (score["setup_wns"] < 0) + (score["hold_wns"] < 0) + (score["clock_slew"] > 0)
    return (misses, score["slew"] + score["capacitance"], -min(score["setup_wns"], score["hold_wns"]))


def main(prefixes):
    if not prefixes:
        print(__doc__, file=sys.stderr)
        return 1
    try:
        scores = [(prefix, read_score(prefix)) for prefix in prefixes]
    except (OSError, ValueError) as error:
        print(f"eco_best: {error}", file=sys.stderr)
        return 1
    best = min(range(len(scores)), key=lambda index: (rank(scores[index][1]), index))
    for index, (prefix, score) in enumerate(scores):
        mark = "best" if index == best else "    "
        figures = " ".join(f"{key} {score[key]:g}" for key in KEYS)
        print(f"eco_best: {mark} {prefix.rsplit('/', 1)[-1]}: {figures}", file=sys.stderr)
    print(scores[best][0])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
