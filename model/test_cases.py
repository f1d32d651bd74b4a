"""Checks of the case generator's own schedules."""

import math

import pytest

import gen_cases
import tyne_model as model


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
