import numpy as np

import channel
import subsystem
from subsystem import MarfaCpr, SUBCARRIERS

LATENCY = 21


def configure(top, run=True, loop=True, freq_init=0, ki=16, kp=16, gains=(64,) * SUBCARRIERS, enable=0xFF):
    top.write(subsystem.SC_ENABLE, enable)
    top.write(subsystem.FREQ_INIT, freq_init & 0xFFFF)
    top.write(subsystem.LOOP_GAIN, ki | (kp << 8))
    top.write(subsystem.GAIN_LO, sum(g << (8 * k) for k, g in enumerate(gains[:4])))
    top.write(subsystem.GAIN_HI, sum(g << (8 * k) for k, g in enumerate(gains[4:])))
    top.write(subsystem.CTRL, int(run) | (int(loop) << 1))
    top.settle()


class Run:
    def __init__(self, phases, traffic, **settings):
        self.phases = phases
        self.traffic = traffic
        self.top = MarfaCpr(phases)
        configure(self.top, **settings)
        self.trace = subsystem.Trace(len(traffic.valid) + 40)
        self.out_valid, self.out_data, _ = self.top.run(traffic.valid, traffic.data, 40, self.trace)

    def quadrants(self, k):
        """Quarter turn of every output symbol of subcarrier k against the transmitted one (-1 for no match)."""
        return channel.output_quadrants(self.out_valid[:, k], self.out_data[:, k], self.traffic.tx[:, k],
                                        self.traffic.valid[:, k], LATENCY)

    def estimate_of(self, cycle, k):
        """Estimate applied to the outputs of a cycle (in the P9 register while the cycle is in P13)."""
        return int(self.trace.estimate[cycle + 15, k])

    def word(self):
        word = self.trace.word.astype(np.int64)
        return np.where(word >= 32768, word - 65536, word)


def full(cycles, subcarriers=SUBCARRIERS):
    return np.ones((cycles, subcarriers), dtype=bool)
