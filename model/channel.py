import numpy as np

SYMBOLS = 4


# VALID PATTERNS
def single_gaps(rng, cycles, probability):
    valid = rng.random(cycles) >= probability
    valid[0] = True
    for c in range(1, cycles):
        if not valid[c] and not valid[c - 1]:
            valid[c] = True
    return valid


# SYMBOLS AND CARRIER
def dp_qpsk(rng, cycles):
    return rng.choice(np.array([-1, 1]), size=(cycles, SYMBOLS, 4))


def symbol_phase(valid, phase, frequency, steps=()):
    """Carrier phase in turns for every symbol, advancing only over valid cycles.

    steps is a list of (cycle, turns) jumps that apply from that cycle on.
    """
    valid = np.asarray(valid, dtype=bool)
    before = np.concatenate([[0], np.cumsum(valid)[:-1]])
    index = 4 * before[:, None] + np.arange(SYMBOLS)[None, :]
    turns = phase + frequency * index
    for cycle, jump in steps:
        turns[cycle:] += jump
    return turns


def receive(rng, tx, valid, amplitude, turns, noise):
    """Equalizer output: amplitude times the symbol, rotated by exp(+j phi), plus noise, as 8-bit coordinates."""
    x = tx[..., 0] + 1j * tx[..., 1]
    y = tx[..., 2] + 1j * tx[..., 3]
    rotation = np.exp(2j * np.pi * turns)
    shape = rotation.shape
    x = amplitude * x * rotation + noise * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    y = amplitude * y * rotation + noise * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    coords = np.stack([x.real, x.imag, y.real, y.imag], axis=-1)
    coords = np.clip(np.rint(coords), -128, 127).astype(np.int64)

    # Invalid cycles carry noise on the bus, which the design must ignore.
    filler = rng.integers(-128, 128, size=coords.shape)
    return np.where(np.asarray(valid)[:, None, None], coords, filler)


# STIMULUS OF ALL SUBCARRIERS
class Traffic:
    """Equalizer output for every subcarrier, with the transmitted symbols kept for checking."""

    def __init__(self, seed, valid, amplitude, phase, frequency, steps=None, noise=2.0):
        rng = np.random.default_rng(seed)
        self.valid = np.asarray(valid, dtype=bool)
        cycles, subcarriers = self.valid.shape
        self.tx = np.zeros((cycles, subcarriers, SYMBOLS, 4), dtype=np.int64)
        self.data = np.zeros((cycles, subcarriers, SYMBOLS, 4), dtype=np.int64)
        for k in range(subcarriers):
            self.tx[:, k] = dp_qpsk(rng, cycles)
            turns = symbol_phase(self.valid[:, k], phase[k], frequency, steps[k] if steps else ())
            self.data[:, k] = receive(rng, self.tx[:, k], self.valid[:, k], amplitude[k], turns, noise)

    def cut(self, start, stop):
        part = object.__new__(Traffic)
        part.valid = self.valid[start:stop]
        part.tx = self.tx[start:stop]
        part.data = self.data[start:stop]
        return part


# CHECKS AGAINST THE TRANSMITTED SYMBOLS
def quadrants(received, tx, tolerance=1 / 16):
    """For every symbol, the quarter turn r with received near tx * j**r in both polarizations, or -1.

    Near means within tolerance (turns) of that quarter turn, so a symbol turned
    by 45 degrees never counts as a match.
    """
    received = np.asarray(received, dtype=float)
    tx = np.asarray(tx, dtype=float)
    product = (received[..., 0::2] + 1j * received[..., 1::2]) * (tx[..., 0::2] - 1j * tx[..., 1::2])
    turns = np.angle(product) / (2 * np.pi)
    quarter = np.rint(turns * 4)
    near = np.abs(turns - quarter / 4) < tolerance
    turn = quarter.astype(np.int64) % 4
    agree = (turn[..., 0] == turn[..., 1]) & near.all(axis=-1)
    return np.where(agree, turn[..., 0], -1)


def output_quadrants(out_valid, out_data, tx, valid, latency=21):
    """Quadrant of every output symbol of the accepted cycles, in input order."""
    cycles = np.flatnonzero(valid)
    assert np.all(out_valid[cycles + latency])
    return quadrants(out_data[cycles + latency], tx[cycles])
