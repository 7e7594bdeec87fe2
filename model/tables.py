import math
from functools import lru_cache

import numpy as np

PHASE_MASK = 0xFFFF
TRIG_SIZE = 1024
TRIG_SCALE = 255
TEST_SCALE = 256
PHASOR_SCALE = 127


def rnd(value):
    return math.floor(value + 0.5)


@lru_cache(maxsize=None)
def cos_table():
    return np.array([rnd(TRIG_SCALE * math.cos(2 * math.pi * p / TRIG_SIZE)) for p in range(TRIG_SIZE)], dtype=np.int64)


@lru_cache(maxsize=None)
def sin_table():
    return np.array([rnd(TRIG_SCALE * math.sin(2 * math.pi * p / TRIG_SIZE)) for p in range(TRIG_SIZE)], dtype=np.int64)


@lru_cache(maxsize=None)
def test_cos(phases):
    return np.array([rnd(TEST_SCALE * math.cos(k * math.pi / (2 * phases))) for k in range(phases)], dtype=np.int64)


@lru_cache(maxsize=None)
def test_sin(phases):
    return np.array([rnd(TEST_SCALE * math.sin(k * math.pi / (2 * phases))) for k in range(phases)], dtype=np.int64)


@lru_cache(maxsize=None)
def angle_table(phases):
    return np.array([(2 * e * 65536 + 4 * phases) // (8 * phases) for e in range(4 * phases)], dtype=np.int64)


def step_range(phases):
    half = phases // 2
    return range(-half, phases - half)


@lru_cache(maxsize=None)
def phasor_re(phases):
    return {d: rnd(PHASOR_SCALE * math.cos(2 * math.pi * d / (4 * phases))) for d in step_range(phases)}


@lru_cache(maxsize=None)
def phasor_im(phases):
    return {d: rnd(PHASOR_SCALE * math.sin(2 * math.pi * d / (4 * phases))) for d in step_range(phases)}


def trig_index(phase):
    return ((phase + 32) & PHASE_MASK) >> 6


def rotate(i, q, kc, ks):
    # multiply (i + jq) by exp(-j theta), coefficients with an 8-bit fraction
    return (i * kc + q * ks + 128) >> 8, (q * kc - i * ks + 128) >> 8
