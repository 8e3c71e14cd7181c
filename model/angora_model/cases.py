from dataclasses import dataclass, field

import numpy as np

from . import carriers as c
from .receiver_fixed import Block, Config, to_samples, transform
from .receiver_float import FloatReceiver, Settings
from .transmitter import Channel, make_burst, transmit_times

TAIL = 600
CLEAN = float('inf')


@dataclass
class Case:
    name: str
    seed: int
    symbols: int
    first_index: int
    channel: Channel
    settings: Settings = field(default_factory=Settings)
    note: str = ''
    corrupted_index: tuple | None = None
    index_step: tuple | None = None
    feed_adc_edge: int = 1024
    mode_switch_release: int | None = None
    injected: tuple = ()


CASES = [
    Case('workload', 101, 14, 4090, Channel(25, 300.0, 20.0, first_sample=400), Settings(window=15),
         note='sustained input, index wraps from 4095 to 0, write TRACK = 0x0F10 before the first sample'),
    Case('acq_r0', 103, 10, 17, Channel(25, 0.0, 0.0, first_sample=784), corrupted_index=(6, 10), index_step=(8, 2)),
    Case('acq_r1_p1900', 124, 10, 1000, Channel(25, 1900.0, 0.0, first_sample=785)),
    Case('acq_r513_m1900', 120, 10, 2047, Channel(25, -1900.0, 0.0, first_sample=273),
         note='inputs 1,340 and 1,360 near the end of symbol 0 hold full-scale I and Q, which the correlator takes to '
              'its operand limit in the lock\'s sums, and their copies in the prefix are turned by the offset',
         injected=((316, 2038, -222), (336, 222, 2038), (1340, -2048, -100), (1360, 100, -2048))),
    Case('handoff', 105, 18, 300, Channel(25, 150.0, 0.0, first_sample=100, jump_sample=100 + 6 * c.SYMBOL + 600,
                                          jump_delay=300, fade=(100 + 14 * c.SYMBOL + 300, 112)),
         note='the delay grows by 300 samples in the body of symbol 6; the first 112 samples of symbol 14\'s prefix '
              'hold noise alone, so its tracked peak alone misses, and the window keeps the symbol; symbol 15, '
              'detected against it, leaves unlocked too'),
    Case('coherent', 106, 10, 3000, Channel(25, 150.0, 0.0, first_sample=500, second_path_gain=0.3 * np.exp(1j),
                                            second_path_delay=7),
         Settings(coherent=True), note='write CONTROL = 0x3 before the first lock, and 0x1 once two symbols have left',
         mode_switch_release=2),
    Case('traffic', 107, 10, 123, Channel(25, 100.0, -10.0, first_sample=650)),
    Case('track_b64_w63', 108, 10, 64, Channel(25, -500.0, 0.0, first_sample=200),
         Settings(backoff=64, window=63),
         note='write TRACK = 0x3F40 before the first sample reaches the correlator, because the write restarts acquisition'),
    Case('soft_shift8', 109, 10, 3500, Channel(25, 50.0, 5.0, first_sample=900), Settings(soft_shift=8),
         note='write DETECT = 0x18 before the first lock, most soft bits saturate'),
    Case('phase_step', 111, 10, 0x200, Channel(25, 100.0, -10.0, first_sample=650, crest_factor=3.0, phase_step=2.0,
                                              phase_step_sample=650 + 6 * c.SYMBOL),
         Settings(soft_shift=4),
         note='write DETECT = 0x14 before the first sample; the carrier phase steps by 2 rad where symbol 6 starts, '
              'so the pilot errors of symbol 6 saturate'),
    Case('clean_b16_w8', 3085, 66, 0x100, Channel(CLEAN, 0.0, 0.0, first_sample=-11,
                                                  jump_sample=1140 + 43 * c.SYMBOL + 20, jump_delay=-29,
                                                  second_jump=(1111 + 53 * c.SYMBOL, -13)),
         note='no noise; input 1,140 ends a symbol, and the search from reset starts on the falling side of its peak, '
              'which is higher than the next peak; 20 samples after symbol 43 ends, after its tracked search, the '
              'delay shrinks by 29 samples, so the next symbol ends 21 samples below the window, and the sums of the '
              'lap across the jump peak inside it; from the last sample of symbol 53 on the delay is 13 samples shorter '
              'still, and the lap across that jump passes, but symbol 54, detected 13 samples away from its '
              'reference, leaves unlocked'),
    Case('clean_b29_w3', 401, 58, 0x800, Channel(CLEAN, 0.0, 0.0, first_sample=300, jump_sample=300 + 44 * c.SYMBOL + 19,
                                                 jump_delay=-35), Settings(backoff=29, window=3),
         note='no noise; write TRACK = 0x031D before the first sample, and WINDOW = 3 acts as 5; 20 samples after '
              'symbol 43 ends the delay shrinks by 35 samples, so the sums of the lap across the jump peak inside the '
              'window and the later ones on its low edge until lock is lost'),
]


def nibble_words(values):
    values = np.asarray(values, np.int64).reshape(-1, 8) & 0xF
    return (values << (4 * np.arange(8))).sum(axis=1)


@dataclass
class CaseResult:
    case: Case
    burst: object
    receiver: FloatReceiver
    block: Block
    window_symbol: dict
    clean: dict
    fixed_soft: dict
    released: list
    errored: list


def symbol_of_window(case, window):
    # transmit time of the window's last sample, then the symbol that ends B samples later
    sample = int(np.floor(window.input_position))
    time = transmit_times(case.channel, sample + 1)[sample]
    return int(np.floor((time + case.settings.backoff + 1 + c.SYMBOL / 2) / c.SYMBOL)) - 1


def window_is_clean(case, window, symbol):
    # the window lies inside one symbol, clear of the second path's spread, and no jump falls in it
    sample = int(np.floor(window.input_position))
    last = transmit_times(case.channel, sample + 1)[sample]
    first = last - 1023
    spread = int(np.ceil(case.channel.second_path_delay)) if case.channel.second_path_gain else 0
    if not (symbol * c.SYMBOL + spread <= first - 0.5 and last <= (symbol + 1) * c.SYMBOL - 1 + 0.5):
        return False
    return not any(window.input_position - 1027 < jump <= window.input_position + 4 for jump, _ in jumps(case.channel))


def crosses_phase_step(case, symbol):
    # the symbol whose differential reference lies before the step, and the next one, which takes the loops' kick
    step = case.channel.phase_step_sample
    if step is None:
        return False
    step_symbol = int((transmit_times(case.channel, step + 1)[step] + case.settings.backoff) // c.SYMBOL)
    return step_symbol <= symbol <= step_symbol + 1


def jumps(channel):
    # the channel's timing jumps in order, as (input sample, change of delay)
    listed = [(channel.jump_sample, channel.jump_delay)] if channel.jump_sample is not None else []
    return listed + ([tuple(channel.second_jump)] if channel.second_jump is not None else [])


def crosses_jump(case, symbol):
    # the symbol that a timing jump falls in, and the next one, whose differential reference it is
    for jump, _ in jumps(case.channel):
        jump_symbol = int((transmit_times(case.channel, jump + 1)[jump] + case.settings.backoff) // c.SYMBOL)
        if jump_symbol <= symbol <= jump_symbol + 1:
            return True
    return False


def loops_part(result):
    # The first symbol that the block releases locked across a timing jump. The loops learn from its pilot errors,
    # which neither model gives with meaning, so the two models' loops part from there.
    locked = [result.window_symbol[number] for number in result.released if result.block.windows[number].locked]
    return min((symbol for symbol in locked if crosses_jump(result.case, symbol)), default=None)


def loop_words(block, feed_adc_edge):
    # settled FREQUENCY and DRIFT words, each from the bench's sample count at which it holds
    changes = sorted(set(block.loop_freq.edges) | set(block.loop_drift.edges))
    words = []
    for edge in changes:
        settled = max(e for e in changes if edge <= e <= edge + 8)
        value = (block.loop_freq.after(settled), block.loop_drift.after(settled))
        if words and words[-1][1:] == value:
            continue
        time = 12800 * edge - 6400
        driven = (time - 18359) // 30518 + 1
        count = max(0, (driven - feed_adc_edge) // 8 + 1)
        words.append((count, *value))
    return words


def block_config(settings):
    return Config(settings.backoff, settings.window, settings.lock_threshold, settings.loss_count, settings.cpe_kp,
                  settings.cpe_ki, settings.tim_kp, settings.tim_ki, settings.soft_shift, settings.smooth,
                  settings.coherent, int(round(settings.nco_start * 2 ** 24)) & 0xFFFFFF,
                  int(round(settings.farrow_drift * 2 ** 20)) & 0xFFFFF)


def symbol_end(case, symbol):
    end = case.channel.first_sample + symbol * c.SYMBOL + c.SYMBOL - 1
    for jump, delay in jumps(case.channel):
        if end + 1 > jump:
            end += delay
    return end


def fixed_model(case, burst):
    mode_switch = None
    if case.mode_switch_release is not None:
        # the bench changes the mode once that many symbols have left, each on its marker 600 samples after
        # its last sample, and the write lands a few samples later
        def switch_sample(window):
            return symbol_end(case, symbol_of_window(case, window)) + 600 + 8
        mode_switch = (case.mode_switch_release, switch_sample)
    return Block(burst.adc_i, burst.adc_q, block_config(case.settings), case.feed_adc_edge, mode_switch).run()


def simulate(case):
    length = case.channel.first_sample + int(np.ceil(case.symbols * c.SYMBOL * (1 + case.channel.sample_rate_ppm * 1e-6)))
    length += sum(max(delay, 0) for _, delay in jumps(case.channel))
    length += TAIL
    burst = make_burst(case.seed, case.symbols, case.first_index, case.channel, length, case.corrupted_index,
                       case.index_step)
    # samples written over the signal, as (input sample, I, Q)
    for sample, value_i, value_q in case.injected:
        burst.adc_i[sample] = value_i
        burst.adc_q[sample] = value_q
    receiver = FloatReceiver(case.settings).run(burst.adc_i, burst.adc_q)
    return case_result(case, burst, receiver, fixed_model(case, burst))


def case_result(case, burst, receiver, block):
    window_symbol, clean, released, fixed_soft = {}, {}, [], {}
    for window in block.windows:
        number = window.number
        symbol = symbol_of_window(case, window)
        window_symbol[number] = symbol
        clean[number] = 0 <= symbol < case.symbols and window_is_clean(case, window, symbol)
        if window.released:
            released.append(number)
            fixed_soft[number] = window.soft
    errored = sorted({window_symbol[n] for n in released if clean[n]
                      and np.any((fixed_soft[n] < 0) != (burst.bits[window_symbol[n]] == 1))})
    return CaseResult(case, burst, receiver, block, window_symbol, clean, fixed_soft, released, errored)


def float_windows(result):
    # the float receiver's released windows by transmitted symbol
    windows = {}
    parted = loops_part(result)
    for window in result.receiver.windows:
        if window.detected and not window.reference_load:
            symbol = symbol_of_window(result.case, window)
            if (0 <= symbol < result.case.symbols and window_is_clean(result.case, window, symbol)
                    and not crosses_phase_step(result.case, symbol) and not crosses_jump(result.case, symbol)
                    and (parted is None or symbol < parted)):
                windows.setdefault(symbol, window)
    return windows


def expected_soft(result):
    words = np.zeros((result.case.symbols, c.WORDS_PER_SYMBOL), np.int64)
    filled = set()
    for number in result.released:
        symbol = result.window_symbol[number]
        if result.clean[number] and symbol not in filled:
            words[symbol] = nibble_words(result.fixed_soft[number])
            filled.add(symbol)
    return words


def write_hex(path, lines, generator):
    with open(path, 'w') as handle:
        handle.write(f'// generated by {generator}, do not edit\n')
        handle.write('\n'.join(lines) + '\n')


def lock_text(lock, acquisition):
    # The first lock's count is in input samples from the reset, so it is the block's position less the
    # interpolator's two samples of latency. The figures are the PEAK and FREQUENCY registers' own.
    count = lock.position - 2 if lock.first else lock.position
    return (f'peak at sample {acquisition.peak}, count {count % c.SYMBOL}, metric {lock.peak_metric:.1f}, '
            f'frequency word {lock.frequency_word:.1f}, decided after sample {lock.decided_output}')


def case_text(result):
    case, burst, receiver = result.case, result.burst, result.receiver
    s = case.settings
    acquisition = receiver.acquisitions[0]
    lines = [
        f'snr_db = {case.channel.snr_db:g}',
        f'frequency_offset_hz = {case.channel.frequency_offset:+g}',
        f'sample_rate_offset_ppm = {case.channel.sample_rate_ppm:+g}',
        f'second_path = ' + (f'gain {abs(case.channel.second_path_gain):g} phase '
                             f'{np.angle(case.channel.second_path_gain):.3f} rad delay '
                             f'{case.channel.second_path_delay:g} samples' if case.channel.second_path_gain else 'none'),
        'timing_jump = ' + (f'{case.channel.jump_delay:+d} samples of delay from input sample {case.channel.jump_sample}'
                            if case.channel.jump_sample is not None else 'none'),
        *([f'second_timing_jump = {case.channel.second_jump[1]:+d} samples of delay from input sample '
           f'{case.channel.second_jump[0]}'] if case.channel.second_jump is not None else []),
        f'samples = {len(burst.adc_i)}',
        f'symbols = {case.symbols}',
        f'first_index = 0x{case.first_index:03x}',
        f'symbol0_first_sample = {case.channel.first_sample}',
        f'feed_adc_edge = {case.feed_adc_edge}',
        f'adc_rms_per_component = {2047 / case.channel.crest_factor:.1f}',
        f'adc_clipped_components = {burst.clipped}',
        f'carrier_amplitude_adc = {burst.amplitude:.3f}',
        f'detect_mode = {int(s.coherent)}',
        f'backoff = {s.backoff}',
        f'window = {s.window}',
        f'soft_shift = {s.soft_shift}',
        f'smooth = {s.smooth}',
        f'search = samples {acquisition.entry + 1151} to {acquisition.entry + 2302}',
        f'peak = sample {acquisition.peak}, end of symbol '
        f'{int(round((transmit_times(case.channel, acquisition.peak + 1)[acquisition.peak] + 1) / c.SYMBOL)) - 1}',
        f'peak_margin_percent = {100 * (acquisition.selection - acquisition.runner_up) / acquisition.metric:.2f}',
        f'first_swap = after sample {acquisition.first_swap} = {acquisition.peak} + '
        f'{(acquisition.first_swap - acquisition.peak + s.backoff)} - {s.backoff}',
        f'start_phase_r = ({acquisition.first_swap} - 1023) mod 1024 = {acquisition.start_phase}',
    ]
    for number, extra in enumerate(receiver.acquisitions[1:], 1):
        lines += [f'reacquisition_{number} = entry at sample {extra.entry}, write index {extra.write_index}, '
                  f'peak at sample {extra.peak}, first swap after sample {extra.first_swap}, '
                  f'r = {extra.start_phase}']
    for number, lock in enumerate(result.block.locks):
        acquisition = receiver.acquisitions[min(number, len(receiver.acquisitions) - 1)]
        lines.append(f'lock_{number} = ' + lock_text(lock, acquisition))
    windows = result.block.windows
    reference = [result.window_symbol[w.number] for w in windows if w.reference_load]
    lines.append('reference_load_symbols = ' + ' '.join(str(v) for v in reference))
    released = [f'{result.window_symbol[n]}' + ('' if windows[n].locked else 'u')
                + ('' if result.clean[n] else 'x') for n in result.released]
    lines.append('released_symbols = ' + ' '.join(released))
    lines.append('bit_errors_expected = ' + (' '.join(str(v) for v in result.errored) or 'none'))
    lines.append('loop_words = ' + ' '.join(f'{count}:{frequency:06x}:{drift:05x}'
                                            for count, frequency, drift in loop_words(result.block, case.feed_adc_edge)))
    if case.corrupted_index is not None:
        symbol = case.corrupted_index[0]
        lines.append(f'corrupted_index = symbol {symbol} carries 0x{burst.sent_indices[symbol]:03x} '
                     f'in place of 0x{burst.indices[symbol]:03x}')
    if case.index_step is not None:
        symbol = case.index_step[0]
        lines.append(f'index_jump = symbol {symbol} carries 0x{burst.indices[symbol]:03x} '
                     f'after 0x{burst.indices[symbol - 1]:03x}')
    if case.note:
        lines.append(f'note = {case.note}')
    return lines


def write_case(result, folder, generator):
    case, burst = result.case, result.burst
    folder.mkdir(parents=True, exist_ok=True)
    samples = [f'{((i & 0xFFF) << 12) | (q & 0xFFF):06x}' for i, q in zip(burst.adc_i, burst.adc_q)]
    write_hex(folder / 'input.hex', samples, generator)
    write_hex(folder / 'symbols.hex', [f'{index:03x}' for index in burst.indices], generator)
    bits = nibble_words(burst.bits.reshape(-1))
    write_hex(folder / 'bits.hex', [f'{word:08x}' for word in bits], generator)
    soft = expected_soft(result).reshape(-1)
    write_hex(folder / 'soft.hex', [f'{word:08x}' for word in soft], generator)
    with open(folder / 'case.txt', 'w') as handle:
        handle.write(f'# generated by {generator}, do not edit\n')
        handle.write('\n'.join(case_text(result)) + '\n')


def transform_vectors(workload_result):
    windows = [workload_result.receiver.windows[n].samples for n in workload_result.released[:1]]
    rng = np.random.default_rng(110)
    limit = 23169
    tone = limit * np.exp(2j * np.pi * 5 * np.arange(c.FFT_SIZE) / c.FFT_SIZE)
    impulse = np.zeros(c.FFT_SIZE, complex)
    impulse[0] = limit
    noise = rng.uniform(-16383, 16383, c.FFT_SIZE) + 1j * rng.uniform(-16383, 16383, c.FFT_SIZE)
    inputs, outputs = [], []
    for values in windows + [tone, impulse, noise]:
        real, imag = to_samples(values)
        out_re, out_im = transform(real, imag, workload_result.case.settings.mult_w)
        inputs.append((real, imag))
        outputs.append((out_re, out_im))
    return inputs, outputs


def buffer_words(real, imag):
    return [f'{((i & 0xFFFF) << 16) | (q & 0xFFFF):08x}' for i, q in zip(real, imag)]


def write_transform_vectors(workload_result, folder, generator):
    folder.mkdir(parents=True, exist_ok=True)
    inputs, outputs = transform_vectors(workload_result)
    write_hex(folder / 'window.hex', sum((buffer_words(*pair) for pair in inputs), []), generator)
    write_hex(folder / 'spectrum.hex', sum((buffer_words(*pair) for pair in outputs), []), generator)
