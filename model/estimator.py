INTEGRATOR_MASK = 0xFFFFFF
WORD_MASK = 0xFFFF
FRACTION_BITS = 8


class Estimator:
    def __init__(self, partitions=8):
        self.partitions = partitions
        self.reset()

    def reset(self):
        # F0
        self.report_valid = [False] * self.partitions
        self.report_re = [0] * self.partitions
        self.report_im = [0] * self.partitions
        # F1
        self.sum_valid = False
        self.sum_re = 0
        self.sum_im = 0
        self.last_sum_re = 0
        self.last_sum_im = 0
        # F2
        self.product_valid = False
        self.product_integral = 0
        self.product_proportional = 0
        # F3
        self.integrator = 0
        self.word = 0
        # F4
        self.broadcast = 0

    def load(self, freq_init):
        self.integrator = (freq_init << FRACTION_BITS) & INTEGRATOR_MASK
        self.word = freq_init & WORD_MASK

    def step(self, valid, re, im, ki, kp, loop_enable, load=False, freq_init=0):
        # F4
        self.broadcast = self.word

        # F3
        if load:
            self.load(freq_init)
        elif self.product_valid and loop_enable:
            total = self.integrator + self.product_integral
            self.word = ((total + self.product_proportional) & INTEGRATOR_MASK) >> FRACTION_BITS
            self.integrator = total & INTEGRATOR_MASK

        # F2
        self.product_valid = self.sum_valid
        if self.sum_valid:
            self.product_integral = self.sum_im * ki
            self.product_proportional = self.sum_im * kp

        # F1
        self.sum_valid = any(self.report_valid)
        if self.sum_valid:
            self.sum_re = sum(r for r, v in zip(self.report_re, self.report_valid) if v)
            self.sum_im = sum(i for i, v in zip(self.report_im, self.report_valid) if v)
            self.last_sum_re = self.sum_re
            self.last_sum_im = self.sum_im

        # F0
        self.report_valid = [bool(v) for v in valid]
        self.report_re = list(re)
        self.report_im = list(im)
