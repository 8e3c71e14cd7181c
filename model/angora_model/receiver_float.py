from dataclasses import dataclass, field

import numpy as np

from . import carriers as c

ADC_TO_SAMPLE = 8
LOOP_DELAY = 512
PEAK_AGE = 128
# the pilot pairs' turn for 4.5 samples of timing: 2 pi x 18 / 1,024 a sample
TIMING_STEP_LIMIT = 4.5 * 2 * np.pi * 18 / 1024
BACKOFF_MIN = 6
WINDOW_MIN = 5


@dataclass
class Settings:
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
    mult_w: int = 14
    nco_start: float = 0.0
    farrow_drift: float = 0.0
    # the specification updates the loops on every released symbol; False updates them on locked ones only
    loops_on_unlocked: bool = False


@dataclass
class Window:
    end: int
    lap: int
    start_phase: int
    reference_load: bool = False
    detected: bool = False
    locked: bool = False
    peak_position: int = -1
    peak_passed: bool = False
    samples: np.ndarray = None
    carriers: np.ndarray = None
    soft: np.ndarray = None
    rx_index: int = -1
    cpe: float = 0.0
    timing: float = 0.0
    input_position: float = 0.0


@dataclass
class Acquisition:
    entry: int
    write_index: int
    peak: int = -1
    metric: float = 0.0
    selection: float = 0.0
    runner_up: float = 0.0
    threshold: float = 0.0
    angle: float = 0.0
    search_end: int = -1
    first_swap: int = -1
    start_phase: int = -1
    count_origin: int = 0
    frequency: float = 0.0


# mixer then cubic Lagrange interpolator, with rates held between loop updates
class FrontEnd:

    def __init__(self, adc_i, adc_q, frequency, drift):
        self.input = ADC_TO_SAMPLE * (np.asarray(adc_i, float) + 1j * np.asarray(adc_q, float))
        self.frequency = frequency
        self.drift = drift
        self.phase = 0.0
        self.phase_sample = 0
        self.position = 0.0
        self.output = np.zeros(0, complex)
        self.positions = np.zeros(0)
        self.power = np.zeros(0)
        self.average = 0.0

    def set_rates(self, frequency, drift):
        # keep the mixer phase continuous at the current input position
        sample = int(np.floor(self.position))
        self.phase += self.frequency * (sample - self.phase_sample)
        self.phase_sample = sample
        self.frequency = frequency
        self.drift = drift

    def mixed(self, samples):
        samples = np.clip(samples, 0, len(self.input) - 1)
        phase = self.phase + self.frequency * (samples - self.phase_sample)
        return self.input[samples] * np.exp(-2j * np.pi * phase)

    def extend(self, last):
        count = last + 1 - len(self.output)
        if count <= 0:
            return len(self.output) > last
        steps = self.position + (1 + self.drift) * np.arange(count)
        whole = np.floor(steps).astype(int)
        mu = steps - whole
        valid = whole + 2 < len(self.input)
        steps, whole, mu = steps[valid], whole[valid], mu[valid]
        if len(steps) == 0:
            return False
        self.position = steps[-1] + 1 + self.drift
        taps = [self.mixed(whole + offset) for offset in (-1, 0, 1, 2)]
        weights = [-mu * (mu - 1) * (mu - 2) / 6, (mu + 1) * (mu - 1) * (mu - 2) / 2,
                   -(mu + 1) * mu * (mu - 2) / 2, (mu + 1) * mu * (mu - 1) / 6]
        new = sum(tap * weight for tap, weight in zip(taps, weights))
        self.output = np.concatenate([self.output, new])
        self.positions = np.concatenate([self.positions, steps])
        power = np.abs(new) ** 2
        average = np.empty(len(new))
        for number, value in enumerate(power):
            self.average += (value - self.average) / 1024
            average[number] = self.average
        self.power = np.concatenate([self.power, average])
        return len(self.output) > last

    def correlation(self, first, last):
        products_first = first - 127
        delayed = self.output[products_first - 1024:last + 1 - 1024]
        products = self.output[products_first:last + 1] * np.conj(delayed)
        running = np.concatenate([[0], np.cumsum(products)])
        return running[128:] - running[:-128]

    def window_power(self, first, last):
        # mean of the two windows' power, each over the 128 samples of the sum
        products_first = first - 127
        current = np.abs(self.output[products_first:last + 1]) ** 2
        delayed = np.abs(self.output[products_first - 1024:last + 1 - 1024]) ** 2
        running = np.concatenate([[0], np.cumsum((current + delayed) / 2)])
        return running[128:] - running[:-128]

    def selection(self, first, last):
        return close_magnitude(self.correlation(first, last)) - self.window_power(first, last)


def metric(sums):
    real, imag = np.abs(sums.real), np.abs(sums.imag)
    return np.maximum(real, imag) + np.minimum(real, imag) / 2


def close_magnitude(sums):
    real, imag = np.abs(sums.real), np.abs(sums.imag)
    larger, smaller = np.maximum(real, imag), np.minimum(real, imag)
    return np.maximum(larger, 7 * larger / 8 + smaller / 2)


def window_limits(settings):
    backoff = max(settings.backoff, BACKOFF_MIN)
    return backoff, min(max(settings.window, WINDOW_MIN), backoff - 1)


def search_peak(front, first):
    # The kept peak needs 128 searched positions on each side. The search decides once it has covered 1,152
    # positions and 128 have followed the peak, and starts again after a peak among its first 128 positions.
    # The front end is extended no further than the decision, where the NCO takes the lock angle.
    start = first
    while True:
        if not front.extend(start + c.SYMBOL - 1):
            return None
        metrics = list(front.selection(start, start + c.SYMBOL - 1))
        best = 0
        count = 0
        while True:
            count += 1
            if count == len(metrics):
                if not front.extend(start + count):
                    return None
                metrics.append(front.selection(start + count, start + count)[0])
            if metrics[count] > metrics[best]:
                best = count
            if count - best < PEAK_AGE:
                continue
            if best < PEAK_AGE:
                start += count + 1
                break
            if count >= c.SYMBOL - 1:
                return start, start + count


def wrap_frequency(value, start):
    half = 0.5 / c.FFT_SIZE
    return start + (value - start + half) % (2 * half) - half


class FloatReceiver:
    def __init__(self, settings=None):
        self.settings = settings or Settings()

    def detect(self, window, reference):
        s = self.settings
        carriers = np.fft.fft(window.samples) / c.FFT_SIZE
        x = carriers[c.bin_index]
        window.carriers = x
        operand_scale = 2.0 ** (16 - s.mult_w)
        if window.reference_load or reference is None:
            return x
        d = (x / operand_scale) * np.conj(reference / operand_scale)
        s0 = d.real + d.imag
        s1 = d.real - d.imag
        soft = np.empty(c.BITS_PER_SYMBOL)
        soft[0::2] = s0[c.data]
        soft[1::2] = s1[c.data]
        window.soft = soft / 2.0 ** s.soft_shift
        window.rx_index = int(np.sum((d[c.signalling_carriers].real < 0) << np.arange(12)))
        window.cpe = np.angle(np.sum(d[c.pilot]))
        pairs = c.pilot_pairs
        window.timing = np.angle(np.sum(d[pairs[:, 1]] * np.conj(d[pairs[:, 0]])))
        if not s.coherent:
            return x
        decision = np.ones(c.USED, complex)
        choice = np.select([(s0 >= 0) & (s1 >= 0), (s0 >= 0) & (s1 < 0), (s0 < 0) & (s1 < 0)], [1, 1j, -1], -1j)
        decision[c.data] = choice[c.data]
        decision[c.signalling] = np.where(d.real[c.signalling] >= 0, 1, -1)
        rotated = reference * decision
        return rotated + (x - rotated) / 2.0 ** s.smooth

    def run(self, adc_i, adc_q):
        s = self.settings
        front = FrontEnd(adc_i, adc_q, s.nco_start, s.farrow_drift)
        cpe_integrator = 0.0
        timing_integrator = 0.0
        frac = s.nco_start
        self.windows = []
        self.acquisitions = []
        self.front = front
        entry, write_index, count_origin = 0, 0, 0

        backoff, half_width = window_limits(s)
        while True:
            acquisition = Acquisition(entry, write_index, count_origin=count_origin)
            self.acquisitions.append(acquisition)
            search_first = entry + 1151
            locked_search = False
            while not locked_search:
                searched = search_peak(front, search_first)
                if searched is None:
                    return self
                search_first, search_last = searched
                sums = front.correlation(search_first, search_last)
                metrics = metric(sums)
                chosen = front.selection(search_first, search_last)
                best = int(np.argmax(chosen))
                acquisition.peak = search_first + best
                acquisition.metric = metrics[best]
                acquisition.selection = chosen[best]
                acquisition.runner_up = np.max(np.delete(chosen, best))
                acquisition.threshold = s.lock_threshold / 256 * 128 * front.power[acquisition.peak]
                acquisition.angle = np.angle(sums[best])
                acquisition.search_end = search_last
                locked_search = acquisition.metric >= acquisition.threshold
                search_first = search_last + 1

            passed_selection = acquisition.selection

            # lock: the peak angle joins the held offset and the result wraps round the start frequency
            frac = wrap_frequency(frac + cpe_integrator + acquisition.angle / (2 * np.pi * c.FFT_SIZE), s.nco_start)
            cpe_integrator = 0.0
            acquisition.frequency = frac
            front.set_rates(frac, s.farrow_drift + timing_integrator)
            swap = acquisition.peak - backoff
            while swap <= acquisition.search_end:
                swap += c.SYMBOL
            acquisition.first_swap = swap
            acquisition.start_phase = (write_index + swap - 1023 - entry) % c.FFT_SIZE

            reference = None
            reference_good = False
            misses = 0
            lap = 0
            while True:
                end = swap + lap * c.SYMBOL
                window = Window(end=end, lap=lap, start_phase=acquisition.start_phase)
                check_first = end + backoff - half_width
                check_last = end + backoff + half_width
                if not front.extend(check_last):
                    return self
                window.samples = front.output[end - 1023:end + 1].copy()
                window.input_position = front.positions[end]
                sums = front.correlation(check_first, check_last)
                metrics = metric(sums)
                selections = front.selection(check_first, check_last)
                best = int(np.argmax(selections))
                window.peak_position = check_first + best
                level = front.power[window.peak_position]
                threshold = s.lock_threshold / 256 * 128 * level
                # a peak on either edge of the window misses, and so does one whose M lies more than (W + 4) E
                # below that of the last peak that passed
                on_edge = best == 0 or best == len(metrics) - 1
                floor_met = selections[best] - passed_selection >= -(half_width + 4) * level
                window.peak_passed = metrics[best] >= threshold and not on_edge and floor_met
                if window.peak_passed:
                    passed_selection = selections[best]
                misses = 0 if window.peak_passed else misses + 1
                self.windows.append(window)
                if misses >= s.loss_count:
                    entry = check_last + 1
                    write_index = (backoff + half_width - c.PREFIX) % c.FFT_SIZE
                    # the position count keeps running from the last swap
                    count_origin = end + 1
                    break
                if lap == 0:
                    lap += 1
                    continue

                window.reference_load = lap == 1
                window.detected = True
                reference = self.detect(window, reference)
                # A symbol is good when its peak passed and its pilots show no timing step of more than 4.5 samples
                # against its reference. It leaves locked, and the loops learn from it, only when its reference was
                # good too.
                good = window.peak_passed and abs(window.timing) <= TIMING_STEP_LIMIT
                window.locked = good and (window.reference_load or reference_good)
                reference_good = window.peak_passed if window.reference_load else good
                if not window.reference_load and (window.locked or s.loops_on_unlocked):
                    frequency_error = window.cpe / (2 * np.pi * c.SYMBOL)
                    timing_step = -window.timing * c.FFT_SIZE / (2 * np.pi * 18) / c.SYMBOL
                    cpe_integrator += frequency_error / 2 ** s.cpe_ki
                    timing_integrator += timing_step / 2 ** s.tim_ki
                    if not front.extend(end + LOOP_DELAY):
                        return self
                    front.set_rates(frac + cpe_integrator + frequency_error / 2 ** s.cpe_kp,
                                    s.farrow_drift + timing_integrator + timing_step / 2 ** s.tim_kp)
                lap += 1
