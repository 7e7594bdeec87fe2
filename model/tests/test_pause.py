import numpy as np
import pytest

import channel
from model_run import Run

BURST = 60
PAUSES = [30, 21, 40]


def expected_estimate(index, phases):
    # From E = 0 the first estimate moves the shorter way round, and down on a tie.
    half = phases // 2
    return index if index < half else 4 * phases - phases + index


@pytest.mark.parametrize("phases", [6, 8, 12])
def test_quadrant_survives_pause_at_every_index(phases):
    steps = 4 * phases
    for first in range(0, phases, 8):
        indices = [(first + k) % phases for k in range(8)]
        quadrant = [k % 4 for k in range(8)]
        start = [(indices[k] + quadrant[k] * phases) / steps for k in range(8)]

        valid = []
        pause_starts = []
        for length in PAUSES:
            valid += [True] * BURST
            pause_starts.append(len(valid))
            valid += [False] * length
        valid += [True] * BURST
        valid = np.repeat(np.array(valid)[:, None], 8, axis=1)

        traffic = channel.Traffic(60 + phases + first, valid, [64] * 8, start, 0.0)
        run = Run(phases, traffic, loop=False)

        for k in range(8):
            estimate = expected_estimate(indices[k], phases)
            for pause in pause_starts:
                assert run.estimate_of(pause - 1, k) == estimate
                assert run.estimate_of(pause + PAUSES[0] // 2, k) == estimate

            # Output = transmitted symbol turned by the carrier phase less the estimate angle.
            turn = ((indices[k] + quadrant[k] * phases - estimate) // phases) % 4
            assert np.all(run.quadrants(k) == turn), f"index {indices[k]}"
