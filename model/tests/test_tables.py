import itertools

import numpy as np

import tables
from partition import Partition, d4_score


def test_constant_tables():
    assert tables.test_cos(8)[0] == 256 and tables.test_sin(8)[0] == 0
    assert tables.cos_table()[0] == 255 and tables.sin_table()[256] == 255
    for phases in (6, 8, 12):
        angle = tables.angle_table(phases)
        assert len(angle) == 4 * phases
        assert angle[phases] == 16384
        assert list(tables.step_range(phases)) == list(range(-(phases // 2), phases - phases // 2))
        assert tables.phasor_im(phases)[0] == 0 and tables.phasor_re(phases)[0] == 127


def nearest_d4_distance(z):
    """Squared distance in LSB to the nearest D4 point, searching the 3**4 integer points around z."""
    best = None
    centre = np.floor(z / 64 + 0.5).astype(int)
    for offset in itertools.product((-1, 0, 1), repeat=4):
        point = centre + np.array(offset)
        if point.sum() % 2:
            continue
        distance = int(((z - 64 * point) ** 2).sum())
        best = distance if best is None else min(best, distance)
    return best


def test_d4_score_is_nearest_point_distance():
    rng = np.random.default_rng(7)
    samples = list(rng.integers(-512, 512, size=(3000, 4)))
    samples += [np.array(v) for v in itertools.product((-32, 0, 31, 32, 63, 64, 96), repeat=4)]
    for z in samples:
        assert d4_score(np.asarray(z) & 0x7F) == nearest_d4_distance(np.asarray(z)) >> 4


def test_minimum_takes_lowest_index_on_tie():
    partition = Partition(8)
    partition.window = np.array([9, 5, 7, 5, 8, 9, 5, 6])
    partition.window_valid = True
    partition.valid[10] = True
    partition.stage[10] = {"phase0": 0, "fw": 0}
    partition.step(False, np.zeros((4, 4)), 0, 64)
    assert partition.minimum == 1
