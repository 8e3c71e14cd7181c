from dataclasses import dataclass, field

import numpy as np

from . import carriers as c

ADC_MAX = 2047
CREST_FACTOR = 4.0


@dataclass
class Channel:
    snr_db: float = 25.0
    frequency_offset: float = 0.0
    sample_rate_ppm: float = 0.0
    first_sample: int = 0
    jump_sample: int | None = None
    jump_delay: int = 0
    # a later jump, as (input sample, change of delay)
    second_jump: tuple | None = None
    second_path_gain: complex = 0.0
    second_path_delay: float = 0.0
    carrier_phase: float = 0.0
    crest_factor: float = CREST_FACTOR
    phase_step: float = 0.0
    phase_step_sample: int | None = None
    # input samples (first, count) where the signal fades out and the noise stays
    fade: tuple | None = None


@dataclass
class Burst:
    indices: np.ndarray
    sent_indices: np.ndarray
    bits: np.ndarray
    cells: np.ndarray
    amplitude: float
    channel: Channel
    adc_i: np.ndarray = field(default=None)
    adc_q: np.ndarray = field(default=None)
    clipped: int = 0


def make_cells(indices, bits):
    state = np.ones(c.USED, complex)
    cells = np.zeros((len(indices), c.USED), complex)
    for number, index in enumerate(indices):
        step = np.ones(c.USED, complex)
        step[c.signalling_carriers] = 1 - 2 * c.index_bits(index)
        step[c.data] = c.qpsk_steps(bits[number])
        state = state * step
        state[c.pilot] = 1
        cells[number] = state
    return cells


def waveform(cells, amplitude, times):
    # direct evaluation of each symbol's carriers, so fractional times need no resampler
    times = np.asarray(times, float)
    result = np.zeros(times.shape, complex)
    symbol = np.floor(times / c.SYMBOL).astype(int)
    inside = (symbol >= 0) & (symbol < len(cells))
    for number in np.unique(symbol[inside]):
        where = np.nonzero(symbol == number)[0]
        offset = times[where] - number * c.SYMBOL - c.PREFIX
        phase = np.exp(2j * np.pi * np.outer(offset, c.bins) / c.FFT_SIZE)
        result[where] = amplitude * (phase @ cells[number])
    return result


def transmit_times(channel, count):
    sample = np.arange(count, dtype=float)
    delay = np.full(count, float(channel.first_sample))
    if channel.jump_sample is not None:
        delay[channel.jump_sample:] += channel.jump_delay
    if channel.second_jump is not None:
        delay[channel.second_jump[0]:] += channel.second_jump[1]
    return (sample - delay) / (1 + channel.sample_rate_ppm * 1e-6)


def make_burst(seed, symbol_count, first_index, channel, sample_count, corrupted_index=None, index_step=None):
    bit_source = np.random.default_rng([seed, 0])
    noise_source = np.random.default_rng([seed, 1])
    indices = (first_index + np.arange(symbol_count)) % 4096

    # an index jump: from one symbol on, the transmitter's count moves on by more than one
    if index_step is not None:
        symbol, step = index_step
        indices[symbol:] = (indices[symbol:] + step - 1) % 4096

    # a corrupted index is flipped on the signalling carriers of one symbol alone, the others keep their own
    sent_indices = indices.copy()
    if corrupted_index is not None:
        symbol, bit = corrupted_index
        sent_indices[symbol] ^= 1 << bit
    bits = bit_source.integers(0, 2, (symbol_count, c.BITS_PER_SYMBOL))
    cells = make_cells(sent_indices, bits)

    # nominal levels: per-component rms of signal plus noise is full scale over the crest factor
    path_power = 1 + abs(channel.second_path_gain) ** 2
    noise_ratio = 10 ** (-channel.snr_db / 10)
    total_rms = np.sqrt(2) * ADC_MAX / channel.crest_factor
    signal_power = total_rms ** 2 / (1 + noise_ratio)
    amplitude = np.sqrt(signal_power / (c.USED * path_power))
    noise_power = signal_power * noise_ratio

    times = transmit_times(channel, sample_count)
    signal = waveform(cells, amplitude, times)
    if channel.second_path_gain:
        signal += channel.second_path_gain * waveform(cells, amplitude, times - channel.second_path_delay)
    rotation = 2 * np.pi * channel.frequency_offset / c.SAMPLE_RATE * np.arange(sample_count)
    if channel.phase_step_sample is not None:
        rotation[channel.phase_step_sample:] += channel.phase_step
    signal *= np.exp(1j * (rotation + channel.carrier_phase))
    if channel.fade is not None:
        first, count = channel.fade
        signal[first:first + count] = 0
    noise = noise_source.normal(size=(sample_count, 2)) * np.sqrt(noise_power / 2)
    received = signal + noise[:, 0] + 1j * noise[:, 1]

    adc_i = np.floor(received.real + 0.5)
    adc_q = np.floor(received.imag + 0.5)
    clipped = int(np.sum((adc_i > ADC_MAX) | (adc_i < -ADC_MAX - 1)) + np.sum((adc_q > ADC_MAX) | (adc_q < -ADC_MAX - 1)))
    adc_i = np.clip(adc_i, -ADC_MAX - 1, ADC_MAX).astype(np.int64)
    adc_q = np.clip(adc_q, -ADC_MAX - 1, ADC_MAX).astype(np.int64)
    return Burst(indices, sent_indices, bits, cells, amplitude, channel, adc_i, adc_q, clipped)
