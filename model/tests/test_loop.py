import numpy as np
import pytest

import channel
from model_run import Run, full

OFFSET = 64                 # 1/1024 turn per symbol


@pytest.mark.parametrize("ki, kp, cycles, settled", [(1, 0, 4000, 3000), (32, 64, 2000, 300)])
def test_loop_tracks_frequency_offset(ki, kp, cycles, settled):
    start = [0.29 + 0.173 * k for k in range(8)]
    traffic = channel.Traffic(40 + ki, full(cycles), [64] * 8, start, OFFSET / 65536)
    run = Run(8, traffic, loop=True, freq_init=0, ki=ki, kp=kp)

    word = run.word()[settled:cycles]
    assert abs(word.mean() - OFFSET) <= 1
    assert np.max(np.abs(word - OFFSET)) <= 16

    # No slip while the word converges.
    for k in range(8):
        quadrants = np.unique(run.quadrants(k))
        assert len(quadrants) == 1 and quadrants[0] >= 0
