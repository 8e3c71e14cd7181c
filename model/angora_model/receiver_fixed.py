import numpy as np

from . import carriers as c

SAMPLE_BITS = 16


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def twiddles(mult_w):
    # Q2.(MULT_W - 2), so 1 and -1 are exact and every value fits MULT_W bits
    scale = 1 << (mult_w - 2)
    angle = -2 * np.pi * np.arange(512) / c.FFT_SIZE
    return (np.floor(np.cos(angle) * scale + 0.5).astype(np.int64),
            np.floor(np.sin(angle) * scale + 0.5).astype(np.int64))


def to_samples(values):
    real = np.floor(np.real(values) + 0.5).astype(np.int64)
    imag = np.floor(np.imag(values) + 0.5).astype(np.int64)
    limit = (1 << (SAMPLE_BITS - 1)) - 1
    return np.clip(real, -limit, limit), np.clip(imag, -limit, limit)


def transform(real, imag, mult_w=14, stages=None):
    # radix-2 DIF in place, so the result is in bit-reversed order
    real = np.array(real, np.int64)
    imag = np.array(imag, np.int64)
    cos_table, sin_table = twiddles(mult_w)
    fraction = mult_w - 2
    for stage in range(10):
        half = 512 >> stage
        blocks = real.reshape(-1, 2 * half), imag.reshape(-1, 2 * half)
        a_re, b_re = blocks[0][:, :half], blocks[0][:, half:]
        a_im, b_im = blocks[1][:, :half], blocks[1][:, half:]
        w_re = cos_table[np.arange(half) << stage]
        w_im = sin_table[np.arange(half) << stage]
        sum_re, sum_im = a_re + b_re, a_im + b_im
        diff_re, diff_im = a_re - b_re, a_im - b_im
        out_b_re = round_shift(diff_re * w_re - diff_im * w_im, fraction + 1)
        out_b_im = round_shift(diff_re * w_im + diff_im * w_re, fraction + 1)
        real = np.concatenate([round_shift(sum_re, 1), out_b_re], axis=1).reshape(-1)
        imag = np.concatenate([round_shift(sum_im, 1), out_b_im], axis=1).reshape(-1)
        if stages is not None:
            stages.append((real.copy(), imag.copy()))
    return real, imag


def read_carriers(buffer_re, buffer_im):
    index = c.bit_reverse(c.bin_index)
    return buffer_re[index], buffer_im[index]


class FixedDetector:
    def __init__(self, soft_shift=10, smooth=1, coherent=False, mult_w=14):
        self.soft_shift = soft_shift
        self.smooth = smooth
        self.coherent = coherent
        self.mult_w = mult_w
        self.reference = None

    def operand(self, value):
        return round_shift(value, SAMPLE_BITS - self.mult_w)

    def load(self, x_re, x_im):
        self.reference = (x_re.copy(), x_im.copy())

    def detect(self, x_re, x_im):
        r_re, r_im = self.reference
        xr, xi = self.operand(x_re), self.operand(x_im)
        rr, ri = self.operand(r_re), self.operand(r_im)
        d_re = xr * rr + xi * ri
        d_im = xi * rr - xr * ri
        s0 = d_re + d_im
        s1 = d_re - d_im
        soft = np.empty(c.BITS_PER_SYMBOL, np.int64)
        soft[0::2] = s0[c.data]
        soft[1::2] = s1[c.data]
        soft = np.clip(round_shift(soft, self.soft_shift), -8, 7)
        self.d = (d_re, d_im)
        if not self.coherent:
            self.reference = (x_re.copy(), x_im.copy())
            return soft

        # decision: 0 for 1, 1 for j, 2 for -1, 3 for -j
        turn = np.select([(s0 >= 0) & (s1 >= 0), (s0 >= 0) & (s1 < 0), (s0 < 0) & (s1 < 0)], [0, 1, 2], 3)
        turn[c.pilot] = 0
        turn[c.signalling] = np.where(d_re[c.signalling] >= 0, 0, 2)
        q_re = np.array([1, 0, -1, 0])[turn]
        q_im = np.array([0, 1, 0, -1])[turn]
        rotated_re = r_re * q_re - r_im * q_im
        rotated_im = r_re * q_im + r_im * q_re
        new_re = rotated_re + round_shift(x_re - rotated_re, self.smooth)
        new_im = rotated_im + round_shift(x_im - rotated_im, self.smooth)
        self.reference = (new_re, new_im)
        return soft


def run_windows(windows, soft_shift=10, smooth=1, coherent=False, mult_w=14):
    # the float receiver's front end and schedule feed the fixed-point transform and detector
    detector = FixedDetector(soft_shift, smooth, coherent, mult_w)
    results = {}
    for number, window in enumerate(windows):
        if not window.detected:
            continue
        real, imag = to_samples(window.samples)
        buffer_re, buffer_im = transform(real, imag, mult_w)
        x_re, x_im = read_carriers(buffer_re, buffer_im)
        if window.reference_load:
            detector.load(x_re, x_im)
            continue
        results[number] = detector.detect(x_re, x_im)
    return results
