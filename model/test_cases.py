"""Checks of the case generator's own schedules."""

import math
import random

import pytest

import gen_cases
import tyne_model as model
from tyne_model import Core


@pytest.mark.parametrize("latency_ns", [0.0, 12.5, 25.0, 37.5])
def test_read_sweep_samples_every_phase(latency_ns):
    """Reads placed by read_sweep sample every cycle of a pattern of 17
    cycles, for any time of the first read's clk edge within a cfg_clk period
    and any fixed delay from the starting cfg_clk edge to the clk edges that
    the core samples the request at."""
    period = model.CANDIDATE_DELAY
    spacing, count = gen_cases.read_sweep(period)
    clk, cfg = gen_cases.CLK_NS, gen_cases.CFG_CLK_NS
    for step in range(2500):
        start = step * cfg / 2500 + 0.0003
        sampled = set()
        for n in range(count):
            edge = start + n * spacing * clk
            tau = math.floor(edge / cfg + 1) * cfg - edge
            sampled.add((n * spacing + math.floor((tau + latency_ns) / clk)) % period)
        assert len(sampled) == period, f"start {start:.4f} ns samples only {sorted(sampled)}"



def openings(cycles, above_zero):
    """Slot openings on stations 1 and 3 as (cycle, side, tag, slot, evicted
    tag, whether the slot is in its first expired cycle, its old tag, tags of
    all slots in their first expired cycle). Slots are numbered as the former
    numbers them: the lowest free slot, or with above_zero the lowest free
    slot above 0 if there is one, else the oldest slot."""
    found = []
    for side, station in enumerate((0, 2)):
        slots = [(None, -100)] * model.SLOTS
        for cycle, pins in enumerate(cycles):
            cluster = pins.clusters[station]
            if cluster is None:
                continue
            live = [opened <= cycle < opened + model.SLOT_LIFE for _, opened in slots]
            if any(alive and tag == cluster.crossing for (tag, _), alive in zip(slots, live)):
                continue
            free = [k for k in range(model.SLOTS) if not live[k]]
            above = [k for k in free if k > 0]
            if not free:
                slot = min(range(model.SLOTS), key=lambda k: slots[k][1])
            else:
                slot = above[0] if above_zero and above else free[0]
            expiring = {tag for tag, opened in slots if opened == cycle - model.SLOT_LIFE}
            old_tag, opened = slots[slot]
            found.append((cycle, side, cluster.crossing, slot, None if free else old_tag,
                          opened == cycle - model.SLOT_LIFE, old_tag, expiring))
            slots[slot] = (cluster.crossing, cycle)
    return found


def test_free_slot_choices():
    """The traffic of free_slot_choices opens a slot in slot 0 while a higher
    slot is free too, on both stations: once with slot 0 long free and a
    higher slot in its first expired cycle, once with slot 0 in that cycle,
    each while a seed with pairings views that slot, and evicts from slot 0.
    Taking the lowest free slot above 0 instead only renames slot k to slot
    k + 1 modulo 4 in every opening."""
    pins = gen_cases.Pins(120)
    rng = random.Random(1)

    def put(at, station, strip, tag):
        assert pins.put(at, station, gen_cases.cluster(rng, 1, strip, tag))

    end = gen_cases.free_slot_choices(put, 0)
    lowest = openings(pins.cycles, False)
    above = openings(pins.cycles, True)
    assert [item[3] for item in above] == [(item[3] + 1) % model.SLOTS for item in lowest]
    assert [item[:3] + item[4:] for item in above] == [item[:3] + item[4:] for item in lowest]

    # tag of lane 0's candidate by its seed's cycle
    core = Core()
    core.access(True, model.ROAD, 0x28282808)
    core.access(True, model.CTRL, 1)
    paired = {}
    for cycle in range(end + model.CANDIDATE_DELAY + 1):
        clusters = pins.cycles[cycle].clusters if cycle < len(pins.cycles) else (None, None, None)
        outputs = core.step(tuple(clusters))
        if outputs.cand_valid & 1:
            paired[cycle - model.CANDIDATE_DELAY] = (outputs.cand_data >> 12) & 0xF

    for side in range(2):
        contested = [item for item in lowest if item[1] == side and item[3] == 0 and item[4] is None]
        assert any(not item[5] and paired.get(item[0] - 4) in item[7] for item in contested), side
        assert any(item[5] and paired.get(item[0] - 4) == item[6] for item in contested), side
        assert any(item[1] == side and item[3] == 0 and item[4] is not None for item in lowest), side
