import heapq
from bisect import bisect_right
from dataclasses import dataclass, replace

import numpy as np

from . import carriers as c

MULT_W = 14
SAMPLE_BITS = 16

# bench clocks in ps: core edge k (from 1) and ADC edge k (from 1)
CORE_PERIOD = 12800
CORE_FIRST = 6400
ADC_PERIOD = 30518
ADC_FIRST = 18359
ADC_CYCLES_PER_SAMPLE = 8

# cycle counts of the block
OUTPUT_DELAY = 17
TICK_SPACING = 6
FIFO_TO_TICK = 4
SYMBOL_READY = 5185
READS_TO_DRAIN = 874
CORDIC_TAIL = 15
DECISION_DELAY = 30
METRIC_DELAY = 12

# A symbol whose pilot pairs turn by more than 4.5 samples of timing against its reference (288 angle units a
# sample, 2 pi = 16,384) leaves with the locked flag low, and the loops skip it, and so does the symbol after it.
TIMING_STEP_LIMIT = 1296

ACQUIRE, TRACK = 0, 1

# search and window rules of cp_sync
SEARCH_POSITIONS = 1152
PEAK_AGE = 128
BACKOFF_MIN = 6
WINDOW_MIN = 5


def wrap(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_array(values, bits):
    values = np.asarray(values, np.int64) & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# tables, with the integer arithmetic of the RTL's constant functions
ANGLE_PI = 3373259426


def mixer_sine(size=256, mult_w=MULT_W):
    one = 1 << 30
    table = []
    for k in range(size):
        x = ANGLE_PI * (2 * k + 1) // (4 * size)
        x2 = (x * x) >> 30
        r = one
        for n in range(7, 0, -1):
            r = one - ((x2 * r) >> 30) // (2 * n * (2 * n + 1))
        r = (x * r) >> 30
        amplitude = (1 << (mult_w - 1)) - 1
        table.append(((r * amplitude + (1 << 29)) >> 30) & ((1 << (mult_w - 1)) - 1))
    return table


def twiddle_sine(mult_w=MULT_W):
    table = []
    for k in range(257):
        angle = ANGLE_PI * k // 512
        term = angle
        total = angle
        for n in range(1, 12):
            term = (((term * angle) >> 30) * angle) >> 30
            term = truncating_divide(-term, (2 * n) * (2 * n + 1))
            total += term
        scaled = ((total << (mult_w - 1)) + (1 << 29)) >> 30
        scaled = min(scaled, (1 << (mult_w - 1)) - 1)
        table.append(scaled & ((1 << (mult_w - 1)) - 1))
    return table


MIXER_SINE = mixer_sine()
TWIDDLE_SINE = twiddle_sine()


def twiddles(mult_w=MULT_W):
    # cos and sin of 2 pi e / 1,024 for exponents 0 to 511, as the transform's table and sign logic give them
    table = twiddle_sine(mult_w)
    exponent = np.arange(512)
    sin_index = np.where(exponent >= 256, (512 - exponent) % 512, exponent)
    cos_index = np.where(exponent >= 256, exponent - 256, 256 - exponent)
    table = np.array(table, np.int64)
    sin = table[np.where(sin_index >= 256, 256, sin_index)]
    cos = table[np.where(cos_index >= 256, 256, cos_index)]
    return np.where(exponent > 256, -cos, cos), sin


def mix(sample_i, sample_q, phase):
    # phase holds the top ten bits of the accumulator
    low = phase & 0xFF
    sin_index = (~low & 0xFF) if phase & 0x100 else low
    cos_index = low if phase & 0x100 else (~low & 0xFF)
    sin = -MIXER_SINE[sin_index] if phase & 0x200 else MIXER_SINE[sin_index]
    cos = -MIXER_SINE[cos_index] if (phase >> 9 ^ phase >> 8) & 1 else MIXER_SINE[cos_index]
    sum_i = sample_i * cos + sample_q * sin
    sum_q = sample_q * cos - sample_i * sin
    shift = MULT_W - 4
    return wrap(round_shift(sum_i, shift), 16), wrap(round_shift(sum_q, shift), 16)


def interpolate(a, b, c_, d, mu, fraction=MULT_W - 1):
    # six times the cubic Lagrange coefficients, Horner steps with rounded products, then a divide by six
    k3 = wrap(d - a + 3 * (b - c_), 21)
    k2 = wrap(3 * (a + c_ - 2 * b), 20)
    k1 = wrap(3 * (2 * c_ - b) - (2 * a + d), 20)
    k0 = wrap(6 * b, 20)
    half = 1 << (fraction - 1)
    horner = wrap(k2 + ((k3 * mu + half) >> fraction), 21)
    horner = wrap(k1 + ((horner * mu + half) >> fraction), 21)
    sixfold = wrap(k0 + ((horner * mu + half) >> fraction), 20)
    return wrap((87381 * sixfold + (1 << 18)) >> 19, 16)


def correlator_operand(value, mult_w=MULT_W):
    # rounded to MULT_W bits, and held where the square of two operands fits the 16-bit product
    limit = (1 << (mult_w - 2)) - 1
    return min(max((value + (1 << (SAMPLE_BITS - mult_w - 1))) >> (SAMPLE_BITS - mult_w), -limit), limit)


def round_operand(values, mult_w=MULT_W):
    drop = SAMPLE_BITS - mult_w
    return wrap_array((np.asarray(values, np.int64) + (1 << (drop - 1))) >> drop, mult_w)


def to_samples(values):
    real = np.floor(np.real(values) + 0.5).astype(np.int64)
    imag = np.floor(np.imag(values) + 0.5).astype(np.int64)
    limit = (1 << (SAMPLE_BITS - 1)) - 1
    return np.clip(real, -limit, limit), np.clip(imag, -limit, limit)


def transform(real, imag, mult_w=MULT_W, stages=None):
    # radix-2 DIF in place, so the result is in bit-reversed order
    real = np.array(real, np.int64)
    imag = np.array(imag, np.int64)
    cos_table, sin_table = twiddles(mult_w)
    half_scale = 1 << (mult_w - 1)
    for stage in range(10):
        half = 512 >> stage
        blocks = real.reshape(-1, 2 * half), imag.reshape(-1, 2 * half)
        a_re, b_re = blocks[0][:, :half], blocks[0][:, half:]
        a_im, b_im = blocks[1][:, :half], blocks[1][:, half:]
        w_re = cos_table[np.arange(half) << stage]
        w_im = sin_table[np.arange(half) << stage]
        diff_re, diff_im = a_re - b_re, a_im - b_im
        out_b_re = wrap_array((diff_re * w_re + diff_im * w_im + half_scale) >> mult_w, 16)
        out_b_im = wrap_array((diff_im * w_re - diff_re * w_im + half_scale) >> mult_w, 16)
        out_a_re = (a_re + b_re + 1) >> 1
        out_a_im = (a_im + b_im + 1) >> 1
        real = np.concatenate([out_a_re, out_b_re], axis=1).reshape(-1)
        imag = np.concatenate([out_a_im, out_b_im], axis=1).reshape(-1)
        if stages is not None:
            stages.append((real.copy(), imag.copy()))
    return real, imag


def read_carriers(buffer_re, buffer_im):
    index = c.bit_reverse(c.bin_index)
    return buffer_re[index], buffer_im[index]


ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def cordic_vector(x, y, in_w=23):
    work_w = in_w + 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, -32768
    for step, arc in enumerate(ARCTANGENT):
        x_shifted, y_shifted = x >> step, y >> step
        if y < 0:
            x, y, z = wrap(x - y_shifted, work_w), wrap(y + x_shifted, work_w), wrap(z - arc, 16)
        else:
            x, y, z = wrap(x + y_shifted, work_w), wrap(y - x_shifted, work_w), wrap(z + arc, 16)
    return wrap(wrap(z + 2, 16) >> 2, 14) & 0x3FFF


def cordic_angle(x, y, in_w=2 * MULT_W + 8):
    # returns the angle and the cycles spent in normalization
    work_w = 20
    shifts = 0
    cycles = 1
    while True:
        fits_work = all(-(1 << (work_w - 3)) <= v < (1 << (work_w - 3)) for v in (x, y))
        fits_half = all(-(1 << (work_w - 4)) <= v < (1 << (work_w - 4)) for v in (x, y))
        if not fits_work:
            x, y = x >> 1, y >> 1
        elif fits_half and shifts != in_w:
            x, y = wrap(x << 1, in_w), wrap(y << 1, in_w)
            shifts += 1
        else:
            break
        cycles += 1
    z = 0
    if x < 0:
        x, y, z = -x, -y, -32768
    for step, arc in enumerate(ARCTANGENT):
        x_shifted, y_shifted = x >> step, y >> step
        if y >= 0:
            x, y, z = wrap(x + y_shifted, work_w), wrap(y - x_shifted, work_w), wrap(z + arc, 16)
        else:
            x, y, z = wrap(x - y_shifted, work_w), wrap(y + x_shifted, work_w), wrap(z - arc, 16)
    return wrap(wrap(z + 2, 16) >> 2, 14) & 0x3FFF, cycles


def timing_agrees(err_timing):
    # the pilots' timing step against the reference, as a 14-bit angle, within the limit either way
    return err_timing <= TIMING_STEP_LIMIT or err_timing >= (1 << 14) - TIMING_STEP_LIMIT


@dataclass
class Detection:
    soft: np.ndarray = None
    rx_index: int = 0
    err_cpe: int = 0
    err_timing: int = 0
    cpe_sum: tuple = (0, 0)
    timing_sum: tuple = (0, 0)
    cycles: int = 0
    reference: tuple = None


PILOT_PAIR = c.pilot & (np.cumsum(c.pilot) - 1 != 0) & (np.cumsum(c.pilot) - 1 != c.USED // 36)


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


def detect(x_re, x_im, r_re, r_im, soft_shift=10, smooth=1, coherent=False, reference_load=False,
           mult_w=MULT_W):
    result = Detection()
    ox_re, ox_im = round_operand(x_re, mult_w), round_operand(x_im, mult_w)
    or_re, or_im = round_operand(r_re, mult_w), round_operand(r_im, mult_w)
    d_re = ox_re * or_re + ox_im * or_im
    d_im = ox_im * or_re - ox_re * or_im
    s_sum = d_re + d_im
    s_diff = d_re - d_im
    pilot_shift = max(1 + soft_shift - (mult_w - 8), 0)
    shift = np.where(c.pilot, pilot_shift, soft_shift)
    e_sum = saturate((2 * s_sum) >> shift, mult_w)
    e_diff = saturate((2 * s_diff) >> shift, mult_w)
    soft = np.empty(c.BITS_PER_SYMBOL, np.int64)
    soft[0::2] = np.clip((e_sum + 1) >> 1, -8, 7)[c.data]
    soft[1::2] = np.clip((e_diff + 1) >> 1, -8, 7)[c.data]
    result.soft = soft
    result.rx_index = int(np.sum((d_re[c.signalling_carriers] < 0).astype(np.int64) << np.arange(12)))

    # reference update
    if coherent and not reference_load:
        sum_negative = (s_sum < 0) & ~c.pilot
        diff_negative = (s_diff < 0) & ~c.pilot
        same = sum_negative == diff_negative
        source_re = np.where(same, r_re, r_im)
        source_im = np.where(same, r_im, r_re)
        diff_re = np.where(diff_negative, x_re + source_re, x_re - source_re)
        diff_im = np.where(sum_negative, x_im + source_im, x_im - source_im)
        step_re = wrap_array(diff_re >> smooth, 16)
        step_im = wrap_array(diff_im >> smooth, 16)
        new_re = wrap_array(np.where(diff_negative, step_re - source_re, step_re + source_re), 16)
        new_im = wrap_array(np.where(sum_negative, step_im - source_im, step_im + source_im), 16)
        result.reference = (new_re, new_im)
    else:
        result.reference = (np.array(x_re, np.int64), np.array(x_im, np.int64))
    if reference_load:
        return result

    # pilot sums and timing pairs
    cpe_re = wrap(int(np.sum(e_sum[c.pilot])), mult_w + 6)
    cpe_im = wrap(int(np.sum(e_diff[c.pilot])), mult_w + 6)
    pilots = np.nonzero(c.pilot)[0]
    pair = PILOT_PAIR[pilots]
    a, b = e_sum[pilots][:-1][pair[1:]], e_diff[pilots][:-1][pair[1:]]
    c_, d = e_sum[pilots][1:][pair[1:]], e_diff[pilots][1:][pair[1:]]
    timing_w = 2 * mult_w + 7
    timing_re = wrap(int(np.sum(a * c_ + b * d)), timing_w)
    timing_im = wrap(int(np.sum(b * c_ - a * d)), timing_w)
    result.cpe_sum = (cpe_re, cpe_im)
    result.timing_sum = (timing_re, timing_im)
    angle, cycles_cpe = cordic_angle(cpe_re, cpe_im)
    result.err_cpe = (2048 - angle) & 0x3FFF
    result.err_timing, cycles_timing = cordic_angle(timing_re, timing_im)
    result.cycles = cycles_cpe + cycles_timing
    return result


@dataclass
class Config:
    backoff: int = 16
    window: int = 8
    lock_threshold: int = 0x80
    loss_count: int = 4
    cpe_kp: int = 2
    cpe_ki: int = 5
    tim_kp: int = 3
    tim_ki: int = 6
    soft_shift: int = 10
    smooth: int = 1
    coherent: bool = False
    nco_start: int = 0
    farrow_drift: int = 0


def window_limits(config):
    backoff = max(config.backoff, BACKOFF_MIN)
    return backoff, min(max(config.window, WINDOW_MIN), backoff - 1)


@dataclass
class Window:
    number: int
    lap: int
    end_output: int
    input_position: float
    reference_load: bool
    detected: bool = False
    released: bool = False
    locked: bool = False
    coherent: bool = False
    soft: np.ndarray = None
    rx_index: int = -1
    err_cpe: int = 0
    err_timing: int = 0


@dataclass
class Lock:
    position: int
    metric: int
    peak_metric: int
    frequency_word: int
    decided_output: int
    first: bool


class Timeline:
    # a register's value after each core edge
    def __init__(self, value):
        self.edges = [0]
        self.values = [value]

    def set(self, edge, value):
        while self.edges and self.edges[-1] >= edge:
            self.edges.pop()
            self.values.pop()
        self.edges.append(edge)
        self.values.append(value)

    def after(self, edge):
        return self.values[bisect_right(self.edges, edge) - 1]


class Block:
    """The block from its ADC input to its soft bits, timed in core_clk edges of the bench's clocks."""

    def __init__(self, adc_i, adc_q, config=None, feed_adc_edge=1024, mode_switch=None, commands=()):
        self.config = config or Config()
        self.adc_i = [int(v) for v in adc_i]
        self.adc_q = [int(v) for v in adc_q]
        self.feed_adc_edge = feed_adc_edge
        self.mode_switch = mode_switch
        self.events = []
        self.sequence = 0

        # front end
        self.phase = 0
        self.accumulator = 0
        self.read_count = 0
        self.line = [[0] * 4, [0] * 4]
        self.output_count = 0
        self.output_positions = []
        self.loop_freq = Timeline(0)
        self.loop_drift = Timeline(0)

        # tbuf_ctrl, with the edges that take a sample and those of them that an entry also meets
        self.sample_edges = []
        self.entry_samples = []
        self.lap_pos = 0
        self.fill_index = 0
        self.fill_buffer = 0
        self.buffers = [np.zeros((2, 1024), np.int64), np.zeros((2, 1024), np.int64)]
        self.tracking = False
        self.swap_pending = False
        self.swap_pos = 0
        self.written = 0
        self.prev_window = False
        self.prev_offset = 0
        self.prev_transform = False
        self.ref_pending = False
        self.lap = 0
        self.window_end_output = 0

        # cp_sync
        self.restarts = []
        self.line_re = [0] * 128
        self.line_im = [0] * 128
        self.line_power = [0] * 128
        self.line_head = 0
        self.line_count = 0
        self.real_count = 0
        self.sum_re = 0
        self.sum_im = 0
        self.sum_power = 0
        self.energy = 0
        self.mode = ACQUIRE
        self.acq_active = True
        self.deciding_until = -1
        self.deciding_from = -1
        self.search_count = 0
        self.best = None
        self.best_age = 0
        self.best_early = False
        self.misses = 0
        self.locked = False
        self.reference_good = False
        self.peak_metric = 0
        self.peak_pos = 0
        self.passed_select = 0

        # detector and loops
        self.reference = (np.zeros(c.USED, np.int64), np.zeros(c.USED, np.int64))
        self.coherent_mode = self.config.coherent
        self.mode_pending = False
        self.frac = 0
        self.cpe_integrator = 0
        self.timing_integrator = 0
        self.cpe_proportional = 0
        self.timing_proportional = 0
        self.windows = []
        self.locks = []
        self.searches = []
        self.releases = 0
        self.switch_sample = None

        # acquire commands, each as the edge its restart reaches the block and the threshold written before it
        for edge, threshold in commands:
            self.restarts.append(edge)
            self.at(edge, 3, self.command, threshold)

    # event queue: events at one edge run in priority order, and each reads the state before that edge
    def at(self, edge, priority, handler, *arguments):
        heapq.heappush(self.events, (edge, priority, self.sequence, handler, arguments))
        self.sequence += 1

    def restart_within(self, first, last):
        return any(first <= edge <= last for edge in self.restarts)

    # ADC to FIFO: the earliest core edge whose tick can read sample n
    def available(self, n):
        written = ADC_FIRST + ADC_PERIOD * (self.feed_adc_edge + ADC_CYCLES_PER_SAMPLE * n + 1)
        first_edge = (written + CORE_FIRST) // CORE_PERIOD + 1
        return first_edge + FIFO_TO_TICK

    def run(self):
        if self.adc_i:
            self.at(self.available(0), 0, self.tick)
        while self.events:
            edge, _, _, handler, arguments = heapq.heappop(self.events)
            handler(edge, *arguments)
        return self

    # nco_mixer and farrow
    def tick(self, edge):
        s = self.config
        drift = wrap(s.farrow_drift + self.loop_drift.after(edge - 3), 20)
        total = self.accumulator + drift
        stuff = total < 0
        drop = total >= 1 << 20
        if not stuff:
            n = self.read_count
            frequency = (s.nco_start + self.loop_freq.after(edge - 3)) & 0xFFFFFF
            mixed = mix(self.adc_i[n], self.adc_q[n], self.phase >> 14)
            self.phase = (self.phase + frequency) & 0xFFFFFF
            for rail in range(2):
                self.line[rail] = self.line[rail][1:] + [mixed[rail]]
            self.read_count += 1
        self.accumulator = total & 0xFFFFF
        mu = self.accumulator >> 7
        if not drop:
            y = [interpolate(*self.line[rail], mu) for rail in range(2)]
            position = self.read_count - 3 + mu / 8192
            self.at(edge + OUTPUT_DELAY, 0, self.sample, y[0], y[1], position)
        if self.read_count < len(self.adc_i):
            self.at(max(edge + TICK_SPACING, self.available(self.read_count)), 0, self.tick)

    # tbuf_ctrl and the front of cp_sync, at the edge that takes smp_valid
    def sample(self, edge, y_i, y_q, position):
        # an entry in the cycle of a sample drops the sample, but f counts it
        self.sample_edges.append(edge)
        if self.restart_within(edge, edge):
            self.entry_samples.append(edge)
            self.lap_pos = 0 if self.lap_pos == 1151 else self.lap_pos + 1
            return
        backoff, window = window_limits(self.config)
        f = self.lap_pos
        number = self.output_count
        self.output_count += 1
        self.output_positions.append(position)
        swap = (self.tracking and f == 1151) or (self.swap_pending and f == self.swap_pos)
        window_end = backoff + window
        transform_due = self.tracking and self.prev_transform and f == window_end + 4

        corr_from_prev = self.tracking and f < 1024 and self.prev_window and f < window_end
        corr_read = (f >= 1024 or corr_from_prev) if self.tracking else self.written >= 1024
        fill = self.buffers[self.fill_buffer]
        if corr_from_prev:
            partner = self.buffers[1 - self.fill_buffer][:, (f + self.prev_offset) % 1024]
        elif corr_read:
            partner = fill[:, self.fill_index]
        else:
            partner = None
        partner = (int(partner[0]), int(partner[1])) if partner is not None else None
        fill[0, self.fill_index] = y_i
        fill[1, self.fill_index] = y_q

        track = self.tracking
        self.lap_pos = 0 if f == 1151 else f + 1
        self.fill_index = (self.fill_index + 1) % 1024
        self.written = min(self.written + 1, 1024)
        if swap:
            self.swap(number)
        if transform_due:
            self.prev_transform = False
            reference_load = self.ref_pending
            self.ref_pending = False
            buffer = self.buffers[1 - self.fill_buffer]
            self.at(edge + SYMBOL_READY, 1, self.start_detection, buffer[0].copy(), buffer[1].copy(), reference_load,
                    edge, self.window_end_output)

        operand = [correlator_operand(v) for v in (y_i, y_q)]
        partner = [correlator_operand(v) for v in partner] if partner else [0, 0]
        self.at(edge + 8, 0, self.correlate, operand, partner, corr_read, f, track)

    def swap(self, number):
        # the first window after lock was written circularly, so its reads start at the oldest sample
        self.prev_offset = self.fill_index if self.swap_pending else 0
        self.prev_transform = self.tracking
        self.fill_index = 1024 - 128
        self.fill_buffer = 1 - self.fill_buffer
        self.lap = self.lap + 1 if self.tracking else 0
        self.tracking = True
        self.swap_pending = False
        self.prev_window = True
        self.lap_pos = 0
        self.window_end_output = number

    def correlate(self, edge, operand, partner, real, f, track):
        sample = edge - 8
        if self.restart_within(sample + 1, sample + 7):
            return
        half = 1 << (2 * MULT_W - 18 - 1)
        shift = 2 * MULT_W - 18
        scaled_re = wrap((operand[0] * partner[0] + half + operand[1] * partner[1]) >> shift, 16)
        scaled_im = wrap((operand[1] * partner[0] + half - operand[0] * partner[1]) >> shift, 16)
        power = ((operand[0] ** 2 + half + operand[1] ** 2) >> shift) & 0xFFFF
        partner_power = ((partner[0] ** 2 + half + partner[1] ** 2) >> shift) & 0xFFFF
        pair_power = (power + partner_power) >> 1
        tail = self.line_head
        delta_re = scaled_re - (self.line_re[tail] if self.line_count >= 128 else 0)
        delta_im = scaled_im - (self.line_im[tail] if self.line_count >= 128 else 0)
        delta_power = pair_power - (self.line_power[tail] if self.line_count >= 128 else 0)
        self.line_re[tail] = scaled_re
        self.line_im[tail] = scaled_im
        self.line_power[tail] = pair_power
        self.line_head = (tail + 1) % 128
        self.line_count = min(self.line_count + 1, 128)
        self.real_count = min(self.real_count + int(real), 128)
        eligible = self.real_count >= 128
        energy_delta = power - (self.energy >> 10)
        self.energy = (self.energy + energy_delta) & ((1 << 26) - 1)
        if not self.restart_within(edge, edge):
            self.sum_re = wrap(self.sum_re + delta_re, 23)
            self.sum_im = wrap(self.sum_im + delta_im, 23)
            self.sum_power = (self.sum_power + delta_power) & ((1 << 23) - 1)
        self.at(sample + METRIC_DELAY, 0, self.search, self.sum_re, self.sum_im, self.sum_power, eligible, f, track,
                self.energy)

    def search(self, edge, sum_re, sum_im, sum_power, eligible, f, track, energy):
        sample = edge - METRIC_DELAY
        if self.restart_within(sample + 1, edge):
            return
        backoff, window = window_limits(self.config)
        low, high = backoff - 1 - window, backoff - 1 + window
        magnitude_re = sum_re ^ -1 if sum_re < 0 else sum_re
        magnitude_im = sum_im ^ -1 if sum_im < 0 else sum_im
        larger, smaller = max(magnitude_re, magnitude_im), min(magnitude_re, magnitude_im)
        metric = larger + (smaller >> 1)
        # the peak is chosen by |S|, within 3% at any angle, less the mean power of both windows
        blended = (larger - (larger >> 3) + (smaller >> 1)) & ((1 << 23) - 1)
        select = max(larger, blended) - sum_power
        deciding = self.deciding_from <= edge <= self.deciding_until
        acquire = self.mode == ACQUIRE and eligible and not deciding
        tracked = self.mode == TRACK and track and low <= f <= high
        if not (acquire or tracked):
            return
        first = self.search_count == 0 if acquire else f == low
        better = first or select > self.best[5]
        if better:
            self.best = (metric, f, sum_re, sum_im, self.output_count - 1, select)

        # an acquisition peak needs 128 searched positions on each side, else the search starts again
        restart = False
        if acquire:
            self.best_age = 0 if better else min(self.best_age + 1, PEAK_AGE)
            if better:
                self.best_early = self.search_count < PEAK_AGE
            old = self.best_age == PEAK_AGE
            last = self.search_count == SEARCH_POSITIONS - 1 and old
            restart = self.best_early and old
        else:
            last = f == high
        if last or restart:
            self.search_count = 0
        elif self.search_count != SEARCH_POSITIONS - 1:
            self.search_count += 1
        if last:
            self.deciding_from = edge + 2
            self.deciding_until = edge + DECISION_DELAY
            level = energy >> 10
            side = -1 if self.best[1] == low else 1 if self.best[1] == high else 0
            self.at(edge + DECISION_DELAY, 1, self.decide, self.best, level, self.mode == TRACK, side,
                    self.output_count - 1)

    def decide(self, edge, best, level, track, side, last_output):
        if self.restart_within(edge, edge):
            return
        s = self.config
        metric, position, best_re, best_im, _, _ = best

        # a tracked peak on either edge of the window misses, and so does one whose M lies more than (W + 4) E
        # below that of the last peak that passed
        _, window = window_limits(s)
        floor_met = best[5] - self.passed_select + (window + 4) * level >= 0
        passed = 2 * metric >= s.lock_threshold * level and not (track and (side != 0 or not floor_met))
        if passed:
            self.passed_select = best[5]
        self.peak_metric = min(metric >> 4, 0xFFFF)
        self.peak_pos = position
        self.searches.append((edge, position, metric, passed, track))
        if not track:
            if passed:
                self.mode = TRACK
                self.acq_active = False
                angle = cordic_vector(best_re, best_im)
                backoff, _ = window_limits(s)
                swap_pos = position - backoff if position >= backoff else position + 1152 - backoff
                self.at(edge + 1, 2, self.lock, swap_pos, angle, position, metric, last_output)
        elif passed:
            self.locked = True
            self.misses = 0
        else:
            self.locked = False
            self.misses += 1
            if self.misses >= s.loss_count:
                self.restarts.append(edge + 2)
                self.at(edge + 2, 3, self.restart)

    def lock(self, edge, swap_pos, angle, position, metric, last_output):
        self.swap_pending = True
        self.swap_pos = swap_pos
        self.ref_pending = True
        self.search_count = 0
        cpe_integer = self.cpe_integrator >> 8
        self.frac = wrap(self.frac + cpe_integer + angle, 14)
        old_output = wrap(self.cpe_proportional + cpe_integer, 17)
        self.cpe_integrator = 0
        self.loop_freq.set(edge + 1, (old_output + self.frac) & 0xFFFFFF)
        self.loop_freq.set(edge + 2, (self.cpe_proportional + self.frac) & 0xFFFFFF)
        self.locks.append(Lock(position, metric, min(metric >> 4, 0xFFFF),
                               wrap(self.cpe_proportional + self.frac, 24), last_output, not self.locks))

    def restart(self, edge):
        self.tracking = False
        self.swap_pending = False
        self.written = 0
        self.prev_window = False
        self.prev_transform = False
        self.ref_pending = False
        self.line_count = 0
        self.real_count = 0
        self.sum_re = self.sum_im = self.sum_power = 0
        self.mode = ACQUIRE
        self.deciding_until = -1
        self.acq_active = True
        self.locked = False
        self.misses = 0
        self.search_count = 0

    def command(self, edge, threshold):
        self.config = replace(self.config, lock_threshold=threshold)
        self.restart(edge)

    # transform, detection and the pilot loops
    def start_detection(self, edge, buffer_re, buffer_im, reference_load, due, end_output):
        if self.restart_within(due + 1, edge):
            return
        s = self.config
        coherent = self.coherent_mode
        if self.switch_sample is not None and self.read_count > self.switch_sample and coherent:
            coherent = self.coherent_mode = False
            self.mode_pending = True
        reference_load = reference_load or self.mode_pending
        self.mode_pending = False
        out_re, out_im = transform(buffer_re, buffer_im)
        x_re, x_im = read_carriers(out_re, out_im)
        result = detect(x_re, x_im, *self.reference, s.soft_shift, s.smooth, coherent, reference_load)
        self.reference = result.reference
        window = Window(len(self.windows), self.lap - 1, end_output, self.output_positions[end_output], reference_load)
        window.coherent = coherent
        window.detected = True
        self.windows.append(window)
        if reference_load:
            # the reference is good when cp_sync is locked as its symbol's detection starts
            self.reference_good = self.locked
            return
        window.soft = result.soft
        window.rx_index = result.rx_index
        window.err_cpe = result.err_cpe
        window.err_timing = result.err_timing
        errors = edge + READS_TO_DRAIN + 2 * CORDIC_TAIL + result.cycles
        self.at(errors + 1, 1, self.release, window, edge)

    def release(self, edge, window, start):
        # The symbol is committed with its pilot errors. It is good when cp_sync is locked and its pilots show no
        # timing step, and it leaves locked when its reference was good too.
        if self.restart_within(start + 1, edge):
            return
        good = self.locked and timing_agrees(window.err_timing)
        window.released = True
        window.locked = good and self.reference_good
        self.reference_good = good
        self.releases += 1
        if self.mode_switch and self.releases == self.mode_switch[0]:
            self.switch_sample = self.mode_switch[1](window)
        self.loop_update(edge, window.err_cpe, window.err_timing, window.locked)

    def loop_update(self, edge, err_cpe, err_timing, locked):
        # the loops learn only from symbols that leave locked
        if self.acq_active or not locked:
            return
        s = self.config
        cpe_error = wrap(err_cpe, 14)
        timing_error = -wrap(err_timing, 14)
        cpe_step = wrap(cpe_error << 8, 24) >> s.cpe_ki
        timing_step = wrap(timing_error << 8, 27) >> s.tim_ki
        cpe_proportional = cpe_error >> s.cpe_kp
        timing_proportional = timing_error >> s.tim_kp

        def saturating(value, bits):
            return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)

        old_cpe_integer = self.cpe_integrator >> 8
        old_timing_integer = self.timing_integrator >> 8
        self.cpe_integrator = saturating(self.cpe_integrator + cpe_step, 24)
        self.timing_integrator = saturating(self.timing_integrator + timing_step, 27)
        self.cpe_proportional = cpe_proportional
        self.timing_proportional = timing_proportional
        cpe_integer = self.cpe_integrator >> 8
        timing_integer = self.timing_integrator >> 8
        self.loop_drift.set(edge + 2, (timing_proportional + old_timing_integer) & 0xFFFFF)
        self.loop_drift.set(edge + 3, (timing_proportional + timing_integer) & 0xFFFFF)
        self.loop_freq.set(edge + 3, (wrap(cpe_proportional + old_cpe_integer, 17) + self.frac) & 0xFFFFFF)
        self.loop_freq.set(edge + 4, (wrap(cpe_proportional + cpe_integer, 17) + self.frac) & 0xFFFFFF)
