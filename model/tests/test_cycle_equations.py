import numpy as np
import pytest

import channel
import tables
from partition import d4_score, rotate_symbols
from model_run import LATENCY, Run


def expected_outputs(raw, valid, word, gain, phases):
    """Outputs of one subcarrier from the equations per input cycle, with a constant frequency word."""
    cycles = len(valid)
    steps = 4 * phases
    half = phases // 2
    test_cos = tables.test_cos(phases)
    test_sin = tables.test_sin(phases)

    # FREQUENCY PHASE AND SCORES
    before = np.concatenate([[0], np.cumsum(valid)[:-1]])
    phase0 = (4 * word * before) & 0xFFFF
    scores = np.zeros((cycles, 2, phases), dtype=np.int64)
    for c in np.flatnonzero(valid):
        for slot, symbol in enumerate((0, 2)):
            phase = (phase0[c] + symbol * word) & 0xFFFF
            index = tables.trig_index(phase)
            scaled = (raw[c, symbol] * gain + 32) >> 6
            rotated = rotate_symbols(scaled, np.array(tables.cos_table()[index]), np.array(tables.sin_table()[index]))
            test = rotate_symbols(rotated[None, :], test_cos, test_sin)
            scores[c, slot] = d4_score(test & 0x7F)

    # WINDOW OF PAIRS C-3 TO C+4
    pair = np.zeros((cycles + 8, phases), dtype=np.int64)
    for u in range(cycles):
        pair[u] += scores[u, 0]
        if u + 1 < cycles + 8:
            pair[u + 1] += scores[u, 1]

    # UNWRAP AND OUTPUT
    estimate = 0
    out = {}
    for c in np.flatnonzero(valid):
        window = pair[max(c - 3, 0):c + 5].sum(axis=0)
        minimum = int(np.argmin(window))
        estimate = (estimate + ((minimum - estimate % phases + half) % phases) - half) % steps
        theta = (phase0[c] + np.arange(4) * word + tables.angle_table(phases)[estimate]) & 0xFFFF
        index = tables.trig_index(theta)
        out[c] = np.clip(rotate_symbols(raw[c], tables.cos_table()[index], tables.sin_table()[index]), -128, 127)
    return out


@pytest.mark.parametrize("phases", [6, 8, 12])
def test_pipeline_matches_cycle_equations(phases):
    rng = np.random.default_rng(90 + phases)
    cycles = 400
    valid = np.stack([channel.single_gaps(rng, cycles, 0.3) for _ in range(8)], axis=1)
    valid[200:230] = False
    word = 300
    gains = [64, 53, 80, 64, 70, 58, 64, 64]
    traffic = channel.Traffic(91, valid, [64] * 8, [0.2 * k for k in range(8)], word / 65536 + 0.0002)
    run = Run(phases, traffic, loop=False, freq_init=word, gains=gains)

    for k in range(8):
        expected = expected_outputs(traffic.data[:, k], valid[:, k], word, gains[k], phases)
        for c, value in expected.items():
            assert run.out_valid[c + LATENCY, k]
            assert np.array_equal(run.out_data[c + LATENCY, k], value), f"subcarrier {k} cycle {c}"
