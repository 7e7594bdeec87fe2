import numpy as np
import pytest

import channel
from model_run import Run, full

TURNS = 3
CYCLES = 1500


@pytest.mark.parametrize("phases", [6, 8, 12])
def test_estimate_follows_phase_ramp(phases):
    frequency = TURNS / (4 * CYCLES)
    start = [0.37 * k % 1.0 for k in range(8)]
    traffic = channel.Traffic(20 + phases, full(CYCLES), [64] * 8, start, frequency)
    run = Run(phases, traffic, loop=False)
    steps = 4 * phases

    for k in range(8):
        # Unwrap the estimate and compare it with the carrier phase at the window centre (symbol 4c + 1).
        estimate = np.array([run.estimate_of(c, k) for c in range(CYCLES)])
        moves = (np.diff(estimate) + steps // 2) % steps - steps // 2
        assert np.all(np.abs(moves) <= phases // 2)
        unwrapped = estimate[0] + np.concatenate([[0], np.cumsum(moves)])
        carrier = start[k] + frequency * (4 * np.arange(CYCLES) + 1)
        error = unwrapped / steps - carrier
        error -= np.round(error[10] * 4) / 4
        assert np.all(np.abs(error[10:]) < 1.5 / steps), f"subcarrier {k} slipped"
        assert abs(unwrapped[-1] - unwrapped[0] - TURNS * steps) <= 2

        # Every output symbol equals the transmitted one up to one quarter turn.
        quadrants = np.unique(run.quadrants(k))
        assert len(quadrants) == 1 and quadrants[0] >= 0
