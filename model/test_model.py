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
