import pytest

import tyne_model as model
from tyne_model import Cluster, Core


# Worked examples

def test_station_example():
    fraction = model.centroid(100, 200, 300)
    assert fraction == 85
    assert model.space_point(100, fraction, -40 & 0xFFFF) == 25645


def test_lane_example():
    assert model.sagitta(16384, 16384, 1000, 3000, 2010) == (65_536_000, 2000, 10, 138)


# Centroid limits

def test_centroid_zero_sum():
    assert model.centroid(0, 0, 0) == 0


def test_centroid_positive_clamp():
    assert model.centroid(0, 0, 1) == 255
    assert model.centroid(0, 0, 1023) == 255


def test_centroid_negative_kept():
    assert model.centroid(1, 0, 0) == -256
    assert model.centroid(1023, 0, 0) == -256


def test_centroid_truncates_toward_zero():
    assert model.centroid(300, 200, 100) == -85
    assert model.centroid(0, 2, 1) == 85


@pytest.mark.parametrize("charges", [(q, 1023 - q, r) for q in range(0, 1024, 31) for r in (0, 1, 511, 1023)])
def test_centroid_range(charges):
    assert -256 <= model.centroid(*charges) <= 255


# Saturation and rounding

def test_space_point_saturation():
    assert model.space_point(127, 255, 0x7FFF) == 32767
    assert model.space_point(0, -256, 0x8000) == -32768
    assert model.space_point(127, 255, 0) == 32767
    assert model.space_point(0, -256, 0) == -256


def test_sagitta_rounding_half_up():
    assert model.sagitta(16384, 0, 1, 0, 0)[1] == 1
    assert model.sagitta(16384, 0, -1, 0, 0)[1] == 0
    assert model.sagitta(16384, 0, -3, 0, 0)[1] == -1


def test_sagitta_saturation():
    assert model.sagitta(0, 0, 0, 0, 127)[2:] == (127, 255)
    assert model.sagitta(0, 0, 0, 0, 500)[2:] == (127, 255)
    assert model.sagitta(0, 0, 0, 0, -128)[2:] == (-128, 0)
    assert model.sagitta(0, 0, 0, 0, -500)[2:] == (-128, 0)
    assert model.sagitta(-32768, -32768, -32768, -32768, 0)[0] == 1 << 31


# Reset edges (plan, Clocks, resets and modes)

def test_reset_edges():
    """A core reset asserts three to four edges after its pin changes and the
    front end two to three; the model takes the lower ends. test_mode takes
    away the two synchronizer flops, and each core unit keeps its own reset
    register."""
    assert (model.core_reset_edges(0), model.port_reset_edges(0)) == (3, 2)
    assert (model.core_reset_edges(1), model.port_reset_edges(1)) == (1, 0)


# Two instances joined at the overlap port

TAG = 5
RING = 1
STRIP = 40


def configured(sector):
    core = Core()
    for region in range(4):
        core.access(True, model.WEIGHT0 + region, (16384 << 16) | 16384)
    core.access(True, model.ROAD, 0x20202020)
    core.access(True, model.OVERLAP, (1 << 16) | 16)
    for lane in range(model.LANES):
        core.lut[lane] = [(word << 32) | (word << 48) | word | (word << 16) for word in range(256)]
    core.access(True, model.CTRL, 1 | (sector << 1))
    return core


def muon(start, points=True):
    """Station pins of one muon: its seed at cycle start and one point each side."""
    traffic = {}
    if points:
        traffic[start - 1] = {0: Cluster(RING, STRIP - 1, 100, 400, 120, TAG), 2: Cluster(RING, STRIP + 1, 90, 380, 140, TAG)}
    traffic.setdefault(start, {})[1] = Cluster(RING, STRIP, 110, 500, 130, TAG)
    return traffic


def joined(first, second, traffic_first, traffic_second, cycles=80):
    kept = [0, 0]
    for cycle in range(cycles):
        outputs = []
        for core, traffic in ((first, traffic_first), (second, traffic_second)):
            pins = traffic.get(cycle, {})
            outputs.append(core.step(tuple(pins.get(station) for station in range(3))))
        first.receive(outputs[1].ovl_data if outputs[1].ovl_valid else None)
        second.receive(outputs[0].ovl_data if outputs[0].ovl_valid else None)
        for side, out in enumerate(outputs):
            kept[side] += bin(out.cand_valid).count("1")
    return kept


@pytest.mark.parametrize("spread", range(-4, 5))
def test_twin_within_window_cancels(spread):
    first, second = configured(1), configured(0)
    kept = joined(first, second, muon(20), muon(20 + spread))
    assert kept == [0, 1]
    assert first.counter[model.CANCELS] == 1
    assert second.counter[model.CANCELS] == 0


@pytest.mark.parametrize("spread", [-7, -6, -5, 5, 6, 7])
def test_twin_outside_window_kept(spread):
    first, second = configured(1), configured(0)
    kept = joined(first, second, muon(20), muon(20 + spread))
    assert kept == [1, 1]
    assert first.counter[model.CANCELS] == 0


@pytest.mark.parametrize("spread", range(-4, 5))
def test_twin_without_pairing_never_cancels(spread):
    first, second = configured(1), configured(0)
    kept = joined(first, second, muon(20), muon(20 + spread, points=False))
    assert kept == [1, 0]
    assert first.counter[model.CANCELS] == 0


@pytest.mark.parametrize("sectors", [(1, 0), (0, 1)])
@pytest.mark.parametrize("spread", [-4, -1, 0, 2, 4])
def test_exactly_one_sector_keeps(sectors, spread):
    first, second = configured(sectors[0]), configured(sectors[1])
    kept = joined(first, second, muon(20), muon(20 + spread))
    assert sorted(kept) == [0, 1]
    assert kept[sectors.index(1)] == 0


def test_record_fields():
    core = configured(0)
    traffic = muon(10)
    records = []
    for cycle in range(40):
        pins = traffic.get(cycle, {})
        out = core.step(tuple(pins.get(station) for station in range(3)))
        if out.ovl_valid:
            records.append((cycle, model.unpack_record(out.ovl_data)))
    x2 = model.space_point(STRIP, model.centroid(110, 500, 130), 0)
    assert records == [(21, {"crossing": TAG, "ring": RING, "x2": x2, "lanes": 1})]


# Core resets and the overlap exchange (plan, Ghost cancellation)

def joined_with_reset(first, second, traffic_first, traffic_second, reset_cycle, which, cycles=90):
    """As joined, with a core reset of the instances in which (0 first, 1
    second) at the edge that begins reset_cycle."""
    kept = [0, 0]
    for cycle in range(cycles):
        outputs = []
        for side, (core, traffic) in enumerate(((first, traffic_first), (second, traffic_second))):
            if cycle == reset_cycle and side in which:
                core.reset()
            pins = traffic.get(cycle, {})
            outputs.append(core.step(tuple(pins.get(station) for station in range(3))))
        first.receive(outputs[1].ovl_data if outputs[1].ovl_valid else None)
        second.receive(outputs[0].ovl_data if outputs[0].ovl_valid else None)
        for side, out in enumerate(outputs):
            kept[side] += bin(out.cand_valid).count("1")
    return kept


@pytest.mark.parametrize("which", [(0,), (1,), (0, 1)])
@pytest.mark.parametrize("spread", [-4, 0, 3])
def test_reset_keeps_one_muon(which, spread):
    """Whichever instance is reset, in whatever cycle, a muon seen by both
    reaches the sorter once, unless the reset drops both seeds before their
    records leave. The sector-1 instance is first."""
    starts = (20, 20 + spread)
    for reset_cycle in range(15, 45):
        first, second = configured(1), configured(0)
        kept = joined_with_reset(first, second, muon(starts[0]), muon(starts[1]), reset_cycle, which)
        dropped = [side in which and reset_cycle <= starts[side] + model.RECORD_DELAY for side in range(2)]
        assert sum(kept) == (0 if all(dropped) else 1), (reset_cycle, kept)
        if 0 in which:
            assert first.counter[model.CANCELS] == 0


def test_reset_after_record_delivers():
    """A seed whose record left before the reset edge delivers its
    candidates in cycle s + 17; one whose record would leave in the reset
    cycle is dropped with its record."""
    for reset_cycle, expected in ((10 + model.RECORD_DELAY + 1, 1), (10 + model.RECORD_DELAY, 0)):
        core = configured(0)
        traffic = muon(10)
        seen = []
        for cycle in range(40):
            if cycle == reset_cycle:
                core.reset()
            pins = traffic.get(cycle, {})
            out = core.step(tuple(pins.get(station) for station in range(3)))
            if out.cand_valid:
                seen.append(cycle)
        assert seen == ([10 + model.CANDIDATE_DELAY] if expected else [])


def test_seed_keeps_its_overlap_value():
    """A seed matches with the OVERLAP value that it took, whatever is
    written while it is in flight."""
    core = configured(1)
    traffic = muon(10)
    x2 = model.space_point(STRIP, model.centroid(110, 500, 130), 0)
    kept = 0
    for cycle in range(40):
        if cycle == 12:
            core.access(True, model.OVERLAP, 0x3FFFF)
        pins = traffic.get(cycle, {})
        out = core.step(tuple(pins.get(station) for station in range(3)))
        if cycle == 10 + model.MATCH_LAST:
            core.receive(model.pack_record(TAG, RING, x2 + 1000, 3))
        kept += bin(out.cand_valid).count("1")
    assert kept == 1


@pytest.mark.parametrize("kind, busy", [("point", model.POINT_BUSY), ("unpaired", model.UNPAIRED_BUSY),
                                        ("paired", model.PAIRED_BUSY)])
def test_status_idle_spans(kind, busy):
    """STATUS.idle (interface, Register map): a station-1 point counts until
    its slot holds it (cycle 7), a seed without a pairing until its
    evaluation (cycle 10), one with a pairing until its candidates leave
    (cycle 17); the point kept in its slot does not count."""
    core = configured(0)
    traffic = muon(10) if kind == "paired" else {10: {0 if kind == "point" else 1: Cluster(RING, STRIP, 110, 500, 130, TAG)}}
    busy_cycles = []
    for cycle in range(40):
        if not core.idle:
            busy_cycles.append(cycle)
        pins = traffic.get(cycle, {})
        core.step(tuple(pins.get(station) for station in range(3)))
    first = 9 if kind == "paired" else 10
    assert busy_cycles == list(range(first + 1, 10 + busy + 1))
    assert (model.POINT_BUSY, model.UNPAIRED_BUSY, model.PAIRED_BUSY) == (7, 10, 17)
