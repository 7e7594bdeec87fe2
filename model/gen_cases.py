#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

import numpy as np

import channel
import partition
import subsystem
import tables
from subsystem import MarfaCpr, SUBCARRIERS, CTRL, SC_ENABLE, FREQ_INIT, LOOP_GAIN, GAIN_LO, GAIN_HI

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

# The cases follow the test-phase count that the RTL is built with.
PACKAGE = (ROOT / "rtl" / "cpr_pkg.sv").read_text()
PHASES = int(re.search(r"TEST_PHASES\s*=\s*(\d+)", PACKAGE).group(1))
LATENCY = 21
DRAIN = 40
STATUS_WAIT = 200
NOISE = 2.0
NOMINAL = 64


def word_turns(word):
    return word / 65536


def gain_words(gains):
    low = sum(g << (8 * k) for k, g in enumerate(gains[:4]))
    high = sum(g << (8 * k) for k, g in enumerate(gains[4:]))
    return low, high


def config(run=True, loop=True, enable=0xFF, freq_init=0, ki=16, kp=16, gains=(NOMINAL,) * SUBCARRIERS):
    low, high = gain_words(list(gains))
    return [
        (SC_ENABLE, enable),
        (FREQ_INIT, freq_init & 0xFFFF),
        (LOOP_GAIN, ki | (kp << 8)),
        (GAIN_LO, low),
        (GAIN_HI, high),
        (CTRL, int(run) | (int(loop) << 1)),
    ]


class Result:
    def __init__(self, top, traffic, writes):
        self.traffic = traffic
        self.writes = writes
        self.trace = subsystem.Trace(len(traffic.valid) + DRAIN)
        self.out_valid, self.out_data, self.out_known = top.run(traffic.valid, traffic.data, DRAIN, self.trace)
        top.idle(STATUS_WAIT)
        self.final = [(offset, top.read(offset)) for offset in subsystem.FINAL_REGISTERS]

    def quadrants(self, k, cycles=None):
        valid = self.traffic.valid[:, k].copy()
        if cycles is not None:
            mask = np.zeros_like(valid)
            mask[cycles] = True
            valid &= mask
        return channel.output_quadrants(self.out_valid[:, k], self.out_data[:, k], self.traffic.tx[:, k], valid, LATENCY)

    def locked_quadrant(self, k, cycles=None):
        """The single quadrant of every output symbol, or None."""
        found = np.unique(self.quadrants(k, cycles))
        return int(found[0]) if len(found) == 1 and found[0] >= 0 else None


def simulate(top, writes, traffic, reset=None):
    if reset == "core_reset":
        top.core_reset()
    elif reset == "fabric_reset":
        top.fabric_reset()
    for offset, value in writes:
        top.write(offset, value)
    top.settle()
    return Result(top, traffic, writes)


# FILE WRITERS
def bus_lines(flags, coords):
    raw = (coords & 0xFF).astype(np.uint8).reshape(len(flags), 16)[:, ::-1]
    return [f"{flag:x}{row.tobytes().hex()}\n" for flag, row in zip(flags, raw)]


def write_folder(folder, result, meta, start):
    folder.mkdir(parents=True, exist_ok=True)
    traffic = result.traffic
    with open(folder / "config.txt", "w") as f:
        f.writelines(f"{offset:03x} {value:08x}\n" for offset, value in result.writes)
    for k in range(SUBCARRIERS):
        with open(folder / f"stim_{k}.hex", "w") as f:
            f.writelines(bus_lines(traffic.valid[:, k].astype(int), traffic.data[:, k]))
        flags = np.where(result.out_valid[:, k], 1, np.where(result.out_known[:, k], 2, 0))
        data = np.where((flags > 0)[:, None, None], result.out_data[:, k], 0)
        with open(folder / f"expect_{k}.hex", "w") as f:
            f.writelines(bus_lines(flags, data))
    with open(folder / "final.txt", "w") as f:
        f.writelines(f"{offset:03x} {value:08x}\n" for offset, value in result.final)
    lines = [f"cycles {len(traffic.valid)}", f"test_phases {PHASES}", f"start {start}"]
    lines += [f"{key} {value}" for key, value in meta]
    with open(folder / "meta.txt", "w") as f:
        f.write("\n".join(lines) + "\n")


def write_case(name, segments, meta):
    folder = CASES_DIR / name
    if folder.exists():
        shutil.rmtree(folder)
    command = ("generator", f"python3 model/gen_cases.py {name}")
    if len(segments) == 1:
        result, start, extra = segments[0]
        write_folder(folder, result, [command] + meta + extra, start)
        return
    folder.mkdir(parents=True)
    total = sum(len(result.traffic.valid) for result, _, _ in segments)
    lines = [f"cycles {total}", f"test_phases {PHASES}", f"segments {len(segments)}", " ".join(command)]
    lines += [f"{key} {value}" for key, value in meta]
    (folder / "meta.txt").write_text("\n".join(lines) + "\n")
    for index, (result, start, extra) in enumerate(segments):
        write_folder(folder / f"seg{index}", result, [command] + extra, start)


def channel_meta(amplitude, phase, frequency_word, noise=NOISE):
    return [
        ("amplitude", " ".join(str(a) for a in amplitude)),
        ("carrier_phase_turns", " ".join(f"{p:.6f}" for p in phase)),
        ("frequency_offset_word", frequency_word),
        ("frequency_offset_turns_per_symbol", f"{word_turns(frequency_word):.8f}"),
        ("noise_lsb_rms_per_coordinate", noise),
    ]


def require(condition, message):
    if not condition:
        sys.exit(f"gen_cases: {message}")


def require_locked(name, result, subcarriers=range(SUBCARRIERS), cycles=None):
    quadrants = []
    for k in subcarriers:
        quadrant = result.locked_quadrant(k, cycles)
        require(quadrant is not None, f"{name}: subcarrier {k} does not hold one quadrant")
        quadrants.append(quadrant)
    return quadrants


def spread_phases(base, spacing=0.173):
    return [(base + spacing * k) % 1.0 for k in range(SUBCARRIERS)]


# CASES
def case_workload():
    cycles = 1600
    amplitude = [NOMINAL] * SUBCARRIERS
    phase = spread_phases(0.05)
    offset = 16
    traffic = channel.Traffic(101, np.ones((cycles, SUBCARRIERS), dtype=bool), amplitude, phase, word_turns(offset))
    result = simulate(MarfaCpr(PHASES), config(freq_init=0, ki=16, kp=16), traffic)
    quadrants = require_locked("workload", result)
    meta = channel_meta(amplitude, phase, offset) + [
        ("valid_pattern", "full rate on every subcarrier"),
        ("loop", "LOOP_EN 1 KI 16 KP 16 FREQ_INIT 0"),
        ("output_quadrant", " ".join(map(str, quadrants))),
    ]
    return [(result, "core_reset", [])], meta


def case_gaps():
    rng = np.random.default_rng(202)
    gapped = 500
    burst = 200
    idle = 100
    second = 300
    pause_count = 6
    pause_burst = 50
    tail = 60
    pauses = [int(rng.integers(20, 41)) for _ in range(pause_count)]

    # Every subcarrier sits one estimate step (1/32 turn) from its neighbour, so
    # before every pause the eight estimates cover every index 0 to 7.
    step_turns = 1 / (4 * PHASES)
    phase = [k * step_turns for k in range(SUBCARRIERS)]
    jump = 3 * step_turns + 0.25

    second_start = gapped + burst + idle
    pause_start = second_start + second
    cycles = pause_start + pause_count * pause_burst + sum(pauses) + tail + 2 * SUBCARRIERS
    valid = np.zeros((cycles, SUBCARRIERS), dtype=bool)
    pause_windows = []
    for k in range(SUBCARRIERS):
        valid[:gapped, k] = channel.single_gaps(rng, gapped, 0.2)
        valid[gapped:gapped + burst, k] = True
        valid[second_start:pause_start, k] = True
        c = pause_start
        windows = []
        # Pauses are staggered by two cycles per subcarrier.
        stagger = 2 * k
        valid[c:c + stagger, k] = True
        c += stagger
        for length in pauses:
            valid[c:c + pause_burst, k] = True
            c += pause_burst
            windows.append((c, c + length))
            c += length
        valid[c:c + tail, k] = True
        pause_windows.append(windows)

    offset = 40
    steps = [[(second_start, jump)] for _ in range(SUBCARRIERS)]
    amplitude = [NOMINAL] * SUBCARRIERS
    traffic = channel.Traffic(203, valid, amplitude, phase, word_turns(offset), steps)
    result = simulate(MarfaCpr(PHASES), config(freq_init=offset, ki=16, kp=16), traffic)

    # CHECKS AGAINST THE TRANSMITTED SYMBOLS
    require_locked("gaps first bursts", result, cycles=np.arange(0, second_start))
    after_jump = require_locked("gaps second burst and pauses", result, cycles=np.arange(second_start + 10, cycles))
    for number in range(pause_count):
        indices = set()
        for k in range(SUBCARRIERS):
            start, _ = pause_windows[k][number]
            last = np.flatnonzero(valid[:start, k])[-1]
            indices.add(int(result.trace.estimate[last + 15, k]) % PHASES)
        require(indices == set(range(PHASES)), f"gaps: pause {number} does not see every index ({sorted(indices)})")

    meta = channel_meta(amplitude, phase, offset) + [
        ("valid_pattern", f"single-cycle gaps at 0.2 for {gapped} cycles, burst {burst}, idle {idle}, burst {second}, "
                          f"then {pause_count} pauses after bursts of {pause_burst}, staggered 2 cycles per subcarrier"),
        ("pause_lengths", " ".join(map(str, pauses))),
        ("carrier_phase_step", f"cycle {second_start} plus {jump:.6f} turns on every subcarrier"),
        ("loop", f"LOOP_EN 1 KI 16 KP 16 FREQ_INIT {offset}"),
        ("pause_indices", "every pause sees the estimate at each index 0 to 7 over the subcarriers"),
        ("output_quadrant_after_step", " ".join(map(str, after_jump))),
    ]
    return [(result, "core_reset", [])], meta


def case_amplitude():
    cycles = 1200
    amplitude = [64, 77, 51, 77, 51, 64, 77, 51]
    gains = [64, 53, 80, 64, 64, 64, 53, 80]
    compensated = [k for k in range(SUBCARRIERS) if amplitude[k] == NOMINAL or gains[k] != NOMINAL]
    phase = spread_phases(0.11)
    offset = 16
    traffic = channel.Traffic(303, np.ones((cycles, SUBCARRIERS), dtype=bool), amplitude, phase, word_turns(offset))
    result = simulate(MarfaCpr(PHASES), config(freq_init=0, ki=16, kp=16, gains=gains), traffic)
    quadrants = require_locked("amplitude", result, compensated)
    seen = []
    for k in range(SUBCARRIERS):
        if k not in compensated:
            values, counts = np.unique(result.quadrants(k), return_counts=True)
            seen.append(f"{k}: " + ", ".join(f"{'none' if v < 0 else 'q' + str(v)} {c}" for v, c in zip(values, counts)))
    meta = channel_meta(amplitude, phase, offset) + [
        ("gain", " ".join(map(str, gains))),
        ("gain_compensated", " ".join(map(str, [k for k in compensated if amplitude[k] != NOMINAL]))),
        ("gain_left_at_64", " ".join(map(str, [k for k in range(SUBCARRIERS) if gains[k] == NOMINAL and amplitude[k] != NOMINAL]))),
        ("locked_subcarriers", " ".join(map(str, compensated))),
        ("output_quadrant_locked", " ".join(map(str, quadrants))),
        ("uncompensated_symbols_by_quadrant", "; ".join(seen)),
        ("note", "a symbol counts for a quadrant within 22.5 degrees of it, so a 45 degree lock shows as none"),
    ]
    return [(result, "core_reset", [])], meta


def frequency_case(name, seed, cycles, offset, freq_init, ki, kp, settle_cycles):
    amplitude = [NOMINAL] * SUBCARRIERS
    phase = spread_phases(0.29)
    traffic = channel.Traffic(seed, np.ones((cycles, SUBCARRIERS), dtype=bool), amplitude, phase, word_turns(offset))
    result = simulate(MarfaCpr(PHASES), config(freq_init=freq_init, ki=ki, kp=kp), traffic)
    quadrants = require_locked(name, result)
    word = result.trace.word
    settled = word[settle_cycles:cycles].astype(np.int64)
    settled = np.where(settled >= 32768, settled - 65536, settled)
    mean_error = abs(float(settled.mean()) - offset)
    peak_error = int(np.max(np.abs(settled - offset)))
    require(mean_error <= 1, f"{name}: mean word is {mean_error:.2f} LSB from the offset after cycle {settle_cycles}")
    meta = channel_meta(amplitude, phase, offset) + [
        ("loop", f"LOOP_EN 1 KI {ki} KP {kp} FREQ_INIT {freq_init}"),
        ("word_after_cycle", f"{settle_cycles} mean error {mean_error:.2f} LSB, peak error {peak_error} LSB"),
        ("output_quadrant", " ".join(map(str, quadrants))),
    ]
    return [(result, "core_reset", [])], meta


def case_freq_min_gain():
    return frequency_case("freq_min_gain", 404, 4000, 64, 0, 1, 0, 3000)


def case_freq_max_gain():
    return frequency_case("freq_max_gain", 505, 2000, 64, 0, 32, 64, 300)


def case_freq_init():
    return frequency_case("freq_init", 606, 1000, 1024, 1024, 8, 0, 0)


def case_reset_core():
    first = 600
    second = 600
    amplitude = [NOMINAL] * SUBCARRIERS
    phase = spread_phases(0.37)
    offset = 16
    traffic = channel.Traffic(707, np.ones((first + second, SUBCARRIERS), dtype=bool), amplitude, phase, word_turns(offset))
    top = MarfaCpr(PHASES)
    seg0 = simulate(top, config(freq_init=0, ki=16, kp=16), traffic.cut(0, first))
    require_locked("reset_core seg0", seg0)

    # Only the changed registers are written. The rest reaches the core through
    # the replay that follows the core reset.
    writes = [(FREQ_INIT, offset), (LOOP_GAIN, 4 | (8 << 8)), (SC_ENABLE, 0xDF)]
    seg1 = simulate(top, writes, traffic.cut(first, first + second), "core_reset")
    enabled = [k for k in range(SUBCARRIERS) if k != 5]
    require_locked("reset_core seg1", seg1, enabled)
    require(not seg1.out_valid[:, 5].any(), "reset_core: disabled subcarrier 5 gives output")
    meta = channel_meta(amplitude, phase, offset) + [
        ("reset", "core_rst_n low for 8 core cycles after seg0 drains"),
        ("seg1_config", "only the changed registers are written, the others keep their seg0 values"),
    ]
    return [
        (seg0, "core_reset", [("loop", "LOOP_EN 1 KI 16 KP 16 FREQ_INIT 0")]),
        (seg1, "core_reset", [("loop", f"LOOP_EN 1 KI 4 KP 8 FREQ_INIT {offset}"),
                              ("disabled_subcarriers", "5 (valid input is presented and must be ignored)")]),
    ], meta


def case_reset_fabric():
    first = 600
    second = 600
    amplitude = [NOMINAL] * SUBCARRIERS
    phase = spread_phases(0.43)
    offset = 16
    traffic = channel.Traffic(808, np.ones((first + second, SUBCARRIERS), dtype=bool), amplitude, phase, word_turns(offset))
    top = MarfaCpr(PHASES)
    seg0 = simulate(top, config(freq_init=0, ki=16, kp=16), traffic.cut(0, first))
    before = require_locked("reset_fabric seg0", seg0)

    gains = [64, 64, 66, 64, 62, 64, 64, 64]
    seg1 = simulate(top, config(freq_init=offset, ki=8, kp=0, gains=gains), traffic.cut(first, first + second), "fabric_reset")
    after = require_locked("reset_fabric seg1", seg1)
    require(before == after, "reset_fabric: the quadrant changed across the fabric reset")
    meta = channel_meta(amplitude, phase, offset) + [
        ("reset", "ahb_hresetn low for 8 hclk cycles after seg0 drains"),
        ("output_quadrant", " ".join(map(str, after)) + " (the same in both segments)"),
    ]
    return [
        (seg0, "core_reset", [("loop", "LOOP_EN 1 KI 16 KP 16 FREQ_INIT 0")]),
        (seg1, "fabric_reset", [("loop", f"LOOP_EN 1 KI 8 KP 0 FREQ_INIT {offset}"),
                                ("gain", " ".join(map(str, gains)))]),
    ], meta


def case_idle():
    cycles = 400
    traffic = channel.Traffic(909, np.zeros((cycles, SUBCARRIERS), dtype=bool), [NOMINAL] * SUBCARRIERS,
                              [0.0] * SUBCARRIERS, 0.0)
    traffic.data[:] = 0
    result = simulate(MarfaCpr(PHASES), config(freq_init=16, ki=16, kp=16), traffic)
    require(not result.out_valid.any(), "idle: output valid without input")
    meta = [("valid_pattern", "no valid input, data held at 0"), ("loop", "LOOP_EN 1 KI 16 KP 16 FREQ_INIT 16")]
    return [(result, "core_reset", [])], meta


class Coordinates:
    """Stimulus given as raw bus coordinates, with no transmitted symbols to check against."""

    def __init__(self, valid, data):
        self.valid = np.asarray(valid, dtype=bool)
        self.data = np.asarray(data, dtype=np.int64)
        self.tx = np.zeros_like(self.data)


def lattice_amplitude(gain):
    """Input amplitude that the gain stage turns into exactly one lattice unit, or None."""
    amplitude = tables.rnd(NOMINAL * NOMINAL / gain)
    exact = all((sign * amplitude * gain + 32) >> 6 == sign * NOMINAL for sign in (1, -1))
    return amplitude if exact and amplitude <= 127 else None


def test_points(coords, gain, phase):
    """P4 coordinates at every test phase of scored symbols, given the frequency phase that they see."""
    scaled = (np.asarray(coords, dtype=np.int64) * gain + 32) >> 6
    index = tables.trig_index(phase)
    rotated = partition.rotate_symbols(scaled, np.array(tables.cos_table()[index]), np.array(tables.sin_table()[index]))
    test = partition.rotate_symbols(rotated[..., None, :], tables.test_cos(PHASES), tables.test_sin(PHASES))
    return test & 0x7F


def symbol_scores(coords, gain, phase):
    return partition.d4_score(test_points(coords, gain, phase))


def close_largest(coords, gain, phase):
    """Test phases at which the parity is odd and the two largest rounding errors differ by one."""
    u = (test_points(coords, gain, phase) + 32) & 127
    odd = (((u >> 6) & 1).sum(axis=-1) & 1).astype(bool)
    magnitude = np.sort(np.abs((u & 63) - 32), axis=-1)
    return (odd & (magnitude[..., 3] - magnitude[..., 2] == 1)).sum(axis=-1)


def scoring_coordinates():
    block = 125
    kinds = ["uniform", "close", "lattice", "close"] * 3
    cycles = block * len(kinds)
    candidates = 64
    gains = [128, 40, 91, 57, 196, 255, 48, 151]

    # The word 0x4000 is a quarter turn per symbol, so symbols 0 and 2 always see
    # frequency phases of 0 and a half turn, which keep lattice points exact.
    freq_init = 0x4000
    phase0 = 0
    phase2 = 0x8000

    rng = np.random.default_rng(1001)
    valid = np.ones((cycles, SUBCARRIERS), dtype=bool)
    data = rng.integers(-128, 128, size=(cycles, SUBCARRIERS, 4, 4))
    kind = np.repeat(kinds, block)
    amplitudes = []
    window_gaps = []
    for k, gain in enumerate(gains):
        # Lattice blocks: every coordinate is 0 or one lattice unit either way after the
        # gain stage. Half of these points have odd parity with every rounding error at 0.
        amplitude = lattice_amplitude(gain)
        require(amplitude is not None, f"scoring: gain {gain} of subcarrier {k} has no exact lattice amplitude")
        amplitudes.append(amplitude)
        lattice = kind == "lattice"
        data[lattice, k] = rng.integers(-1, 2, size=(int(lattice.sum()), 4, 4)) * amplitude

        # Close blocks: one scored symbol of every cycle is the one of a set of uniform
        # candidates that leaves the two smallest window sums nearest each other, so that
        # a score off by one step of the odd-parity correction moves the minimum. The
        # other is the candidate whose largest rounding error wins by one at the most
        # test phases. The two symbols swap roles from one close block to the next.
        phases = {0: phase0, 2: phase2}
        gaps = []
        for number, first in enumerate(np.flatnonzero(kind == "close")[::block]):
            rows = np.arange(first, first + block)
            chosen, other = (0, 2) if number % 2 == 0 else (2, 0)
            choices = rng.integers(-128, 128, size=(block, candidates, 4))
            best = np.argmax(close_largest(choices, gain, phases[other]), axis=1)
            data[rows, k, other] = choices[np.arange(block), best]
            scores = {symbol: symbol_scores(data[:, k, symbol], gain, phases[symbol]) for symbol in phases}
            for c in rows:
                # Window ending with the pair of symbol 2 of cycle last-1 and symbol 0 of cycle last
                last = c if chosen == 0 else c + 1
                held = scores[2][last - 8:last].sum(axis=0) + scores[0][last - 7:last + 1].sum(axis=0) - scores[chosen][c]
                choices = rng.integers(-128, 128, size=(candidates, 4))
                candidate_scores = symbol_scores(choices, gain, phases[chosen])
                ordered = np.sort(held[None, :] + candidate_scores, axis=1)
                best = int(np.argmin(ordered[:, 1] - ordered[:, 0]))
                data[c, k, chosen] = choices[best]
                scores[chosen][c] = candidate_scores[best]
                gaps.append(int(ordered[best, 1] - ordered[best, 0]))
        window_gaps.append(gaps)

    traffic = Coordinates(valid, data)
    result = simulate(MarfaCpr(PHASES), config(loop=False, freq_init=freq_init, ki=32, kp=64, gains=gains), traffic)

    steps = np.diff(result.trace.estimate[15:cycles + 15], axis=0)
    moves = set((((steps + 2 * PHASES) % (4 * PHASES)) - 2 * PHASES).flatten().tolist())
    require(moves >= set(tables.step_range(PHASES)), f"scoring: estimate steps {sorted(moves)} miss a step size")
    gaps = np.array(window_gaps)
    extra = [
        ("data", f"blocks of {block} cycles in the order {' '.join(kinds[:4])}, repeated"),
        ("uniform", "uniform 8-bit coordinates"),
        ("lattice", "coordinates of 0 or plus or minus the lattice amplitude"),
        ("close", f"one scored symbol chosen from {candidates} uniform candidates for the smallest gap between "
                  "the two smallest window sums, the other for the most test phases whose largest error wins by "
                  "one, symbols 0 and 2 swapping roles from block to block"),
        ("close_gap", f"{np.mean(gaps == 0):.2f} of close windows tie, {np.mean(gaps < 8):.2f} are within 8"),
        ("gain", " ".join(map(str, gains))),
        ("lattice_amplitude", " ".join(map(str, amplitudes))),
        ("loop", f"LOOP_EN 0 KI 32 KP 64 FREQ_INIT {freq_init}"),
        ("checks", "bit-exact only, there are no transmitted symbols"),
    ]
    return result, extra


# Each event is (cycle, {subcarrier: test-phase steps}), a step being 15 degrees at 6
# phases. The phasors of one event add up to a sum near zero, so the loop keeps its
# word and the other estimates stay put, while a wrong table entry leaves a sum that
# moves the word. Three steps are half a quarter turn, which the unwrap takes as -3.
PHASE_STEP_EVENTS = [
    (150, {0: 1, 1: -1}),
    (300, {0: -1, 2: 1}),
    (450, {0: 2, 3: -2}),
    (600, {0: -2, 4: 2}),
    (750, {0: 3, 5: 2, 6: 1}),
]


# PHASOR_SUM keeps the sum of the last reports, and it is the only place where PH_RE is
# seen. A closing step just before the end of traffic puts these steps into the last
# report of subcarriers 0 to 4, so that every PH_RE entry other than 0 enters that sum.
# The last window holds only the nine scored symbols up to the end, so the step has to
# start at symbol 2 of a cycle to be taken on the last cycle and not one earlier.
CLOSING_STEPS = {0: -2, 1: -1, 2: 1, 3: 2, 4: 3}
CLOSING_WINDOW = 6
CLOSING_SYMBOL = 2


def traffic_with_steps(seed, valid, amplitude, phase, frequency, steps, inner_steps):
    """channel.Traffic, with inner_steps[k] as (cycle, symbol, turns) jumps that start inside a cycle."""
    rng = np.random.default_rng(seed)
    traffic = object.__new__(channel.Traffic)
    traffic.valid = np.asarray(valid, dtype=bool)
    cycles, subcarriers = traffic.valid.shape
    traffic.tx = np.zeros((cycles, subcarriers, channel.SYMBOLS, 4), dtype=np.int64)
    traffic.data = np.zeros((cycles, subcarriers, channel.SYMBOLS, 4), dtype=np.int64)
    for k in range(subcarriers):
        traffic.tx[:, k] = channel.dp_qpsk(rng, cycles)
        turns = channel.symbol_phase(traffic.valid[:, k], phase[k], frequency, steps[k])
        for cycle, symbol, jump in inner_steps[k]:
            turns[cycle, symbol:] += jump
            turns[cycle + 1:] += jump
        traffic.data[:, k] = channel.receive(rng, traffic.tx[:, k], traffic.valid[:, k], amplitude[k], turns, NOISE)
    return traffic


def last_report(result, k):
    reports = np.flatnonzero(result.trace.phasor_valid[:, k])
    return int(reports[-1]) if len(reports) else None


def scoring_phase_steps():
    cycles = 900
    grid = 4 * PHASES
    half = PHASES // 2
    phase = [((5 * k + 2) % grid) / grid for k in range(SUBCARRIERS)]
    offset = 100
    ki = 32
    kp = 64
    amplitude = [NOMINAL] * SUBCARRIERS
    phasor_re = tables.phasor_re(PHASES)
    phasor_im = tables.phasor_im(PHASES)

    def run(closing):
        steps = [[] for _ in range(SUBCARRIERS)]
        for cycle, moves in PHASE_STEP_EVENTS:
            for k, move in moves.items():
                steps[k].append((cycle, move / grid))
        inner_steps = [[] for _ in range(SUBCARRIERS)]
        for k, cycle in closing.items():
            inner_steps[k].append((cycle, CLOSING_SYMBOL, CLOSING_STEPS[k] / grid))
        valid = np.ones((cycles, SUBCARRIERS), dtype=bool)
        traffic = traffic_with_steps(1002, valid, amplitude, phase, word_turns(offset), steps, inner_steps)
        return simulate(MarfaCpr(PHASES), config(freq_init=offset, ki=ki, kp=kp), traffic)

    def closing_delta(result, k):
        report = last_report(result, k)
        if report is None:
            return None
        step = int(result.trace.estimate[report - 1, k]) - int(result.trace.estimate[report - 2, k])
        return ((step + half) % grid) - half

    # Whether the truncated windows at the end take a step one cycle early or late depends
    # on the scores, so each subcarrier gets the latest start that gives its step.
    closing = {}
    for cycle in range(cycles - 1, cycles - 1 - CLOSING_WINDOW, -1):
        trial = run({k: cycle for k in CLOSING_STEPS})
        for k, move in CLOSING_STEPS.items():
            if k not in closing and closing_delta(trial, k) == ((move + half) % PHASES) - half:
                closing[k] = cycle
    missing = sorted(set(CLOSING_STEPS) - set(closing))
    require(not missing, f"scoring: no start of the closing step found for subcarriers {missing}")
    result = run(closing)

    # CHECKS AGAINST THE MODEL
    # The window of cycle c is centred on symbol 4c+1, so a step that starts at symbol 0
    # of cycle c0 is first seen in the estimate of cycle c0. That estimate is in the P9
    # register 15 lines after the cycle enters, and its phasor report one line later.
    phasor_im = tables.phasor_im(PHASES)
    estimate = result.trace.estimate
    lines = []
    for number, (cycle, moves) in enumerate(PHASE_STEP_EVENTS):
        seen = cycle + 15
        report = seen + 1
        parts = []
        for k, move in moves.items():
            delta = ((move + half) % PHASES) - half
            before = estimate[seen - 8:seen, k]
            after = estimate[seen:seen + 8, k]
            require(len(set(before)) == 1 and len(set(after)) == 1,
                    f"scoring: subcarrier {k} estimate moves more than once near cycle {cycle}")
            require((int(after[0]) - int(before[0])) % grid == delta % grid,
                    f"scoring: subcarrier {k} steps {int(after[0]) - int(before[0])} at cycle {cycle}, expected {delta}")
            require(result.trace.phasor_valid[report, k] and result.trace.phasor_im[report, k] == phasor_im[delta],
                    f"scoring: subcarrier {k} reports {result.trace.phasor_im[report, k]} for the step at cycle {cycle}")
            parts.append(f"subcarrier {k} {move * 90 / PHASES:+g} degrees, estimate {int(before[0])} to {int(after[0])} "
                         f"(step {delta:+d}, phasor_im {phasor_im[delta]})")
        total = sum(phasor_im[((move + half) % PHASES) - half] for move in moves.values())
        lines.append((f"phase_step_{number}", f"cycle {cycle}, new estimate from cycle {cycle}, first output line "
                                              f"{cycle + LATENCY}: " + "; ".join(parts) + f"; phasor_im sum {total}"))

    # Closing steps: the last report of each subcarrier, and their sum in PHASOR_SUM
    deltas = []
    for k in range(SUBCARRIERS):
        delta = closing_delta(result, k)
        target = ((CLOSING_STEPS[k] + half) % PHASES) - half if k in CLOSING_STEPS else 0
        require(delta == target, f"scoring: the last report of subcarrier {k} has step {delta}, expected {target}")
        require(result.trace.phasor_im[last_report(result, k), k] == phasor_im[delta],
                f"scoring: the last report of subcarrier {k} is not PH_IM[{delta}]")
        deltas.append(delta)
    require(len({last_report(result, k) for k in range(SUBCARRIERS)}) == 1, "scoring: the last reports are not in one cycle")
    final = dict(result.final)
    expected_sum = ((sum(phasor_im[d] for d in deltas) & 0x7FF) << 16) | (sum(phasor_re[d] for d in deltas) & 0x7FF)
    require(final[subsystem.PHASOR_SUM] == expected_sum,
            f"scoring: PHASOR_SUM reads {final[subsystem.PHASOR_SUM]:08x}, the tables give {expected_sum:08x}")
    parts = [f"subcarrier {k} {CLOSING_STEPS[k] * 90 / PHASES:+g} degrees from symbol {CLOSING_SYMBOL} of cycle {closing[k]}"
             for k in sorted(closing)]
    parts.append(f"last report steps {' '.join(map(str, deltas))}, PHASOR_SUM {expected_sum:08x}")
    lines.append(("closing_steps", "; ".join(parts)))

    # CHECKS AGAINST THE TRANSMITTED SYMBOLS
    # Between steps every output holds one quadrant. Across a step of half a quarter
    # turn the output turns by a quadrant, because the estimate moves the other way.
    # The closing steps come too late for the estimates to follow them.
    quadrants = []
    for k in range(SUBCARRIERS):
        moves = [(cycle, event[k]) for cycle, event in PHASE_STEP_EVENTS if k in event]
        bounds = [0] + [cycle for cycle, _ in moves] + [closing.get(k, cycles)]
        held = [require_locked("scoring phase steps", result, [k], np.arange(a, b))[0] for a, b in zip(bounds, bounds[1:])]
        for (cycle, move), a, b in zip(moves, held, held[1:]):
            delta = ((move + half) % PHASES) - half
            require(b == (a + (move - delta) // PHASES) % 4,
                    f"scoring: subcarrier {k} output quadrant {a} to {b} across the step at cycle {cycle}")
        quadrants.append("-".join(map(str, held)))

    changes = int(np.count_nonzero(np.diff(result.trace.word)))
    extra = channel_meta(amplitude, phase, offset) + [
        ("loop", f"LOOP_EN 1 KI {ki} KP {kp} FREQ_INIT {offset}"),
        ("word_changes", changes),
        ("output_quadrants_between_steps", " ".join(quadrants)),
    ] + lines
    return result, extra


def case_scoring():
    coordinates, coordinates_meta = scoring_coordinates()
    phase_steps, phase_steps_meta = scoring_phase_steps()
    meta = [("seg0", "random coordinates for the D4 scores"), ("seg1", "DP-QPSK with directed carrier phase steps")]
    return [(coordinates, "core_reset", coordinates_meta), (phase_steps, "core_reset", phase_steps_meta)], meta


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "amplitude": case_amplitude,
    "freq_min_gain": case_freq_min_gain,
    "freq_max_gain": case_freq_max_gain,
    "freq_init": case_freq_init,
    "reset_core": case_reset_core,
    "reset_fabric": case_reset_fabric,
    "idle": case_idle,
    "scoring": case_scoring,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default: " + " ".join(CASES))
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error("unknown case " + " ".join(unknown))
    for name in args.cases or CASES:
        segments, meta = CASES[name]()
        write_case(name, segments, meta)
        print(f"{name}: {sum(len(r.traffic.valid) for r, _, _ in segments)} cycles")


if __name__ == "__main__":
    main()
