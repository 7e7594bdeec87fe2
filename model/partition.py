import numpy as np

import tables

STAGES = 19                 # P0 to P18
WINDOW_PAIRS = 8
SRAM_WORDS = 64
SRAM_DISTANCE = 14          # read address trails the write pointer
SCORED = [0, 2]             # symbols that are scored


def rotate_symbols(coords, kc, ks):
    i = coords[..., 0::2]
    q = coords[..., 1::2]
    ri, rq = tables.rotate(i, q, kc[..., None], ks[..., None])
    out = np.empty(ri.shape[:-1] + (4,), dtype=np.int64)
    out[..., 0::2] = ri
    out[..., 1::2] = rq
    return out


def d4_score(coords):
    u = (coords + 32) & 127
    parity = (u >> 6) & 1
    error = (u & 63) - 32
    distance = (error * error).sum(axis=-1)
    odd = (parity.sum(axis=-1) & 1).astype(bool)

    # odd parity flips the coordinate with the largest error, lowest index on a tie
    magnitude = np.abs(error)
    worst = np.take_along_axis(magnitude, magnitude.argmax(axis=-1)[..., None], axis=-1)[..., 0]
    distance = np.where(odd, distance - worst * worst + (64 - worst) ** 2, distance)
    return distance >> 4


class Partition:
    def __init__(self, phases=8):
        self.phases = phases
        self.half = phases // 2
        self.estimate_steps = 4 * phases
        self.cos = tables.cos_table()
        self.sin = tables.sin_table()
        self.test_cos = tables.test_cos(phases)
        self.test_sin = tables.test_sin(phases)
        self.angle = tables.angle_table(phases)
        self.phasor_re_table = tables.phasor_re(phases)
        self.phasor_im_table = tables.phasor_im(phases)

        # DATA REGISTERS (no reset)
        self.stage = [None] * STAGES
        self.stage[0] = np.zeros((4, 4), dtype=np.int64)
        self.sram = np.zeros((SRAM_WORDS, 4, 4), dtype=np.int64)
        self.sram_out = np.zeros((4, 4), dtype=np.int64)

        self.fw_q = 0
        self.gain_q = 0
        self.reset_q = False
        self.reset()

    def reset(self):
        # CONTROL REGISTERS
        self.valid = [False] * STAGES
        self.acc = 0
        self.prev2 = np.zeros(self.phases, dtype=np.int64)
        self.history = np.zeros((WINDOW_PAIRS, self.phases), dtype=np.int64)
        self.window = np.zeros(self.phases, dtype=np.int64)
        self.window_valid = False
        self.minimum = 0
        self.minimum_valid = False
        self.estimate = 0
        self.step_delta = 0
        self.estimate_valid = False
        self.phasor_valid = False
        self.phasor_re = 0
        self.phasor_im = 0
        self.phasor_last_valid = False
        self.write_pointer = 0
        self.fw_q = 0

    # PORTS SEEN BEFORE THE EDGE
    @property
    def sym_out_valid(self):
        return self.valid[18]

    @property
    def sym_out_data(self):
        return self.stage[18]["out"] if self.stage[18] is not None else None

    @property
    def status_estimate(self):
        quadrant, index = divmod(self.estimate, self.phases)
        return (quadrant << 4) | index

    @property
    def root_enable(self):
        return self.reset_q or any(self.valid)

    def step(self, in_valid, in_data, freq_word, gain, srst_n=True):
        if self.reset_q:
            self.reset()
        elif self.root_enable:
            self._root_edge()

        # FREE BRANCH
        self.valid[0] = bool(in_valid) and srst_n and not self.reset_q
        if in_valid:
            self.stage[0] = np.asarray(in_data, dtype=np.int64).reshape(4, 4)
        self.fw_q = freq_word & tables.PHASE_MASK
        self.gain_q = gain & 0xFF
        self.reset_q = not srst_n

    def _root_edge(self):
        valid = self.valid
        stage = self.stage

        # OUTPUT STAGES
        if valid[17]:
            stage[18] = {"out": stage[17]["out"]}
        if valid[16]:
            s = stage[16]
            rotated = rotate_symbols(s["raw"], s["kc"], s["ks"])
            stage[17] = {"out": np.clip(rotated, -128, 127)}
        if valid[15]:
            s = stage[15]
            stage[16] = {"kc": s["kc"], "ks": s["ks"], "raw": self.sram_out}
        if valid[14]:
            index = tables.trig_index(stage[14]["theta"])
            stage[15] = {"kc": self.cos[index], "ks": self.sin[index]}
        if valid[13]:
            theta = (stage[13]["phases"] + self.angle[self.estimate]) & tables.PHASE_MASK
            stage[14] = {"theta": theta}
        if valid[12]:
            s = stage[12]
            stage[13] = {"phases": (s["phase0"] + np.arange(4) * s["fw"]) & tables.PHASE_MASK}
        for j in range(12, 6, -1):
            if valid[j - 1]:
                s = stage[j - 1]
                stage[j] = {"phase0": s["phase0"], "fw": s["fw"]}

        # PHASOR REPORT
        both = self.estimate_valid and self.phasor_last_valid
        self.phasor_last_valid = self.estimate_valid
        self.phasor_valid = both
        self.phasor_re = self.phasor_re_table[self.step_delta] if both else 0
        self.phasor_im = self.phasor_im_table[self.step_delta] if both else 0

        # UNWRAP
        if self.minimum_valid:
            index = self.estimate % self.phases
            delta = ((self.minimum - index + self.half) % self.phases) - self.half
            self.estimate = (self.estimate + delta) % self.estimate_steps
            self.step_delta = delta
        self.estimate_valid = self.minimum_valid

        # MINIMUM
        self.minimum = int(np.argmin(self.window))
        self.minimum_valid = self.window_valid

        # WINDOW
        if valid[6]:
            scores = stage[6]["score"]
            pair = self.prev2 + scores[0]
            self.prev2 = scores[1].copy()
        else:
            pair = self.prev2
            self.prev2 = np.zeros(self.phases, dtype=np.int64)
        self.window = self.window + pair - self.history[-1]
        self.history = np.roll(self.history, 1, axis=0)
        self.history[0] = pair
        self.window_valid = valid[10]

        # SCORING STAGES
        if valid[5]:
            s = stage[5]
            stage[6] = {"phase0": s["phase0"], "fw": s["fw"], "score": s["score"]}
        if valid[4]:
            s = stage[4]
            stage[5] = {"phase0": s["phase0"], "fw": s["fw"], "score": d4_score(s["test"])}
        if valid[3]:
            s = stage[3]
            test = rotate_symbols(s["rotated"][:, None, :], self.test_cos[None, :], self.test_sin[None, :])
            stage[4] = {"phase0": s["phase0"], "fw": s["fw"], "test": test & 0x7F}
        if valid[2]:
            s = stage[2]
            stage[3] = {"phase0": s["phase0"], "fw": s["fw"], "rotated": rotate_symbols(s["scaled"], s["kc"], s["ks"])}
        if valid[1]:
            s = stage[1]
            index = tables.trig_index(np.array([s["phase0"], s["phase2"]]))
            stage[2] = {"phase0": s["phase0"], "fw": s["fw"], "scaled": s["scaled"], "kc": self.cos[index], "ks": self.sin[index]}

        # SRAM
        self.sram_out = self.sram[(self.write_pointer - SRAM_DISTANCE) % SRAM_WORDS].copy()
        if valid[0]:
            self.sram[self.write_pointer] = stage[0]
        self.write_pointer = (self.write_pointer + 1) % SRAM_WORDS

        # FREQUENCY PHASE AND GAIN
        if valid[0]:
            phase0 = self.acc
            phase2 = (self.acc + 2 * self.fw_q) & tables.PHASE_MASK
            self.acc = (self.acc + 4 * self.fw_q) & tables.PHASE_MASK
            scaled = (stage[0][SCORED] * self.gain_q + 32) >> 6
            stage[1] = {"phase0": phase0, "phase2": phase2, "fw": self.fw_q, "scaled": scaled}

        # VALID PIPELINE
        self.valid[1:] = self.valid[:-1]
