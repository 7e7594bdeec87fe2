import numpy as np

from estimator import Estimator
from partition import Partition

SUBCARRIERS = 8
VERSION = 1
READY_DELAY = 4

# REGISTER MAP
ID = 0x00
CTRL = 0x04
SC_ENABLE = 0x08
FREQ_INIT = 0x0C
LOOP_GAIN = 0x10
GAIN_LO = 0x14
GAIN_HI = 0x18
STATUS = 0x20
FREQ_WORD = 0x24
PHASOR_SUM = 0x28
EST_LO = 0x2C
EST_HI = 0x30
ACTIVE_CTRL = 0x34
ACTIVE_LOOP = 0x38
ACTIVE_GAIN_LO = 0x3C
ACTIVE_GAIN_HI = 0x40

CONFIG_RESET = {
    CTRL: 0x00000000,
    SC_ENABLE: 0x000000FF,
    FREQ_INIT: 0x00000000,
    LOOP_GAIN: 0x00000008,
    GAIN_LO: 0x40404040,
    GAIN_HI: 0x40404040,
}
CONFIG_MASK = {
    CTRL: 0x00000003,
    SC_ENABLE: 0x000000FF,
    FREQ_INIT: 0x0000FFFF,
    LOOP_GAIN: 0x0000FFFF,
    GAIN_LO: 0xFFFFFFFF,
    GAIN_HI: 0xFFFFFFFF,
}
FINAL_REGISTERS = [STATUS, FREQ_WORD, PHASOR_SUM, EST_LO, EST_HI, ACTIVE_CTRL, ACTIVE_LOOP, ACTIVE_GAIN_LO, ACTIVE_GAIN_HI]


class CoreConfig:
    def __init__(self, values):
        self.values = dict(values)

    @property
    def run(self):
        return bool(self.values[CTRL] & 1)

    @property
    def loop_enable(self):
        return bool(self.values[CTRL] & 2)

    def enabled(self, subcarrier):
        return bool((self.values[SC_ENABLE] >> subcarrier) & 1)

    @property
    def freq_init(self):
        return self.values[FREQ_INIT] & 0xFFFF

    @property
    def ki(self):
        return self.values[LOOP_GAIN] & 0xFF

    @property
    def kp(self):
        return (self.values[LOOP_GAIN] >> 8) & 0xFF

    def gain(self, subcarrier):
        word = self.values[GAIN_LO] if subcarrier < 4 else self.values[GAIN_HI]
        return (word >> (8 * (subcarrier % 4))) & 0xFF


class MarfaCpr:
    def __init__(self, phases=8):
        self.phases = phases
        self.partitions = [Partition(phases) for _ in range(SUBCARRIERS)]
        self.estimator = Estimator(SUBCARRIERS)

        # DATA REGISTERS (no reset)
        self.in_data = [np.zeros((4, 4), dtype=np.int64) for _ in range(SUBCARRIERS)]

        # FABRIC SIDE
        self.registers = dict(CONFIG_RESET)
        self.config_dirty = True
        self.freq_load = True
        self.core_reset()

    # RESETS
    def core_reset(self):
        for partition in self.partitions:
            partition.reset()
        self.estimator.reset()
        self.in_valid = [False] * SUBCARRIERS
        self.out_valid = [False] * SUBCARRIERS
        # The reset opens every data gate, so the held output is not known afterwards.
        self.out_data = [None] * SUBCARRIERS
        self.core = CoreConfig(CONFIG_RESET)
        self.core_loaded = False
        self.ready = False
        self.ready_countdown = 0
        self.load_pending = False
        self.core_request = True

    def fabric_reset(self):
        self.registers = dict(CONFIG_RESET)
        self.config_dirty = True
        self.freq_load = True

    # AHB SIDE
    def write(self, offset, value):
        if offset not in CONFIG_MASK:
            raise ValueError(f"offset {offset:#05x} is not a writable register")
        self.registers[offset] = value & CONFIG_MASK[offset]
        self.config_dirty = True
        if offset == FREQ_INIT:
            self.freq_load = True

    def land(self):
        load = self.freq_load or self.core_request
        self.core = CoreConfig(self.registers)
        self.load_pending = load
        if self.core_request:
            self.ready_countdown = READY_DELAY
        self.config_dirty = False
        self.freq_load = False
        self.core_request = False
        self.core_loaded = True

    def settle(self):
        # A transfer lands as soon as the writes are done, and the core then
        # runs idle until READY. The bench starts traffic only after READY, so
        # the cycles that the crossing takes are not seen in the expect files.
        if self.config_dirty or self.core_request:
            self.land()
            self.idle(READY_DELAY)

    def read(self, offset):
        core = self.core.values
        if offset == ID:
            return 0x43500000 | (self.phases << 8) | VERSION
        if offset in CONFIG_MASK:
            return self.registers[offset]
        if offset == STATUS:
            return int(self.ready) | (int(self.config_dirty) << 1) | (int(self.core_loaded) << 2)
        if offset == FREQ_WORD:
            return self.estimator.broadcast & 0xFFFF
        if offset == PHASOR_SUM:
            return (self.estimator.last_sum_re & 0x7FF) | ((self.estimator.last_sum_im & 0x7FF) << 16)
        if offset in (EST_LO, EST_HI):
            first = 0 if offset == EST_LO else 4
            return sum(self.partitions[first + k].status_estimate << (8 * k) for k in range(4))
        if offset == ACTIVE_CTRL:
            return core[CTRL] | (core[SC_ENABLE] << 8) | (core[FREQ_INIT] << 16)
        if offset == ACTIVE_LOOP:
            return core[LOOP_GAIN]
        if offset == ACTIVE_GAIN_LO:
            return core[GAIN_LO]
        if offset == ACTIVE_GAIN_HI:
            return core[GAIN_HI]
        raise ValueError(f"offset {offset:#05x} is not in the register map")

    # CORE EDGE
    def step(self, sym_in_valid, sym_in_data):
        core = self.core
        word = self.estimator.broadcast
        phasor_valid = [p.phasor_valid for p in self.partitions]
        phasor_re = [p.phasor_re for p in self.partitions]
        phasor_im = [p.phasor_im for p in self.partitions]
        result_valid = [p.sym_out_valid for p in self.partitions]
        result_data = [p.sym_out_data for p in self.partitions]

        for k, partition in enumerate(self.partitions):
            partition.step(self.in_valid[k], self.in_data[k], word, core.gain(k))

        load = self.load_pending
        self.load_pending = False
        self.estimator.step(phasor_valid, phasor_re, phasor_im, core.ki, core.kp, core.loop_enable, load, core.freq_init)

        # OUTPUT BANK
        for k in range(SUBCARRIERS):
            self.out_valid[k] = result_valid[k]
            if result_valid[k]:
                self.out_data[k] = result_data[k]

        # INPUT BANK
        accept_all = self.ready and core.run
        for k in range(SUBCARRIERS):
            accept = bool(sym_in_valid[k]) and accept_all and core.enabled(k)
            self.in_valid[k] = accept
            if accept:
                self.in_data[k] = sym_in_data[k]

        # READY once the loaded word has passed F3, F4 and the partition word registers
        if self.ready_countdown:
            self.ready_countdown -= 1
            self.ready = self.ready_countdown == 0

    def idle(self, cycles):
        quiet = [False] * SUBCARRIERS
        for _ in range(cycles):
            self.step(quiet, self.in_data)

    def run(self, valid, data, drain=40, trace=None):
        """Clock the stimulus through and return the ports seen at every edge.

        Line t of the result is what the output ports show while stimulus line t
        is presented, so a group given on line n comes out on line n + 21.
        """
        cycles = len(valid) + drain
        out_valid = np.zeros((cycles, SUBCARRIERS), dtype=bool)
        out_data = np.zeros((cycles, SUBCARRIERS, 4, 4), dtype=np.int64)
        out_known = np.zeros((cycles, SUBCARRIERS), dtype=bool)
        quiet = np.zeros(SUBCARRIERS, dtype=bool)
        for t in range(cycles):
            for k in range(SUBCARRIERS):
                out_valid[t, k] = self.out_valid[k]
                if self.out_data[k] is not None:
                    out_data[t, k] = self.out_data[k]
                    out_known[t, k] = True
            if trace is not None:
                trace.record(t, self)
            if t < len(valid):
                self.step(valid[t], data[t])
            else:
                self.step(quiet, data[0])
        return out_valid, out_data, out_known


class Trace:
    """Per-edge record of the estimates, the broadcast word and the phasor reports."""

    def __init__(self, cycles):
        self.estimate = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
        self.word = np.zeros(cycles, dtype=np.int64)
        self.phasor_valid = np.zeros((cycles, SUBCARRIERS), dtype=bool)
        self.phasor_im = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
        self.fw_q = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)

    def record(self, t, top):
        if t >= len(self.word):
            return
        for k, partition in enumerate(top.partitions):
            self.estimate[t, k] = partition.estimate
            self.phasor_valid[t, k] = partition.phasor_valid
            self.phasor_im[t, k] = partition.phasor_im
            self.fw_q[t, k] = partition.fw_q
        self.word[t] = top.estimator.broadcast
