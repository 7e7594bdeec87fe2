import numpy as np

import channel
from model_run import Run, full

AMPLITUDE = [77, 51, 77, 51, 51, 51, 64, 64]
GAIN = [53, 80, 53, 80, 64, 64, 64, 64]
COMPENSATED = [0, 1, 2, 3, 6, 7]
UNCOMPENSATED = [4, 5]


def test_gain_compensates_amplitude():
    cycles = 800
    start = [0.11 + 0.173 * k for k in range(8)]
    traffic = channel.Traffic(80, full(cycles), AMPLITUDE, start, 16 / 65536)
    run = Run(8, traffic, loop=True, ki=16, kp=16, gains=GAIN)

    for k in COMPENSATED:
        quadrants = np.unique(run.quadrants(k))
        assert len(quadrants) == 1 and quadrants[0] >= 0, f"subcarrier {k}"

    # At 0.8 lattice units the constellation turned by 45 degrees lies nearer
    # the lattice than the right one, so without the gain the outputs settle
    # 45 degrees off. At 1.2 units the two are nearly equal (they cross at 1.207
    # units noise-free), so +20% without the gain is left out.
    for k in UNCOMPENSATED:
        assert np.mean(run.quadrants(k) >= 0) < 0.1, f"subcarrier {k}"
